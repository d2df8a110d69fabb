Release 1.5: two functional repairs, both levels laid out again
===============================================================

Simulation of release 1.4 at the pins of both levels found that received
packets were still lost inside the lane tolerance that the design plan
stated, and that the repair of the credit repeat had broken the recovery
of three lost class 0 ``LCRD``. Both faults lie in the partition's RTL.
Release 1.5 mends them, adds directed runs for each to the partition's
bench, lays the partition out again with its own flow and the top around
it with release 1.2's flow, and judges ``signoff/port_link_1v5.toml`` and
``signoff/link_top_1v5.toml``. The top's RTL is release 1.3's.

Receive tolerance
-----------------

The report's input is one lane pair at ``ELASTIC_DEPTH`` 16: each lane's
valid low for 8 cycles once in every 264, lane 1's runs 77 cycles after
lane 0's, lane 1 two words behind, both receive clocks at +300 ppm, and 240
idle blocks with a SKP ordered set after every 40 before the first packet.
The bench's ``+strict_runs`` option builds it at the pins, and
``+test=tolerance`` fails at the first read restart, deskew give-up,
``LBAD``, ``LRTY`` or CRC error. On release 1.4's RTL the run failed 0.38
us after link up::

    ERROR at 904.500 ns: inside the receive tolerance: elastic buffer read starts went from 2 to 3
    31304.500 ns: 20 SKP decisions, 0 adds, 0 drops; deskew 21 alignments, 72 give-ups, 0 lost-SKPEND ends

A trace of the fills showed the cause. The buffers read 32 of every 33
slots at a fixed pace, while a lane's writes come in bunches between its
runs, so the lagging lane's fill climbs by about one word every 33 cycles
until its next run. The leading lane holds that fill plus the run and the
skew (10 words after lane 1's run). Lane 0 went from 11 words at the end
of lane 1's run to the depth before its own run came, 0.37 us later,
before the first SKP ordered set had been read. No SKP decision prevents
that, because no ordered set falls in the climb at some phases. Three
further causes made the port lose its alignment after each restart:

.. list-table::
   :header-rows: 1

   * - cause
     - repair
     - unit
   * - the read pace is fixed, so the lagging lane's fill climbs by up to
       a run between its runs
     - the buffers also read in the 33rd slot while both lanes hold two
       words or more
     - ``skp_control``
   * - a restart moved each lane's read pointer to one word below its own
       write pointer and threw away the alignment
     - while the lanes are bonded and their fills lie within
       ``ELASTIC_DEPTH`` - 3 words, both read pointers skip the emptier
       lane's fill, so the pairs stay aligned; otherwise each lane starts
       one word below its write pointer as before
     - ``elastic_buffer``, ``skp_control``
   * - every restart cleared the SKP control's window
     - the window is kept across a restart
     - ``skp_control``
   * - the deskew gave up after ``ELASTIC_DEPTH``/2 cycles, less than the
       skew that a run inside the tolerance leaves
     - the deskew holds a lane for up to ``ELASTIC_DEPTH`` - 4 cycles
     - ``rx_deskew_bond``

The tolerance is now measured at every cycle of lane 1's run phase
against lane 0's and at four phases of lane 0's runs, at both clock
offsets, with each lane low only in its own runs (Design plan, Elastic
depth). At depth 16, runs of N take up to 11 - N words of skew for N up
to 10. A bonded restart that skips words is checked by the checkers but
made by no run: every restart in the bench's runs comes with the fills 13
or more words apart.

Credit repeat
-------------

Release 1.4 took an equal class 0 index for the partner's repeat for
8,191 active cycles after each ``LRTY`` sent, whether the repeat had
arrived or not. The credit timer's ``LRTY`` every 5 us kept that window
open, so three lost ``LCRD`` and the fourth with the index last seen
gained nothing, and class 0 headers stopped. ``link_tracker`` now counts
the repeats due: each ``LRTY`` sent adds one (up to seven), an equal
class 0 index takes one off and gains nothing, a new index takes none off,
since an ``LCRD`` that crossed the ``LRTY`` carries one, and the count is
dropped 8,191 active cycles after the last ``LRTY``. An equal index with
none due gains four.

Two cases stay open and are listed misses of the project runs. When the
partner answers two ``LRTY`` with one ``LCRD``, or its answer carries a
new index, a repeat stays due, and a fourth ``LCRD`` after three lost ones
is taken for it.

Tests
-----

Each run stands in ``tests/cases/port_link_tb.project.runs``, beyond the
sign-off bench's twelve, and ran on release 1.4's RTL (72a8e98) with this
release's bench and on release 1.5's RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - run (with ``+scan_clk``)
     - on release 1.4's RTL
     - on release 1.5's RTL
   * - 1
     - ``+test=tolerance +ppm=300 +exact_ppm +skew=2 +phase_ps=1700
       +cluster=8 +lane0_run_phase=40 +lane1_run_phase=227 +strict_runs
       +idle_blocks=240 +seed=46``, the report's input
     - read restart at 904.5 ns
     - passes
   * - 1
     - the same at lane 1 offsets of 20 and 140 cycles (seeds 47 and 48)
     - read restart at 693.5 and 968.5 ns
     - pass
   * - 1
     - runs of 4 with 7 words of skew (seed 50), runs of 8 with 3 at -300
       ppm (seed 51)
     - read restart at 587.5 and 904.5 ns
     - pass
   * - 1
     - ``+test=recovery`` with one run of 24 on lane 1 (seed 52) and of 32
       on lane 0 (seed 53), clean from two SKP intervals after the lane
       has made up its run
     - header error and ``LBAD`` from the port
     - pass
   * - 2
     - ``+test=credit_replay +case=lost`` (seeds 54 and 55), the report's
       input, and with two ``LRTY`` answered each (seed 59)
     - 4 of 8 class 0 headers sent 2 us after the fourth ``LCRD``
     - pass
   * - 2
     - ``+case=double +held`` and ``+case=cross +held`` (seeds 56 to 58),
       repeats that must gain nothing
     - pass
     - pass
   * - 2
     - ``+case=lost +held +answers=one`` (seed 60), ``+case=lost
       +answers=new`` (seeds 61 and 62)
     - fail
     - fail, listed misses

Two more recovery runs at other phases (seeds 64 and 383) are listed
misses. There the buffers restart once more about 0.35 us after the lane
made up its run, and a header in flight is damaged 1.1 us after the
make-up, inside the window that the run holds clean. The lanes align
again at the next SKPEND and the port receives from then on.

The sign-off's mutant check on the first layout's RTL caught 25 of 30
(run 82). The power run now also writes a resume while the link is in U0
with no entry under way and checks that a later U2 entry is kept, which
catches the survivor in ``ref_controller`` (26 of 30 in run 84).

Layout
------

``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`` from a clean checkout of
d218967 laid out both levels. The partition's sign-off failed only its
mutant check (run 82), and the top's its register clock slew (run 83)::

    FAIL  clocks       11 of 13 items passed, 4211 s
            fail slew/func/TT: 85.601 ps (at most 60), u_engine5.u_receive.line_write_n[242]$_DFF_P_/CLK; 12 of 22173 pins over

The tree had left ``clkbuf_leaf_5__023800_`` at a corner of its 22
sinks' box of 35 by 35 um. A clock stage on the routed top
(``flow/top_clock_eco.tcl``, ``make top-1v2-clock``) now moves every leaf
buffer with a register clock pin over 55 ps at TT to the middle of its
sinks as a ``BUFx16f``. On that layout it moved three, and the functional
leaves' worst register clock slew fell from 86.2 ps to under 55 ps. The
move shifted the clock at those sinks, so a pad round followed and padded
the 117 ends that it left short of hold, and a last hold check found none.
The partition's layout and views are those of the same ``make signoff``,
and the commits after d218967 change no RTL.

The top's hold pads now pad only the ends under 8 ps of hold, each with
the fewest and smallest HB cells that cover its need at FF and leave setup
at SS (``flow/top_hold_pad_stage.tcl``). On release 1.4's layout that took
the top's hold cells from 3.28% to 2.83%.

The top's own power run had stopped in the power analysis with ``stoll``.
The top's bench dumps real variables, and the analysis read the value
code after a real value as a time mark. ``scripts/power_ratio.py`` now
hands it a trace of the design's nets alone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and command
     - verdict
   * - 82, 83
     - ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`` from a clean
       checkout of d218967 with an empty environment
     - ``port_link_1v5``: SIGNOFF FAIL, mutants 25 of 30 (run 82);
       ``link_top_1v5``: clock slew failed, stopped (run 83)
   * - 84
     - ``port_link_1v5``, ``signoff run ... --record`` from a clean
       checkout of eba6517 on that build
     - SIGNOFF PASS, 27 passed
   * - 85
     - ``link_top_1v5``, the same from a clean checkout of 8210ecd, after
       the clock stage
     - SIGNOFF PASS, 30 passed
   * - 86, 87
     - the release bars, ``signoff run ... --release`` on each
       configuration as ``make release`` runs them, on the build of runs
       84 and 85, from the same checkout with run 84's records
     - ``port_link_1v5``: SIGNOFF PASS, 28 passed (run 86);
       ``link_top_1v5`` (run 87): stopped without a verdict when the
       machine shut down, with the build of runs 82 to 86
   * - 88, 89
     - ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`` from a clean
       checkout of 68213d7 with an empty environment, on a new machine
     - ``port_link_1v5``: SIGNOFF PASS, 26 passed (run 88);
       ``link_top_1v5``: SIGNOFF PASS, 29 passed (run 89); every own check
       passing but the top's ``hold-buffers``; hand-off views written and
       read back
   * - 90, 91
     - the release bars, ``make release SIGNOFF_JOBS=4`` on the build of
       runs 88 and 89, from the same checkout
     - ``port_link_1v5``: SIGNOFF PASS, 27 passed (run 90);
       ``link_top_1v5``: SIGNOFF PASS, 30 passed (run 91), each record
       held to its sign-off's figures, in 7,569 s

A first attempt of run 85 ran beside the top's release bars, the top's
own checks and ``make ci``, and the out-of-memory killer stopped it after
1,554 s; it was started again with only the release bars beside it. A
first attempt of run 86 failed only its record check, since that
checkout did not yet hold run 84's rows of ``runs/signoff.csv``. A first
attempt of run 87 was stopped by hand after run 85's first attempt had
been killed, since its record check needs run 85's rows.

The last verdicts of run 85, from its log::

    PASS  slack        45 of 45 items passed, 928 s
    PASS  clocks       13 of 13 items passed, 3069 s
    PASS  mutants      2 of 2 items passed, 4075 s
    PASS  drc          3 of 3 items passed, 4648 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS link_top_1v5: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks of the partition ran in the same ``make signoff`` and
again from the clean checkout of eba6517 for those that read the bench
(``bench-probes``, ``probe-mutants``, ``skp-envelope``); all passed. The
top's own checks ran again on the layout after the clock stage. All
passed but ``hold-buffers``: the top's hold cells take 2.10% of its area
against release 1.2's own target of 2.0%, and the item stands in
``signoff/pending``. The hand-off views were not written for this build,
since the ``make signoff`` was stopped before its last step and the clock
stage changed the top after it.

The machine that held the build of runs 82 to 87 was shut down while
run 87 ran, and the build was lost with it. ``make signoff`` from a
clean checkout of 68213d7, whose RTL is d218967's and whose flow holds
the clock stage, laid out both levels again on a new machine, judged
them, ran every own check of both levels and wrote the hand-off views,
in 7,991 s, and failed only the top's own ``hold-buffers`` check. The
hand-off views took 533 s of it. Each sign-off wrote its figures to
``runs/signoff.csv`` (19 of the partition, 20 of the top), and every one
equalled run 84's and run 85's record, so the file did not change; the
own checks gave the figures of runs 82 and 85 again. Runs 88 and 89 have
one passed item fewer than runs 84 and 85: the ``lock`` item, which
compares the locked limits with the specification's copy, found no copy
beside that checkout and did not apply. The last verdicts of run 89::

    PASS  mutants      2 of 2 items passed, 4689 s
    PASS  drc          3 of 3 items passed, 5595 s
    SIGNOFF PASS link_top_1v5: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every own check of both levels passed but the top's ``hold-buffers``
(2.10% against release 1.2's target of 2.0%), which stands in
``signoff/pending``. ``bench-probes`` of the partition passed with its
five listed misses failing as listed. ``make ci`` passed 9 of 9 in 2,008
s on a fresh clone of 68213d7 with four flow threads and three sign-off
jobs, beside that ``make signoff``. ``make top-1v2-image`` on run 89's
build drew pictures byte for byte equal to ``runs/link_top_1v5_routed.png``
and ``runs/link_top_1v5_blocks.png``.

The top's hold cells
--------------------

``make hold-sinks LEVEL=link_top`` sorts the top's hold cells by the end
of their strings. On run 89's layout 1,500 of the 3,661 cells (123.7
um2, 0.92% of the top's standard-cell area) end at the partitions' lane
inputs ``pipe_rx0_*`` and ``pipe_rx1_*``, 2,055 (151.0 um2) at standard
cells, 65 at other partition pins, 10 at memory pins and 31 at ports.
The hold trim's tables name the shift mode at FF as the need of all 592
strings of the global-route repair that end at lane inputs, and the
first pad round padded 592 lane-input ends, all in the shift mode. In
that mode the tester drives the lane inputs at the mean arrival of
``scan_clk``, and the partitions' receive registers take ``scan_clk``
later, through the partition's clock muxes and tree. The kit's scan
flop keeps a hold check on its data pin whatever ``SE`` is, beside the
two that ``SE`` switches off: a timer in the partition's shift mode
reports ``CLK -> D hold`` on ``u_lane1.in_header[3]`` with ``scan_en``
held at 1. Sign-off times that check, so the pads stay. The top's own
hold cells would take 1.18% of its area without them.

Figures
-------

Release 1.4 from runs 78 and 79, release 1.5 from runs 88 and 89 and
their own checks, equal to runs 84 and 85:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition, cells at synthesis and placed
     - 16,961 and 20,579
     - 17,112 and 20,639
   * - partition, setup at SS and hold at FF
     - +85.1 / +10.0 ps
     - +87.2 / +8.9 ps
   * - partition, utilization and hold cells
     - 66.62%, 4.89%
     - 66.86%, 4.98%
   * - top, placed cells
     - 73,922
     - 72,158
   * - top, setup at SS and hold at FF
     - +21.6 / +1.4 ps
     - +74.6 / +3.0 ps
   * - top, hold cells
     - 3.28%
     - 2.10%
   * - block idle power against full load
     - not measured
     - 4.25%
   * - block, placed standard cells
     - 238,554
     - 237,270
   * - mutants caught, partition and top
     - 28 of 30 each
     - 26 of 30 (16 of 20 in control) and 28 of 30 (17 of 20)
   * - top, register clock slew at TT
     - 41.5 ps
     - 49.7 ps
   * - IR drop, partition and top
     - 0.34%, 1.31%
     - 0.30%, 1.48%
   * - block power at TT
     - 136.3 mW
     - 136.1 mW
