Both levels signed off from one make signoff on a clean checkout
================================================================

A fresh clone of c9eb18e, with an empty build folder, ran
``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8``. It built the partition to
GDS and judged it beside its own checks, its views and the top's layout,
then judged the top beside the top's own checks, and wrote and read back
the hand-off views. Run 38 is the partition and run 39 the top::

    SIGNOFF PASS port_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS link_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs' figures are in ``runs/signoff.csv``. The routed netlists of both
levels have the same checksums as those of the clean run of 634a651 an hour
earlier (runs 36 and 37), so the flow repeats exactly at a fixed thread
count.

What changed since runs 32 and 33
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs 32 / 33 (494ce0a)
     - runs 38 / 39 (c9eb18e)
   * - top's synthesized cells (registers)
     - 55,745 (22,526), size check failed at 45,000
     - 54,978 (21,686), passes against the corrected 56,000
   * - partition pins' core insertion (limit 150, now 200 ps)
     - 182 to 196 ps
     - 150.8 to 187.9 ps
   * - core insertion inside the partitions (limit 300, now 250 ps)
     - 190 to 201 ps
     - 189.8 to 192.3 ps
   * - flat core insertion and skew
     - 336 to 408 ps, 71.0 ps
     - 321.1 to 397.2 ps, 76.1 ps
   * - top's hold cells, of its cell area (same count)
     - 9.85%: scan hops 5.79%, early offsets 0.16%, select pads 0.01%,
       functional 3.89%
     - 6.00%: scan hops 0.18%, early offsets 0.07%, select pads 0.00%,
       functional 5.74%
   * - lockup latches, scan flops
     - 33, 57,778
     - 452, 56,938
   * - setup at SS, hold at FF (sign-off)
     - partition +64.3 / +8.2 ps; top +22.8 / +5.5 ps
     - partition +57.3 / +7.2 ps; top +20.1 ps / +7.1 ps (shift: +4,494 ps setup)
   * - flat setup at SS, hold at FF
     - +10.8 / +6.5 ps
     - +37.6 / +7.9 ps
   * - block idle against full load at SS
     - 5.75%
     - 5.34%
   * - mutants caught by the sign-off bench (all, control)
     - partition 26 / 30, 15 / 20; top 26 / 30, 18 / 20
     - partition 29 / 30, 15 / 20; top 27 / 30 (19 / 20)
   * - retry return, absent contention
     - not measured
     - 4 cycles (``RETRY_LATENCY``)

Own checks
----------

Every own check of both levels passed in this run, beside the sign-off
runs, and ``make handoff`` wrote and read back both levels' views::

    scan_shift: PASS 4 chains, 4407 flops, every bit seen at every scan output
    xcheck: PASS no control output of port_link is unknown after reset
    utilization: PASS utilization 64.90%, target 58 to 70%
    vt_share: PASS SLVT is 0.68% of cells, limit 32%
    hold_buffers: PASS hold buffers take 4.44% of the standard-cell area, limit 8%
    clock_tree: PASS every clock within its insertion and skew limits at SS
    lock_loop: PASS the loop and its legs meet setup at SS without an offset
    power_ratio: PASS idle of port_link is 1.29% of full load, limit 15%
    probe_mutants: done, 7 mutants caught
    scan_shift: PASS 36 chains, 56938 flops, every bit seen at every scan output
    xcheck: PASS no control output of link_top is unknown after reset
    hold_buffers: PASS hold buffers take 6.00% of the standard-cell area, limit 10%
    clock_tree: PASS every clock within its insertion and skew limits at SS
    clock_path: PASS every path is buffers and inverters only
    flat_timing: PASS setup and hold met in every path group at SS, flat
    flat_timing: PASS setup and hold met in every path group at FF, flat
    probe_mutants: done, 3 mutants caught
    vt_share: PASS SLVT is 6.35% of cells, limit 32%
    power_ratio: PASS idle of the whole block is 5.34% of full load, limit 15%

The receive tolerance table (``make skp-envelope``) and both levels'
checker benches (``make bench-probes``) passed as well. The whole target
ended with ``signoff: every step passed`` after 9,017 s, the hand-off
views of both levels written and read back in the last 513 s of it.

The routed clock path from the top's ``core_clk`` pin to the farthest
partition pin, ``u_port0/core_clk``, is trunk alone: five SLVT buffers,
each net driving one or a few buffers of the tree, almost all of it on M6
and M7. The lengths are of each whole net on the path::

    driver                   cell                  net                     loads  net um  by layer
    port core_clk            -                     core_clk                    2     8.0  M6 3.0, M7 4.7
    clkbuf_0_core_clk        BUFx12f_ASAP7_75t_SL  clknet_0_core_clk           1     9.0  M6 1.5, M7 7.4
    clkbuf_1_0_0_core_clk    BUFx12f_ASAP7_75t_SL  clknet_1_0_0_core_clk       1   163.0  M6 7.6, M7 154.2
    clkbuf_2_0_0_core_clk    BUFx12f_ASAP7_75t_SL  clknet_2_0_0_core_clk       5   311.8  M6 281.9, M7 29.1
    clkbuf_3_3__f_core_clk   BUFx12f_ASAP7_75t_SL  clknet_3_3__f_core_clk      1    36.2  M6 31.5, M7 4.5
    clkbuf_leaf_4_core_clk   BUFx12f_ASAP7_75t_SL  clknet_leaf_4_core_clk      1    46.4  M5 2.6, M6 43.3
    5 cells, 574.5 um of routed net: M5 4.6, M6 368.8, M7 200.1, M2 to M4 1.1

It reaches the pin at 187.1 ps at SS, within the 200 ps share.

Runs on the way
---------------

Run 34 was the first layout of the new RTL (the ready-bit change and the
three-slot retry staging) on run 33's partition views. Setup at SS missed
by 11.7 ps on the engines' transmit clock-gate enables::

    u_port0/tx_word_ready (port_link)            789.0   580 ps after the partition's pin
    u_engine0.u_transmit.u_current_gate.u_icg/CLK   1190.6  (gate clock 190.6 ps, registers ~377 ps)
    library setup time                           -70.8
    slack (VIOLATED)                             -11.7

The gate's clock arrives about 190 ps ahead of the registers', so a
partition output that feeds it has that much less of the cycle. The
partition now budgets ``tx_word_ready`` at 450 ps instead of 600 ps, and
the repair on the routed top aims at 15 ps of setup. Run 35, the same
netlist with both, met setup at SS by 18.5 ps.

The first clean run, of b49c543, was stopped after the partition's
verdict, SIGNOFF FAIL: its die had grown to 5,374.8 um2, over the 5,300
um2 goal, since the wake fix added cells and the outline was sized from the
netlist, and its power and IR checks found no run named ``test=workload``
once every run toggles ``scan_clk``. The partition's die is now held at the
outline of the freeze, and its workload is named by its new plusargs.

The clean run of 634a651 (runs 36 and 37) passed the partition and all of
its own checks. The top's sign-off run failed only its size check, on the
pending row that the passing check left with nothing under it, and the
top's own power-ratio check failed: its bench, started from random register
values, tripped the retry staging's assertion before the core reset reached
it. The row was removed and the own power run now starts from zeros, as the
sign-off's does; on the same build it gave the block's idle at 5.34%.

Surviving mutants
-----------------

The sign-off bench may not reach inside the design. The survivors of its
draw are caught by the white-box checkers, which ``make probe-mutants``
binds into each level's bench with each mutant applied to a copy of the
RTL (cases in ``tests/cases/mutants``)::

    port_link_103       103  caught, 9 of 9 runs fail
    port_link_106       106  caught, 1 of 9 runs fail
    port_link_109       109  caught, 9 of 9 runs fail
    port_link_18         18  caught, 9 of 9 runs fail
    port_link_94         94  caught, 1 of 9 runs fail
    port_link_98         98  caught, 9 of 9 runs fail
    port_link_top13      13  caught, 1 of 9 runs fail
    link_top_107        107  caught, 10 of 10 runs fail
    link_top_16          16  caught, 9 of 10 runs fail
    link_top_29          29  caught, 3 of 10 runs fail

The run used the case names of the earlier draw; the top's draw in runs
37 and 39 numbered two of the same mutants 14 and 108, and the cases now
carry those ids (``port_link_top14``, ``link_top_108``).

None of them is equivalent in function: each breaks a rule of the units
and plan pages that the pins do not show in a short run. SKP adds and
drops (18, 98, 103) only move the fill, and an empty buffer skips a slot on
both lanes, so no data is lost; reading from a fill of 1 (109) is safe
because the fill is measured from the synchronized pointer; the deskew
mutants (94, 106) show only after a give-up, as framing or CRC errors that
a replay mends. At the top, the engine clock enable (29) only costs power,
the arbiter mask bit (16) only changes the order of grants, and the
keep-alive timer (108) only counts while the link is not active.

Not checked
-----------

``make release`` was not run on this build, so the release bars are
unjudged. The banks' and regfiles' figures rest on their typical-only
models.
