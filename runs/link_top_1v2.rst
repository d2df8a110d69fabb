Release 1.2's top
=================

Release 1.2 lays out the top again with release 1.1's RTL, partition,
die, pins and floorplan, so that each buffer and hold cell that stays has
a reason (``runs/link_top_buffer_causes.rst``). The new layout is built by
``make top-1v2`` with ``flow/link_top_1v2/config.mk``, which includes
release 1.1's settings of the top and changes these:

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - where
   * - the router's repair against switching neighbours buffered every net
       into or over a partition
     - left out, since no limit asks for it and sign-off times no crosstalk
     - ``skip_noise_repair`` in ``flow/top_stage_timing.tcl``
   * - signal wires estimated at the platform's average, between M2 and M3
     - estimated at 24 ohm/mm and 0.175 fF/um, what the top's long nets
       took once routed
     - ``flow/top_stage_timing.tcl``
   * - placement density 0.38 spread the logic over the north band
     - 0.45
     - ``PLACE_DENSITY``
   * - hold repaired after the tree on estimated wires, and at global
       routing with plain buffers only
     - setup alone after the tree; hold once, on global routes, with the
       delay cells, padding only the ends that miss the margin
     - ``TREE_REPAIR_ARGS``, ``flow/top_global_route_repair.tcl``
   * - the repair after routing could not mend a few line-copy ends and
       stopped at its buffer cap
     - one delay cell before each end that routing left short, then the
       repair
     - ``flow/top_post_route_pads.tcl``, ``flow/top_hold_pads.tcl``
   * - hold strings that the routed wires do not need
     - taken out in a routed stage, then every end short of hold in either
       mode at SS, TT or FF padded in another, each timed one corner a
       session as sign-off times it
     - ``flow/top_hold_trim.tcl``, ``flow/top_hold_pad_stage.tcl``,
       ``make hold-needs``, ``make hold-ends``
   * - setup repair sized down the scan enable's inverters, whose nets case
       analysis holds
     - slew repaired again on those nets after the repairs at global routing
     - ``flow/top_global_route_repair.tcl``

The engines' line gates are levelled with the registers that feed them
where their registers lag by more than the offsets' 15 ps tolerance
(``flow/top_line_gates.tcl``). In every trial the gates' registers came
within 8.2 ps of their feeders on average, so no gate moved.

Trials
------

Each trial was judged on its placement and global routes, and the later
ones on the sign-off's timing and electrical checks alone.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top cells
     - hold cells
     - what it showed
   * - 57
     - the first four changes above
     - 69,174
     - 1.01%
     - setup +101.5 ps at SS and hold +11.2 ps at FF in the functional
       mode; 28 pins of the scan enable's tree over the slew limit; 203
       shift-mode ends short of hold at FF by up to 15.5 ps; leakage
       1.20 mW, full load 22.88 mW and idle 6.28 mW at SS
   * - 58
     - run 57 at density 0.38
     - 71,110
     - about 1.5% at global routing
     - more cells and 3.8 ps of setup at global routing; stopped by the
       repair after routing
   * - 59
     - run 57 with the routed layers' resistance
     - 68,838
     - 0.95%
     - setup +44.4 ps at global routing and +63.6 ps routed
   * - 60
     - run 59 with pads after routing and the trim at SS and FF
     - 69,135
     - 0.92%
     - 242 cells trimmed; 469 shift-mode ends short of hold at FF by up to
       27.9 ps in sign-off, most of them lane inputs of the partitions
   * - 61
     - run 60 with the trim at TT too and the pad stage at 2 ps
     - 69,614
     - 1.24%
     - 480 pads; seven ends still 3.0 ps short in sign-off, and the scan
       enable's tree 66 ps over the slew limit
   * - 62
     - run 61 with the pad stage at 10 ps and the scan enable's slew
       repaired at global routing
     - 70,396
     - 1.78%
     - every slack of sign-off met; the scan enable's tree still 59 ps over
       the slew limit, since the timer gives a net that case analysis
       holds no slew

Why the pads come after the trim
--------------------------------

The repairs before routing time both modes in one session with both
corners loaded. There the shift mode's port delays count from a
reference register that is nearest the mean arrival over both corners,
while sign-off, ``make hold-needs`` and ``make hold-ends`` time one corner
a session and take the register nearest that corner's mean. At FF the two
differ by up to 30 ps, so the repair at global routing left the
partitions' lane inputs short in the shift mode and padded some output
ports that sign-off does not need padded. The trim and pad stages read the
constraints on the extracted wires in sessions of one corner, as sign-off
does, so the lane inputs are padded there.

Margins
-------

The margins that remain are set from what the trials measured:

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - from
   * - hold at global routing (``HOLD_SLACK_MARGIN``)
     - 5 ps
     - worst hold went from +5.2 ps at global routing to +3.1 ps routed in
       run 57, and to -2.7 ps at six line-copy ends in run 60, which the
       pads after routing take
   * - hold after routing in the router (``TOP_ROUTED_HOLD_MARGIN``)
     - 1 ps
     - the router's worst functional hold after the pads, +1.2 ps, read
       +11.2 ps or more in sign-off's functional mode at FF
   * - hold of the pad stage (``HOLD_ENDS_MARGIN``)
     - 10 ps
     - an APB input in the shift mode at FF read +3.3 ps in the pad stage's
       timing and -3.0 ps in sign-off (run 61), a gap of 6.2 ps
   * - setup at placement, after the tree and at global routing
       (``SETUP_SLACK_MARGIN``)
     - 10 ps
     - setup gained from global routing to routing in every trial (+26.8 to
       +59.2 ps in run 57, +44.4 to +63.6 ps in run 59), so the margin is
       not raised; sign-off read +101.5 ps at SS in run 57

Release 1.2's layout
--------------------

``make signoff`` from a clean checkout of 20335c6 built the layout that
release 1.2 signs off (run 64), and its DEF is byte for byte that of the
last trial with the same settings and of the later clean run of 808eb78
(run 66). Release 1.0's top, rebuilt in the same runs for the pins that
release 1.2 keeps, is byte for byte the one built from 3469309, so the
shared scripts' changes leave release 1.1 as it was.

The layout stage gave, from its logs::

    hold_needs: 209 strings of 228 cells keep the margin without them
    hold_trim: hold cells taken out: 228
    hold_ends: 1017 ends short of 10 ps of hold in 6 modes and corners
    hold_pads: 1024 pads before 1017 ends; 275639 fill cells laid again
    hold_ends: 0 ends short of 7 ps of hold in 6 modes and corners

Of the 1,017 ends, 1,016 are in the shift mode at FF, mostly the
partitions' lane inputs and the fabric input registers, and 374 in the
functional mode at FF. ``make top-1v2-buffer-causes``, which reads the
layout's stage databases and the trimmed top as the last, counts 13,704
repeaters and delay cells in 1,371.1 um2, against 55,858 in 5,284.0 um2:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 cells
     - release 1.2 cells
     - release 1.2 per mm
   * - bank data and addresses
     - 13,380
     - 1,340
     - 12.3
   * - header and retry
     - 6,924
     - 1,832
     - 13.5
   * - port words
     - 5,978
     - 1,736
     - 10.1
   * - scan enable and chains
     - 6,067
     - 1,432
     - 35.4
   * - PHY and sideband ports
     - 5,387
     - 2,177
     - 118.9
   * - fabric link
     - 3,152
     - 1,514
     - 35.6
   * - clock tree
     - 1,946
     - 1,365
     - 14.9
   * - clock-gate enables, resets
     - 521
     - 115
     -
   * - other
     - 12,503
     - 2,193
     - 16.6

By step, 5,326 come from the design repair in timing-driven placement,
1,794 from port buffering, 1,309 from the clock tree, 1,284 from hold
repair at global routing and 1,030 from the pads after routing and after
the trim. 4,187 of the repeaters are inverters, which the placement's
repair pairs on long nets. The PHY group's delay cells are the shift
mode's pads on the lane inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and command
     - verdict
   * - 63
     - ``port_link_eco1``, ``make signoff`` from a clean checkout of
       20335c6
     - SIGNOFF PASS, 29 passed
   * - 64
     - ``link_top_1v2``, the same ``make signoff``
     - SIGNOFF FAIL on ``levels`` alone, 29 passed: run beside the
       partition's, the top's run found no passing run of the partition's
       GDS when it started; on the same build, after the partition's run,
       ``levels`` passes. Every own check of both levels passed.
   * - 65
     - ``port_link_eco1``, ``make signoff`` from a clean checkout of
       808eb78, which judges the partition first
     - SIGNOFF PASS, 29 passed
   * - 66
     - ``link_top_1v2``, the same ``make signoff``
     - SIGNOFF PASS, 30 passed
   * - 67
     - ``port_link_eco1``, ``make release`` on the build of runs 63 and 64,
       checkout of 808eb78
     - SIGNOFF PASS, 30 passed (the record held to run 63's figures)
   * - 68
     - ``link_top_1v2``, ``make release RELEASE_CONFIGS=link_top_1v2`` on
       the same build
     - SIGNOFF FAIL on ``record`` alone, 30 passed: block power 135.63 mW
       against the 82.08 mW recorded from run 64, which counted the
       partitions without their own runs' power, since it started beside
       the partition's run; the record now holds run 68's figure
   * - 69
     - ``link_top_1v2``, the same command on the same build, checkout of
       7d991c4
     - SIGNOFF PASS, 31 passed (the record held to run 66's figures)

The verdicts of run 66, from its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  frozen       3 of 3 items passed, 261 s
    PASS  crossings    6 of 6 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 562 s
    PASS  electrical   13 of 13 items passed, 563 s
    PASS  corners      11 of 11 items passed, 568 s
    PASS  slack        45 of 45 items passed, 571 s
    PASS  coverage     3 of 3 items passed, 621 s
    PASS  lvs          7 of 7 items passed, 697 s
    PASS  bench        40 of 40 items passed, 865 s
    PASS  macros       15 of 15 items passed, 879 s
    PASS  equiv        6 of 6 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1104 s
    PASS  power        30 of 30 items passed, 1259 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  gatesim      20 of 20 items passed, 2106 s
    PASS  routing      5 of 5 items passed, 2301 s
    PASS  exceptions   3 of 3 items passed, 2416 s
    PASS  clocks       13 of 13 items passed, 2416 s
    PASS  sdc          47 of 47 items passed, 2420 s
    PASS  constrained  19 of 19 items passed, 2423 s
    PASS  mutants      2 of 2 items passed, 3091 s
    PASS  drc          3 of 3 items passed, 3927 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS link_top_1v2: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` of 808eb78 took 5,491 s on this machine's 15 cores, with
the release bars' top run beside it: 727 s for the layouts, 475 s for
the partition's sign-off, 3,933 s for the top's beside the own checks,
and 356 s for the hand-off views. A machine at half the speed needs about
three hours.

A first ``make signoff`` of 808eb78 passed ``port_link_eco1`` (29 passed)
and was then stopped, with the first ``make release``'s top run, when the
shell that had started them was restarted after the disk had filled up;
they were started again from the start.

Not done
--------

- The shift mode's port budgets were not changed. Crediting the clock
  path that a port's reference register shares with the capture, or a
  minimum input delay agreed with the tester, would take most of the
  1,016 shift-mode pads.
- No latency target was given to the partitions' ``scan_clk`` pins.
- No pass swaps the top's SLVT cells to higher thresholds by slack: the
  leakage target was met by 1.18 mW without one.
- The repairs before routing still time the shift mode's ports against
  another reference register than sign-off does, so global routing pads
  some ends that sign-off does not need and misses others that the pad
  stage then takes.
