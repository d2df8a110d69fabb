Release 1.3: both levels laid out again and signed off
======================================================

Release 1.3 carries the ten functional repairs of
``runs/release_1_3_repairs.rst``. They touch the RTL of both levels, so
both are laid out again from the RTL: the partition by its own flow
(``flow/port_link/config.mk``) and the top by release 1.2's flow
(``flow/link_top_1v2/config.mk``, ``make top-1v2``) on the new partition.
``make signoff`` judges ``signoff/port_link_1v3.toml`` and
``signoff/link_top_1v3.toml``. The top keeps release 1.2's bounds on cell
area, placed cells and block power, and the pins, pin order and outline of
release 1.0's top, which the same run builds again. ECO 1's patch, its
make rules (``eco/eco.mk``) and the configurations of releases 1.1 and 1.2
stay in the tree and run at commit 25a2416.

Layout changes
--------------

Two flow faults showed on the first layouts of the repaired RTL, each
found by a quick sign-off of slack and electrical checks:

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - change
   * - partition
     - one inverter of ``test_mode`` drove the selects of the lane clock
       muxes' clones 47 ps over the slew limit at SS (17 pins), since case
       analysis hides that net's slew from the repair
     - repair on global routes with the case analysis of ``test_mode`` and
       ``scan_en`` lifted (``flow/case_net_repair.tcl``); the trial passed
       electrical and slack
   * - top
     - the hold trim took out the delay cells between 18 output ports and
       the partitions' pins, port buffers included, and ``port_buffers``
       failed
     - the trim keeps a hold cell whose input or output is a port
       (``flow/top_hold_trim.tcl``); one cell was kept
   * - top
     - the trim stopped on a bank select pad, which the offsets set fixed
       (ODB-0370)
     - ``make hold-needs`` lists no select pad as removable

The routed partition of run 70 (``make routed-image LEVEL=port_link`` on
that build):

.. image:: port_link_1v3_routed.png
   :alt: Release 1.3's routed partition

The routed top of run 71 is ``runs/link_top_1v3_routed.png``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and command
     - verdict
   * - 70
     - ``port_link_1v3``, ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8``
       from a clean checkout of 66d6124 with an empty environment
     - SIGNOFF PASS, 27 passed
   * - 71
     - ``link_top_1v3``, the same ``make signoff``
     - SIGNOFF PASS, 30 passed
   * - 72
     - ``port_link_1v3``, the release bars on the build of runs 70 and 71,
       in the same checkout
     - SIGNOFF PASS, 28 passed (the record held to run 70's figures)
   * - 73, 74
     - ``make release SIGNOFF_JOBS=6`` on the same build, from a checkout
       of 64e50e8, in 4,459 s
     - ``port_link_1v3``: SIGNOFF PASS, 28 passed (run 73);
       ``link_top_1v3``: SIGNOFF PASS, 31 passed (run 74), each record held
       to its sign-off's figures

Every own check of both levels passed in the same ``make signoff`` but
one: the top's hold cells take 2.04% of its standard-cell area, over
release 1.2's own target of 2.0% (the limit is 10%). The functional
paths hold 1.97% of it. 1,141 of the top's 3,148 hold cells end at the
fabric link's registers and 1,099 at output ports, where the shift
mode's port budgets ask for them, and about 800 at the engines.

The verdicts of run 71, from its log::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  frozen       3 of 3 items passed, 333 s
    PASS  crossings    6 of 6 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 831 s
    PASS  lvs          7 of 7 items passed, 986 s
    PASS  electrical   13 of 13 items passed, 1060 s
    PASS  parasitics   3 of 3 items passed, 1062 s
    PASS  corners      11 of 11 items passed, 1064 s
    PASS  slack        45 of 45 items passed, 1065 s
    PASS  rtl          6 of 6 items passed, 1219 s
    PASS  coverage     3 of 3 items passed, 1224 s
    PASS  macros       15 of 15 items passed, 1326 s
    PASS  power        30 of 30 items passed, 1457 s
    PASS  bench        42 of 42 items passed, 1475 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  gatesim      24 of 24 items passed, 2214 s
    PASS  routing      5 of 5 items passed, 2290 s
    PASS  exceptions   3 of 3 items passed, 2998 s
    PASS  clocks       13 of 13 items passed, 2999 s
    PASS  sdc          47 of 47 items passed, 3004 s
    PASS  constrained  19 of 19 items passed, 3007 s
    PASS  mutants      2 of 2 items passed, 3688 s
    PASS  drc          3 of 3 items passed, 4318 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS link_top_1v3: 30 passed; not applicable: antenna, rebuilt, faults, record

The layouts of ``make signoff`` took 792 s: 71 s for the partition, 25 s
for its views, 351 s for release 1.0's top and 345 s for the new top. The
partition's sign-off took 535 s and the top's 4,324 s beside the own
checks. ``make ci`` passed 9 of 9 steps in 1,593 s on a fresh clone of
9496c8d with four flow threads and three sign-off jobs.

Figures
-------

Release 1.2 from runs 65 and 66, release 1.3 from runs 70 and 71 and the
own checks of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition, cells at synthesis and placed
     - 16,572 and 19,793 (ECO 1 on release 1.0's layout)
     - 16,961 and 20,427
   * - partition, setup at SS and hold at FF
     - +57.3 / +8.7 ps
     - +53.1 / +9.5 ps
   * - partition, utilization and hold cells
     - 64.82%, 4.31%
     - 66.30%, 4.94%
   * - top, cells at synthesis (registers) and placed
     - 54,958 (21,686) and 70,176
     - 55,383 (21,760) and 71,095
   * - top, setup at SS and hold at FF, sign-off
     - +61.3 / +5.4 ps
     - +37.5 / +5.5 ps (functional hold +7.3 ps)
   * - setup at SS, hold at FF, flat over the block
     - +49.9 / +9.9 ps
     - +25.9 / +9.2 ps
   * - top's hold cells
     - 1.62% of its standard-cell area
     - 2.04%
   * - SLVT, top's own cells and the whole block
     - 6.38%, 2.43%
     - 7.47%, 2.49%
   * - top's own full-load, idle and idle leakage power at SS
     - 22.91, 6.17 and 1.22 mW
     - 22.08, 6.59 and 1.43 mW
   * - idle against full load, whole block
     - 4.17%
     - 4.52%
   * - block power at TT, sign-off's workload
     - 135.6 mW
     - 135.5 mW
   * - static IR drop, top
     - 1.35%
     - 1.63%
   * - core insertion, flat; to the partitions' pins
     - 326.6 to 383.8 ps; 170.9 to 180.5 ps
     - 335.6 to 416.1 ps; 178.6 to 186.9 ps
   * - core skew, flat over the block
     - 57.1 ps
     - 80.5 ps
   * - whole block, placed standard cells
     - 228,520
     - 234,511

The partition's flow builds the partition from its RTL, where release 1.2
held an ECO on release 1.0's layout, so its utilization, hold cells and
flat core insertion moved with it.

Not done
--------

- The top's hold cells stay over release 1.2's target of 2.0%; no pass
  takes out the shift mode's pads on the fabric inputs and output ports.
- Two mutants survive as listed misses (``make probe-mutants``): the
  partition's 12 and the top's 102 (``runs/release_1_3_repairs.rst``).
- The shift-mode port budgets, the partitions' ``scan_clk`` latency and a
  threshold swap by slack stay as release 1.2 left them.
