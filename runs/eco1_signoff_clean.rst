Release 1.1 from a clean checkout
=================================

A fresh clone of c4a2905, with an empty build folder and the locked limits
beside it, ran ``make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`` under an
empty environment. It rebuilt release 1.0's databases, applied ECO 1,
judged both ECO configurations and ran the own checks of both levels on
the ECO's layouts in the ECO's copy of the project. ``make signoff-1.0``
judged release 1.0's own configurations on the same build, and ``make
release`` applied the release bars to the ECO's configurations. The
commits after c4a2905 add documents, run records, the ECO picture and its
script and make target; of the files that a sign-off run reads, only
``runs/signoff.csv`` changed, which gained run 47's figures for the top's
release run (52, from a checkout of beac94a).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
   * - 46
     - ``port_link_eco1`` in ``make signoff``
     - SIGNOFF PASS, 29 passed; not applicable: macros, antenna, rebuilt,
       levels, record (written with ``--record``)
   * - 47
     - ``link_top_eco1`` in ``make signoff``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record (written with ``--record``)
   * - 48
     - ``port_link`` (release 1.0) in ``make signoff-1.0``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
   * - 49
     - ``link_top`` (release 1.0) in ``make signoff-1.0``, twice
     - killed by the kernel's out-of-memory killer, 33 and 20 minutes in
       (no verdict); a third attempt, with swap, stopped by hand (below)
   * - 50
     - ``link_top`` (release 1.0), the same command at ``-j 6``, with swap
     - SIGNOFF PASS, 30 passed (its record held to run 39's figures);
       not applicable: frozen, antenna, rebuilt, faults; 6,231 s
   * - 51
     - ``port_link_eco1`` in ``make release``
     - SIGNOFF PASS, 30 passed; not applicable: macros, antenna, rebuilt,
       levels
   * - 52
     - ``link_top_eco1`` in ``make release``
     - SIGNOFF PASS, 31 passed (lock, frozen, goals and the record held
       to run 47's figures among them); not applicable: antenna, rebuilt,
       faults; 6,274 s

Excerpts of the top's release run (run 52)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 990 s
    PASS  slack        45 of 45 items passed, 1046 s
    PASS  rtl          7 of 7 items passed, 1955 s
            note: not a full proof: 8 of 70368 compare points rest on 20000 random cycles (u_registers.core_reply[24], ...)
    PASS  clocks       13 of 13 items passed, 4040 s
    PASS  drc          3 of 3 items passed, 6261 s
            note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS link_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The layout repeats at a fixed thread count. Release 1.0's partition,
rebuilt from the clean checkout, gives every recorded figure of run 38 to
the record's rounding (run 48), and the top every figure of run 39 but its
power, which counts the ECO's partition views (run 47).

The ECO's top configuration lists no fault of its own: release 1.0's
give-up is planted in the partition's configuration (``eco1_give_up``),
where the bench that must catch it runs.

Memory
------

The sign-off command's own process for the top peaks at about 18 GB in
the first half hour of a run, with 2 to 7 GB a tool beside it, and the
machine has 47 GB and, as delivered, no swap. The release 1.0 top run was
started beside the ECO's top run, with the kernel told to kill it first
(``oom_score_adj`` 1000), and it was killed both times when the two runs'
peaks met (17.8 GB of resident memory at the kill). The ECO's top run was
never touched. With a 32 GB swap file, which is the machine's set-up and
not the project's, the later attempts ran beside the ECO's top run and
its release run without a kill. Run the top's sign-offs one at a time on
a machine of this size without swap.

For this reason ``make signoff`` does not judge release 1.0 again. That
would add a second top run of about two hours, which does not fit beside
the ECO's top run in this machine's memory, so ``make signoff-1.0`` is a
target of its own.

Wall time
---------

``make signoff`` ended "every step passed" after 10,330 s (2.9 hours):

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - release 1.0's partition to GDS, its views, the top to GDS
     - 79, 20, 356
   * - ECO 1: patch, layout, views, the top's GDS merged again
     - 133
   * - ``port_link_eco1`` sign-off, then the own checks of both levels
     - 1,043, then 4,133 for the 21 own checks
   * - ``link_top_eco1`` sign-off, beside them
     - 9,088
   * - hand-off views written and read back
     - 654

The top's sign-off is the long pole: its one-thread timing audit took
4,551 s and its DRC, 292 windows at up to four at a time once the other
checks were done, ended at about 9,000 s. A release 1.0 top run, the CI
run of 4385644 and the partition's release run shared the machine with
it for parts of that time.

The release 1.0 top run of ``make signoff-1.0`` (run 49) ran at
``SIGNOFF_JOBS=2``, so its DRC would have had two windows at a time, about
three hours; a third attempt at that setting was stopped by hand after
two hours, with every check up to coverage passed and the DRC at 12 of 292
windows, and the same command ran again at ``-j 6`` beside the ECO's top
release run (run 50).

The machine has 15 cores, and at four jobs the top's DRC waited for them
until the one-thread timing audit ended. ``make signoff`` now gives the
top's run six jobs (``SIGNOFF_TOP_JOBS``), at which runs 50 and 52 took
6,231 and 6,274 s side by side. From those runs, ``make signoff`` would
take about 7,600 s here and about 4.2 hours on a machine at half the
speed. No ``make signoff`` has measured that yet.

Own checks on the ECO's layouts
-------------------------------

Every own check of both levels passed in the clean run::

    scan_shift: PASS 4 chains, 4407 flops, every bit seen at every scan output
    xcheck: PASS no control output of port_link is unknown after reset
    utilization: PASS utilization 64.82%, target 58 to 70%
    vt_share: PASS SLVT is 0.68% of cells, limit 32%
    hold_buffers: PASS hold buffers take 4.31% of the standard-cell area, limit 8%
    clock_tree: PASS every clock within its insertion and skew limits at SS
    lock_loop: PASS the loop and its legs meet setup at SS without an offset
    power_ratio: PASS idle of port_link is 1.28% of full load, limit 15%
    skp_envelope: the table equals release 1.0's, every expected pair passing
    bench_probes: 12 passed, 0 failed, 0 without a verdict, of 12 runs
    probe_mutants: done, 7 mutants caught
    scan_shift: PASS 36 chains, 56938 flops, every bit seen at every scan output
    xcheck: PASS no control output of link_top is unknown after reset
    hold_buffers: PASS hold buffers take 6.00% of the standard-cell area, limit 10%
    clock_tree: PASS every clock within its insertion and skew limits at SS
    clock_path: PASS every path is buffers and inverters only
    flat_timing: PASS setup and hold met in every path group at SS, flat
    flat_timing: PASS setup and hold met in every path group at FF, flat
    bench_probes: 10 passed, 0 failed, 0 without a verdict, of 10 runs
    probe_mutants: done, 3 mutants caught
    vt_share: PASS SLVT is 6.36% of cells, limit 32%
    power_ratio: PASS idle of the whole block is 5.34% of full load, limit 15%

Figures of the top's own checks with the ECO's partition, against release
1.0 (run 39):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - core insertion inside the partitions in the top
     - 189.8 to 192.3 ps
     - 189.8 to 192.3 ps (skew 7.6 to 7.7 ps)
   * - flat setup at SS, hold at FF (core clock)
     - +37.6 / +7.9 ps
     - +37.6 / +7.9 ps
   * - flat, across the partitions' pins, at FF
     - not kept
     - setup +425.6 ps, hold +31.4 ps
   * - SLVT share of the whole block
     - 6.35%
     - 6.36%
   * - block idle against full load at SS
     - 5.34% (11.16 of 208.93 mW)
     - 5.34% (11.16 of 209.06 mW)

The flat timing read each partition copy's netlist and parasitics from the
ECO's layout (``build/port_link`` in the ECO's copy is the patched
partition).

Surviving mutants
-----------------

The sign-off bench may not look inside the design, so six mutants of the
partition (SKP decisions, deskew and the elastic restart level) and four
of the top (an elastic buffer's out-of-range hold, a fabric arbiter mask
bit, an engine clock enable and the keep-alive timer) survive its draw.
The white-box checkers catch each (``make probe-mutants``, cases in
``tests/cases/mutants``). The top's elastic-buffer mutant is caught in the
partition's bench, since no top run drains a receive lane, which is why
the partition's ``probe_mutants`` line above counts 7 and the top's 3.

Branches not covered
--------------------

An APB access that starts while an abandoned access's acknowledge is still
high is not covered (``apb_registers.v``, two branches). At the 1 GHz
core clock the acknowledge falls before the next access can start, so only
a core clock below about 100 MHz reaches it, and no run uses one. The
other branches left are listed in each level's coverage report:

- at the top, three receive-engine corner cases, the third retry staging
  slot, a saturated latency count, and partition branches that only the
  partition's bench reaches (LBAD during a replay, the deskew give-up,
  foreign control blocks),
- in the partition, five branches of the power and reference controllers
  and the framers.
