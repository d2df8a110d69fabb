First routed partition and its whole sign-off
=============================================

The partition ``port_link`` was taken from placement through the clock
tree, global and detailed routing, fill and the GDS merge, and the whole
sign-off was run on the result. Run 7 used the RTL of commit 5f8d744, run 8
that of commit a0584bb, each built from a clean export of the commit with
``make synth finish LEVEL=port_link`` and judged with ``signoff run
signoff/port_link.toml``. The stages after placement take about 90 seconds
on six threads, and a whole sign-off run about 36 minutes. The routed
layout of run 8 is drawn in ``port_link_routed.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - synthesis
     - 14,995 cells, 2,453 um2
     - 16,964 cells, 2,633 um2
   * - placed cells, utilization
     - 17,684, 63.3%
     - 19,828, 63.4%
   * - setup, func SS
     - +73.2 ps
     - +31.9 ps
   * - hold, func FF
     - +4.9 ps
     - +7.4 ps
   * - hold, shift SS / FF
     - -49.6 / -31.6 ps, 84 endpoints
     - +9.0 / +6.4 ps
   * - hold buffers
     - 1,077, 86.3 um2, 2.9% of the cell area
     - 1,420, 120.1 um2, 3.7% of the cell area
   * - global route overflow
     - 0
     - 0
   * - router and DRC markers
     - 0 and 0 (11,121 stock markers not judged)
     - 0 and 0 (11,762 stock markers not judged)
   * - SLVT share
     - 0.4%
     - 0.4%
   * - IR drop, power
     - not run (workload failed on the netlist)
     - 0.29%, 6.83 mW

Clock trees
-----------

Each tree is built of LVT ``BUFx12f`` cells with its skew bounded at 50 ps
and its register slew at 60 ps. The latencies below are sign-off's clock
arrivals at the register pins in run 8, counted from the partition pins, so
the core figure includes the clock mux and the port's clock gate.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS (ps)
     - skew SS (ps)
     - target
   * - ``core_clk``
     - 190.8 to 206.8
     - 16.0
     - 300 insertion, 100 skew
   * - ``pipe_rx0_clk``, ``pipe_rx1_clk``
     - 104.2 to 109.1
     - 4.7
     - 350, 80
   * - ``pipe_tx_clk``
     - 143.6 to 158.3
     - 14.7
     - 350, 80
   * - ``ref_clk``
     - 96.0 to 99.2
     - 3.1
     - none

The clock slew at the registers is at most 39.5 ps at TT (limit 60). The
figure ``clock_skew_ns`` of the report (107 ps) is the shift mode's: there
``scan_clk`` feeds every tree, and the core tree is about 100 ps longer than
the lane trees. The lockup latches between trees cover that.

Faults found by run 7 and fixed
-------------------------------

.. list-table::
   :header-rows: 1

   * - sign-off item
     - cause
     - fix
   * - ``slack`` hold/shift and removal/shift, -49.6 ps at SS, 84 endpoints
     - the flow timed only the functional mode, so the shift mode's short
       paths were never repaired: PIPE inputs into the lane input registers
       (the tester's delays count from the mean ``scan_clk`` arrival, which
       the core tree sets), crossings that share ``scan_clk`` in shift, and
       ``core_rst_n`` at its synchronizer
     - ``flow/modes.tcl`` adds each other mode's constraints with a scene at
       each corner, after the tree (``flow/post_cts.tcl``) and before global
       routing (``flow/pre_global_route.tcl``), so that both repairs see them
   * - ``electrical`` port_buffers on ``scan_in[3:0]``
     - port buffering skips inputs under case analysis
     - the chain stitcher puts a buffer on each scan input
   * - ``crossings`` synchroniser, stage 1 of ``u_rx0_reset_sync``,
       ``u_rx1_reset_sync`` and a transmit FIFO pointer bit feeding a lockup
       latch
     - a clock tree's part of a chain ended on a synchronizer's first stage,
       and the lockup latch behind it was a second load
     - the stitcher ends each tree's part on another flop

Run 8 meets both modes at every corner with 6 ps or more of hold in hand.
Its hold buffers grew from 1,077 to 1,420, partly from the shift mode and
partly from the larger netlist, and stay at 3.7% of the cell area against
the 8% limit.

Hold margin
-----------

Run 8 kept 9.7 ps of hold between registers at FF, the worst on scan inputs
inside the receive FIFO. Flat timing of the partition inside the top reads
such paths 4 to 6 ps worse, and routing took back up to 4 ps of the 10 ps
that the repair aimed for. Run 9 repeated run 8 from the clock tree on with
``HOLD_SLACK_MARGIN = 15`` and was judged with ``--only
slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (10 ps)
     - run 9 (15 ps)
   * - hold between registers, func FF
     - +9.7 ps
     - +13.1 ps
   * - hold, func FF / shift SS / shift FF
     - +7.4 / +9.0 / +6.4 ps
     - +9.9 / +2.6 / +7.3 ps
   * - setup, func SS
     - +31.9 ps
     - +65.2 ps
   * - hold buffers
     - 1,420, 120.1 um2, 3.7%
     - 1,670, 136.8 um2, 4.2%

The port paths stay where the budgets put them (the scan input into the
first flop of chain 2 at +2.6 ps in shift at SS, the transmit outputs at
+9.9 ps), and the shift mode's worst register pair is a crossing that only
shift times. The flow keeps the 15 ps margin. Setup is not compared here,
since one run of each setting cannot tell the margin's effect on it from
the spread of the repair.

Run on the latest RTL
---------------------

Run 10 took commit 185a094, with the margin of 15 ps, through the same
flow and a whole sign-off run (44 minutes on a loaded machine).

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
   * - synthesis, placed cells, utilization
     - 16,768 cells and 2,579 um2, 20,316 placed, 64.2%
   * - setup, func SS
     - +25.3 ps
   * - hold, func FF, shift SS, shift FF
     - +10.1, +10.4, +4.5 ps
   * - hold buffers
     - 2,020, 163.8 um2, 5.1% of the cell area
   * - core insertion and skew at SS
     - 196.9 to 218.2 ps, 21.3 ps
   * - lane and transmit insertion at SS
     - at most 129.4 ps, skew at most 3.9 ps
   * - clock slew at TT, port skew
     - 38.6 ps, 72.9 ps
   * - power, IR drop
     - 6.70 mW, 0.29%
   * - router and DRC markers
     - 0 and 0 (11,640 stock markers not judged)

The worst hold in shift at FF is the crossing from ``u_clocking.rx1_dropped``
into its synchronizer, which only the shift mode times.

What still fails
----------------

Every layout, timing, deck and power check of run 10 passes on its own
items. What remains lies outside the flow:

- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the run
  ``test=resets,seed=6`` fails on the RTL and on both netlists (link state 5
  where 1 is expected, at 10,442 ns).
- ``structure``: the four lockup latches (``scan_lockup_*``) and the 13
  unread inputs ``retry_return_data[127:115]`` are not listed as allowed.
- ``record``: ``runs/signoff.csv`` has no row for the partition yet.
- Every other failing item is a pending row under which nothing fails any
  more.

In run 8 the crossing check also missed an entry for
``u_rx_fifo.rx_lanes_locked``, which the constraints' owner has since added.

Not run: a flat timing of the partition inside the top, and the scan shift
simulation through the chains.
