Power
=====

A port that is idle stops its core clock at the gate on its partition's
clock entry, and its PHY stops the lane and transmit clocks in U1 to U3.
The top gates its port engines, pool logic and fabric link when they are
idle. Platform standby therefore leaves mostly leakage, the reference
controllers on the 24 MHz clock and the ungated clock tree stubs, and the
leakage sets the threshold-voltage mix.

Idle budget
-----------

Idle standard-cell power, with every port in U2 (partition core clocks
gated, PHY clocks stopped) and the fabric idle, is at most 15% of full load
at SS, 0.63 V and 100 C. Full load is estimated at 35 to 100 mW, so the
budget is 5.3 to 15 mW, and the plan is held to the low end.

At SS and 100 C a gate leaks about 60 nW in SLVT, 10 nW in LVT and 1.4 nW
in RVT. The table assumes the 207,000 planned instances, with the cells
that are not SLVT split one LVT to two RVT.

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

That leaves about 2.6 mW for idle dynamic power: the eight reference
controllers, the APB slave's clock tree and the core clock tree up to each
gate. The idle-to-full ratio is computed from the first placed netlist of
each level and at every full sign-off run.

The first placed partition (lane paths, FIFOs and tracker, no clock tree
yet) gave 20.2 mW at full load and 0.178 mW idle, which is 0.9%, with
0.8% SLVT cells. Its full load alone suggests that the block's full load
is above the 100 mW estimate; the ratio of the whole block waits for the
first placed top.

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
