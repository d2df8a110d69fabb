The top's first whole sign-off run and what it called for
=========================================================

The top was routed on the partition's views of cbbdf15 (run 26 in
runs/runs.csv: the reset bypass arcs disabled in the views and each
partition's scan pins beside it) and judged whole with ``signoff run
signoff/link_top.toml --record``. The run took 150 minutes beside other
work, 60 of them in the DRC deck. Most checks failed only on rows of
``signoff/pending`` that were written before any whole run and had nothing
under them. These passed on their own items: bench, coverage, mutants,
gate simulation, equivalence, the RTL check, placement, macros, grid,
routing, power (142.3 mW for the block at TT), IR, DRC, LVS, parasitics,
electrical, corners, SDC, constrained and exceptions, and levels, which
found the partition's whole run passing. The real misses::

    OPEN  size         1 of 2 items passed
            fail cells: 56147 cells (at most 45000), buffers and ties aside; 30000 planned
    OPEN  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
            fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 8 crossings with no [[crossing]] entry: ref_rst_n (asynchronous) to u_port7.ref_rst_n (ref_clk)
            fail reset/core_rst_n: core_rst_n reaches u_port0.core_rst_n, which is no flip-flop, ...
    OPEN  slack        40 of 45 items passed
            fail hold/func/FF: -0.000774 ns (at least 0), u_engine2.u_receive.g_line_word[3].word_store[3]$_DFF_P_/QN to u_engine2.u_receive.line_write_n[67]$_DFF_P_/SI; 4 of 49041 endpoints miss
            fail min_period/shift/SS: -0.21654 ns (at least 0), u_port0/scan_clk; 8 of 8 endpoints miss
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 64.962 ps (at most 60), u_engine1.pool_request_pair[0]$_DFF_P_/CLK; 6 of 22525 pins over

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - lockup latch, unread APB bits
     - the top's configuration had no ``[[allow]]`` entries yet; the
       register map ignores ``apb_paddr[1:0]``, and no writable field
       reaches above bit 23
     - ``[[allow]]`` entries with their reasons
   * - reset pins of the partitions
     - ``core_rst_n`` and ``ref_rst_n`` reach the partitions' pins, which
       synchronize them inside; the partition's own run checks that
     - a ``[[crossing]]`` entry of scheme ``other`` for those pins
   * - scan_clk minimum period 10.2 ns
     - in the partition's views, scan_clk and the lane clocks were timed
       together through the clock muxes, and the lockup latches borrowed
       across them
     - the views' SDC makes scan_clk logically exclusive of the functional
       clocks; the view's minimum period falls to 2.5 ns
   * - hold 0.8 ps short on four scan hops
     - the repairs before routing keep 5 ps on estimated wires; margins of
       10 ps before routing mended it but took hold buffers to 10.9% of
       the cell area
     - a repair after detailed routing on extracted wires, capped at half a
       percent of the cells
   * - register clock slew 65 ps at TT
     - the early offset taps sat at the tree's buffer and drove up to
       126 um of wire; one buffer drove a regfile pair's four 25 fF clock
       pins; the next layout showed 39 pins up to 77.5 ps
     - taps halfway to their registers, memory-gate taps halfway to the
       gates, a buffer for each memory; worst register clock slew at SS
       59 ps on the flow's report
   * - size
     - 56,147 cells against 45,000; the line buffers and staging that the
       line rate needs
     - none; listed in ``signoff/pending``

Figures before and after, from the flow's report on the routed top
(multi-corner session; sign-off's own figures come from the next whole
run):

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS
     - hold FF
     - hold buffers
     - worst register clock slew, SS
   * - run 26, this whole run
     - +39.5 ps (sign-off +51.8 ps)
     - -0.7 ps (sign-off -0.8 ps)
     - 8.77%
     - 93 ps (sign-off)
   * - run 27, hold margin 10 ps
     - -1.5 ps
     - +4.0 ps
     - 10.93%
     - not measured
   * - run 29, repair after routing, 3 ps, uncapped
     - +13.7 ps
     - +3.1 ps
     - 9.69%
     - not measured
   * - run 31, shorter branches, capped repair at 1 ps
     - +10.7 ps
     - +6.4 ps
     - 9.78%
     - 59 ps

The APB slave's wait states after an APB reset (dc91b1e) came into the
top's RTL between runs 26 and 27.
