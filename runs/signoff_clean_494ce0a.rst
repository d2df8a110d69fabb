Both levels from a clean checkout with make signoff
===================================================

A fresh clone of 494ce0a (RTL of dc91b1e), with an empty build folder, ran
``make signoff SIGNOFF_JOBS=6 FLOW_THREADS=10``. It built the partition to
GDS, judged it, wrote its views, built the top on them and judged it, each
sign-off run with ``--record``. It reached the top's verdict two hours
after it started; the top's DRC deck, on 292 windows, finished last::

    SIGNOFF PASS port_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  size         1 of 2 items passed, 52 s
            fail cells: 55595 cells (at most 45000), buffers and ties aside; 30000 planned [open: ...]
    SIGNOFF OPEN link_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Both runs' figures are in ``runs/signoff.csv``. The top's routed netlist
is the same file as run 31's (same checksum), so the flow repeats exactly
at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - port_link
     - link_top
   * - synthesized cells (sign-off's count)
     - 16,660
     - 55,725
   * - setup, worst of both modes at SS, TT, FF
     - +64.3 ps
     - +22.8 ps (func SS, bank write data from the fabric's read request)
   * - hold, worst of both modes
     - +8.2 ps
     - +5.5 ps (FF, a scan hop)
   * - register clock slew at TT
     - under 60 ps
     - 51.2 ps
   * - static IR drop
     - 0.36%
     - 1.32% (VDD)
   * - power, workload at TT
     - 6.74 mW
     - 142.0 mW for the block
   * - coverage, lines and branches
     - 98.9%, 98.5%
     - 99.0%, 98.4%
   * - mutants (all, control)
     - 26 of 30, 15 of 20
     - 26 of 30, 18 of 20
   * - wake from U2, bench
     - 87 ns
     - 108 ns

After the sign-off runs, ``make signoff`` ran the partition's own checks,
all passing: scan shift through 4 chains of 4,407 flops, no unknown control
output on the routed netlist, utilization 65.23%, SLVT 0.39%, hold buffers
5.13%, idle 1.59% of full load, and the receive tolerance table. Its
top-level own checks were still running when this record was written; the
same make targets, run separately on the same build, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS, 36 chains, 57,778 scan flops with the partitions', 33 lockup
       latches
   * - ``xcheck`` (routed netlists)
     - PASS, no control output unknown after reset
   * - ``vt-share``
     - PASS, SLVT 13.3% of the top's cells, 5.92% over the block
   * - ``hold-buffers``
     - PASS, 9.78% of the top's cell area
   * - ``clock-tree``
     - FAIL on the partitions' pins only: 182 to 196 ps against their
       150 ps share; core insertion 336 to 408 ps and flat skew 71.0 ps
       pass, lanes at most 99 ps and 5.8 ps
   * - ``flat-timing``
     - PASS, setup +10.8 ps at SS and hold +6.5 ps at FF, flat with every
       partition copy and its own parasitics
   * - ``power-ratio`` (on run 31, the same netlist)
     - PASS, the block idles at 5.75% of full load (12.27 of 213.3 mW); the
       top alone at 32.0% of its own

Nothing was skipped in either sign-off run. The antenna check is not
applicable in this kit, and levels found the partition's passing run on
the same GDS and RTL.
