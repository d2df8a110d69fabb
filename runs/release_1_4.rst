Release 1.4: both levels laid out again and signed off
======================================================

Release 1.4 carries the six functional repairs of
``runs/release_1_4_repairs.rst``. They touch the partition's RTL alone,
so the partition is laid out again by its own flow
(``flow/port_link/config.mk``), and the top, whose RTL is release 1.3's,
is laid out again around it by release 1.2's flow
(``flow/link_top_1v2/config.mk``, ``make top-1v2``), inside the released
die, pins and floorplan. ``make signoff`` judges
``signoff/port_link_1v4.toml`` and ``signoff/link_top_1v4.toml``, which
hold the same bounds as release 1.3's configurations. ECO 1's patch, its
make rules (``eco/eco.mk``) and the configurations of releases 1.1 and
1.2 stay in the tree and run at commit 25a2416.

Layout change
-------------

The first ``make signoff`` of the repaired RTL, from a clean checkout of
da66173, signed off the partition (run 75, SIGNOFF PASS, 27 passed; run
77, the release bars on it, SIGNOFF PASS, 28 passed) but not the top. Its
sign-off (run 76) failed setup at SS by 83 ps on 109 ends, all bank
write-data pins of pair 2 and header-store regfile inputs, and was stopped
in its DRC. The worst path, from ``u_engine6.pool_request_pair[2]`` to
``wd_in[6]`` of the west bank of pair 2, carried a pad of the hold stage
after the trim::

    u_pool.g_pair[2].u_pair.u_west/hold_pad26325/Y (HB3xp67_ASAP7_75t_R)   0.1730   1.3640
    ...
    -0.0832   slack (VIOLATED)

The trim took out 1,935 hold cells, and the pad stage then put 2,175 pads
before 1,685 ends. Its guard compared an end's setup slack with the need
at FF, and it had that slack only from the scenes in which the end was
short of hold, all at FF. At SS the HB3 and HB4 pads take up to about
175 ps, and the ends at the banks had 40 to 140 ps of setup there.

.. list-table::
   :header-rows: 1

   * - change
     - files
   * - each hold-ends run also lists every end under 400 ps of setup, and
       an end's setup is the least over every mode and corner
     - ``scripts/hold_ends.tcl``, ``scripts/hold_ends.py``
   * - the pad stage compares that setup with the chain's delay at SS
       (180 ps an HB cell) and gives an end without setup for HB cells a
       chain of BUFx2 (11 ps at FF, 29 ps at SS each)
     - ``flow/top_hold_pad_stage.tcl``, ``flow/link_top_1v2/config.mk``
   * - a second pad round covers the ends that a BUFx2 left short, since
       it gives less than its delay at some ends; a third round checks
     - ``mk/top_1v2.mk``
   * - a stage on the routed top swaps thresholds alone where setup at SS
       stays under 10 ps, which needs no new wires, and every end's hold
       is timed again
     - ``flow/top_setup_eco.tcl``, ``mk/top_1v2.mk``

On run 76's layout, the pad stage gave 326 ends BUFx2 pads, the second
round padded 2 ends, and the threshold stage swapped 8 cells for 9 ends.
The stage's own timing then read +13.9 ps of setup at SS and no end short
of 7 ps of hold, and sign-off's slack check +21.6 / +1.4 ps.

The routed partition of run 78 (``make routed-image LEVEL=port_link`` on
that build):

.. image:: port_link_1v4_routed.png
   :alt: Release 1.4's routed partition

The routed top of run 79 is ``runs/link_top_1v4_routed.png``
(``make top-1v2-image TOP_IMAGE=runs/link_top_1v4``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and command
     - verdict
   * - 75, 76, 77
     - ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`` from a clean
       checkout of da66173; the partition's release bars on its build
     - ``port_link_1v4``: SIGNOFF PASS, 27 passed (run 75) and 28 passed
       (run 77); ``link_top_1v4``: setup failed at SS (run 76), stopped
   * - 78
     - ``port_link_1v4``, ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8``
       from a clean checkout of 8e5d879 with an empty environment
     - SIGNOFF PASS, 27 passed
   * - 79
     - ``link_top_1v4``, the same ``make signoff``
     - SIGNOFF PASS, 30 passed
   * - 80, 81
     - the release bars, ``signoff run ... --release`` on each
       configuration as ``make release`` runs them, on the build of runs
       78 and 79
     - ``port_link_1v4``: SIGNOFF PASS, 28 passed (run 80);
       ``link_top_1v4``: SIGNOFF PASS, 31 passed (run 81), each record
       held to its sign-off's figures

A first attempt of the second ``make signoff`` stopped when the machine's
disk filled during the top's sign-off; it was started again on the same
checkout after old builds were removed, and its layouts came out byte for
byte equal to the trial's. ``make signoff`` took 5,680 s.

Every own check of both levels passed in the same ``make signoff`` but
two of the top's:

- ``hold-buffers``: the top's hold cells take 3.28% of its standard-cell
  area, over release 1.2's own target of 2.0% (the limit is 10%). The
  functional paths hold 3.02% of it, and the early offset group 0.24%.
  On run 76's layout their ends were the partitions' inputs (1,857 cells),
  the fabric link (1,289) and the engines (806), against 1,365, 780 and
  548 on a trial layout of the tracker and link-power repairs alone, whose
  top held 1.97%; the cause is not traced.
- ``power-ratio``: the power analysis stopped with ``stoll`` after reading
  the layout, so the top's own power and the block's idle ratio have no
  release 1.4 figure. Sign-off's ``power`` check passed and gave 136.3 mW
  for the block at TT.

The verdicts of run 79, from its log::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  frozen       3 of 3 items passed, 355 s
    PASS  crossings    6 of 6 items passed, 644 s
    PASS  coverage     3 of 3 items passed, 678 s
    PASS  parasitics   3 of 3 items passed, 814 s
    PASS  electrical   13 of 13 items passed, 814 s
    PASS  slack        45 of 45 items passed, 819 s
    PASS  corners      11 of 11 items passed, 819 s
    PASS  lvs          7 of 7 items passed, 832 s
    PASS  equiv        6 of 6 items passed, 893 s
    PASS  bench        42 of 42 items passed, 1275 s
    PASS  macros       15 of 15 items passed, 1425 s
    PASS  power        30 of 30 items passed, 1726 s
    PASS  ir           2 of 2 items passed, 2032 s
    PASS  rtl          7 of 7 items passed, 2159 s
    PASS  gatesim      24 of 24 items passed, 2199 s
    PASS  routing      5 of 5 items passed, 2332 s
    PASS  exceptions   3 of 3 items passed, 2651 s
    PASS  clocks       13 of 13 items passed, 2652 s
    PASS  sdc          47 of 47 items passed, 2656 s
    PASS  constrained  19 of 19 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 3356 s
    PASS  drc          3 of 3 items passed, 4010 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS link_top_1v4: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

Release 1.3 from runs 70 and 71, release 1.4 from runs 78 and 79 and the
own checks of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition, cells at synthesis and placed
     - 16,961 and 20,427
     - 16,961 and 20,579
   * - partition, setup at SS and hold at FF
     - +53.1 / +9.5 ps
     - +85.1 / +10.0 ps
   * - partition, utilization and hold cells
     - 66.30%, 4.94%
     - 66.62%, 4.89%
   * - top, placed cells
     - 71,095
     - 73,922
   * - top, setup at SS and hold at FF
     - +37.5 / +5.5 ps
     - +21.6 / +1.4 ps
   * - top, hold cells
     - 2.04%
     - 3.28%
   * - flat over the block, setup and hold
     - +25.9 / +9.2 ps
     - +13.9 / +9.9 ps
   * - core skew, flat
     - 80.5 ps
     - 88.6 ps
   * - IR drop, partition and top
     - 0.31%, 1.63%
     - 0.34%, 1.31%
   * - block power at TT
     - 135.5 mW
     - 136.3 mW
   * - block, placed standard cells
     - 234,511
     - 238,554
