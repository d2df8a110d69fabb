Power
=====

A port that is idle stops its core clock at the gate on its partition's
clock entry, and its PHY stops the lane and transmit clocks in U1 to U3.
The top gates its port engines, pool logic and fabric link when they are
idle. Platform standby therefore leaves mostly leakage, the reference
controllers on the 24 MHz clock and the ungated clock tree stubs, and the
leakage sets the threshold-voltage mix.

Every figure below names its run in ``runs/runs.csv``. Run 38 is the
partition and run 39 the top of one ``make signoff`` from a clean
checkout.

Idle and full load
------------------

Idle standard-cell power, with every port in U2 (partition core clocks
gated, PHY clocks stopped) and the fabric idle, is at most 15% of the
block's full load at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - scope
     - full load
     - idle
     - idle share
     - leakage, full / idle
     - run
   * - ``port_link``, one partition
     - 22.54 mW
     - 0.290 mW
     - 1.29%
     - 0.050 / 0.071 mW
     - 38
   * - ``link_top``, the top's own cells
     - 28.65 mW
     - 8.85 mW
     - 30.88%
     - 2.62 / 3.01 mW
     - 39
   * - the block, the top and eight partitions
     - 208.93 mW
     - 11.16 mW
     - 5.34%
     - 3.02 / 3.58 mW
     - 38 and 39
   * - ``port_link`` with ECO 1, release 1.1 and 1.2
     - 22.55 mW
     - 0.289 mW
     - 1.28%
     - 0.050 / 0.070 mW
     - 65
   * - ``link_top``, release 1.2's own cells
     - 22.91 mW
     - 6.17 mW
     - 26.93%
     - 1.05 / 1.22 mW
     - 66
   * - the block, release 1.2
     - 203.32 mW
     - 8.49 mW
     - 4.17%
     -
     - 65 and 66
   * - ``port_link``, release 1.3
     - 22.46 mW
     - 0.316 mW
     - 1.41%
     - 0.050 / 0.064 mW
     - 70
   * - ``link_top``, release 1.3's own cells
     - 22.08 mW
     - 6.59 mW
     - 29.86%
     - 1.26 / 1.43 mW
     - 71
   * - the block, release 1.3
     - 201.75 mW
     - 9.12 mW
     - 4.52%
     -
     - 70 and 71

The limit applies to the whole block, which idles at 5.34% of its full
load. The top alone idles at 30.88% of its own full load. Of its 8.85 mW,
3.01 mW is leakage and 2.14 mW the dynamic power of its clock trees up to
the gates, which stay on while its own logic is gated (run 39). Release
1.2's top has 41,135 fewer cells and idles at 6.17 mW, 1.22 mW of it
leakage (run 66). The block's
full load is more than twice the upper end of the first estimate (35 to
100 mW), so its 15% budget is 31.3 mW, and the measured idle power uses
36% of it.

Method
~~~~~~

``make power-ratio`` measures each level on its routed DEF
(``scripts/power_ratio.py``). It runs the level's own testbench once to
find the window marks that the bench prints, then traces each window in a
run of its own. Every register starts from zero in these runs, as in the
sign-off's power run, because the retry staging's assertion is armed only
by the reset and would fire on random start values before the core reset
reaches it.

.. list-table::
   :header-rows: 1

   * - bench
     - full load window
     - idle window
     - run
   * - partition (``port_link_tb``)
     - 2,042 to 6,042 ns, line rate both ways (99.83%)
     - 9,146 to 10,646 ns, U2, core clock gated, PHY clocks stopped
     - 38
   * - top (``link_top_tb``)
     - 6,285 to 11,285 ns, all eight ports at line rate both ways (100%)
     - 15,979 to 17,979 ns, every port in U2, fabric idle
     - 39

OpenROAD then reads the DEF with the SS Liberty of RVT, LVT and SLVT and
the functional constraints, and estimates the wires from the placement.
Each register's output takes the activity of its RTL name in the trace,
and every other net takes the activity that the analysis propagates from
the ports and registers. The figure counts the standard cells' internal,
switching and leakage power, clock trees and clock gates included. It
leaves out the memories, whose typical-only views give no SS figure, and
at the top the partitions, which the top's trace leaves out. The block's
figure adds eight times the partition's, from the partition's own bench,
to the top's.

The sign-off command measures another figure: total power of the
workload at TT, memories included, from its own trace. It gives 6.68 mW for
the partition (run 38). The top's sign-off, which counts the eight
partitions' views, gives 142.0 mW for the block in release 1.1 (run 47)
against 141.9 mW in release 1.0 (run 39), 135.6 mW in release 1.2
(run 66) and 135.5 mW in release 1.3 (run 71). These figures are not part of the idle ratio.

Not measured: idle and full-load power at TT and FF, the memories' power
at any corner beyond their planning figures, and idle power in U1 and U3.

Wake
----

From U2, an LFPS report must restart the port's core clock with the
receiver ready within 0.5 us. The path is the sideband input register,
the controller's clock request, the two-flop synchronizer on the core
clock and the gate, which `Clocking`, section "Wake path", computes at 86
to 88 ns.

.. list-table::
   :header-rows: 1

   * - bench
     - measured from
     - to
     - wake time
     - run
   * - partition (``port_link_tb``)
     - the LFPS report on ``sb_lfps_detect``
     - the partition's core clock running
     - 87 ns
     - 38, sign-off ``bench``
   * - top (``link_top_tb``)
     - the LFPS report on ``sbP_lfps_detect``
     - the port's link state report, the slowest of the eight ports
     - 108 ns
     - 39, sign-off ``bench``

Both benches measure the wake in the workload run, right after the idle
window. No figure is on record for a wake that the host starts (a wake
request from the port engine).

Idle budget
-----------

Leakage sets most of the idle power. At SS and 100 C a gate leaks about
60 nW in SLVT, 10 nW in LVT and 1.4 nW in RVT. The table assumes the
207,000 instances of the plan, with the cells that are not SLVT split one
LVT to two RVT, against the 5.3 mW that 15% of the first estimate's 35 mW
gave.

.. list-table::
   :header-rows: 1

   * - SLVT share
     - leakage
     - share of the 5.3 mW budget
   * - 5%
     - 1.5 mW
     - 28%
   * - 15%
     - 2.6 mW
     - 50%
   * - 32% (the ceiling of the targets)
     - 4.6 mW
     - 87%

At 32% SLVT the leakage alone would nearly use the budget, so the mix is
planned from the idle budget and not from the ceiling:

- flops away from critical paths use RVT,
- logic uses LVT and RVT,
- SLVT is used only where repair needs it, planned below 15% of cells,
- a recovery pass after repair swaps cells back to higher thresholds by
  slack.

As built, SLVT is 0.68% of the partition's cells (run 38) and 14.43% of
the top's own cells, 6.35% over the block (run 39). The block's idle
leakage is 3.58 mW (runs 38 and 39). In release 1.2 SLVT is 6.38% of the
top's cells and 2.43% over the block (run 66), and in release 1.3 7.47%
of the top's cells, 0.32% of the partition's and 2.49% over the block
(runs 70 and 71). No recovery pass by slack
has run on either level, since the repairs' own choice met the idle
budget with room.

Static IR drop
--------------

Static IR drop is at most 3% per rail in total (19 mV at 0.63 V), shared
as 1% (6.3 mV) inside a partition and 2% (12.6 mV) at the top, since the
drops of the two levels add. The analysis counts 4 mW per 256x128 bank and
1.5 mW per 128x64 regfile, 38 mW for the twelve macros. These figures rest
on typical-only SRAM models and are estimates.

The partition carries its current on M1 and M2 rails and M5 straps to its
M6 pins. The top's M8 and M9 mesh feeds the pins of every partition and
the macros' straps, with the densest straps over the pool row, where the
banks draw most of the top's current.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured, sign-off ``ir``
     - run
   * - partition
     - 1%
     - 0.31%
     - 38
   * - top
     - 2%
     - 1.42% (``VDD``)
     - 39

Sign-off feeds the top over the whole length of every M9 strap, so the
drop in the SoC's grid and bumps comes on top of these figures
(`Integration`, section "Supply").
