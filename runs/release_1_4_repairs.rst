Release 1.4: functional repairs and their tests
===============================================

Simulation of release 1.3 at the pins of both levels, checked against the
specification, found six faults. All six lie in the partition's RTL.
Release 1.4 mends each at its cause, adds a directed run to the
partition's bench for each, and lays out both levels again
(``runs/release_1_4.rst``). The top's RTL is unchanged. The runs stand in
``tests/cases/port_link_tb.project.runs``, beyond the sign-off bench's
twelve, and ``make bench-probes`` and ``make probe-mutants`` run them with
the white-box checkers bound, in CI and in ``make signoff``.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - 1, received packets damaged inside the lane tolerance, and a port
       that stops receiving
     - the SKP control let the lowest fill of the two lanes sit at up to
       3 before a drop; after an overwrite the reads restarted with the
       fill still near the depth; a lane out of range beside an empty one
       got no command
     - a drop is decided as soon as the trough leaves empty; a fill out of
       range or an overwritten entry restarts both buffers at once, each
       at one word below the write pointer it sees, and the deskew pairs
       the lanes again at the next SKPEND (``skp_control``,
       ``elastic_buffer``)
   * - 2, a class 0 ``LCRD`` that crosses the port's ``LRTY`` gives four
       credits too many
     - any class 0 ``LCRD`` cleared ``repeat_expected``, also one that the
       partner sent before it saw the ``LRTY``
     - an equal class 0 index is a repeat, with no gain, for 8,191 active
       core cycles after each ``LRTY`` sent; no received ``LCRD`` closes
       that window (``link_tracker``)
   * - 3, ``LUP`` restarts the U0 inactivity timer
     - ``link_idle``, which feeds ``link_quiet``, was low while an ``LUP``
       was loaded, sent or received
     - the quiet link leaves ``LUP`` out (``traffic_idle`` from the
       tracker and both framers); the clock stop still waits for an
       ``LUP`` in flight, and an own ``LGO_U`` waits until it has gone
       (``link_tracker``, ``tx_framer``, ``rx_framer``, ``link_power``)
   * - 4, the inactivity timer misses activity just before it expires
     - ``link_power`` started an own entry whenever ``link_idle`` was high,
       although the reference controller had not yet seen the last
       not-quiet interval
     - an own entry starts only while ``link_quiet`` is high with no
       interval waiting for the handshake; otherwise it is reported as not
       made and the timer starts again (``link_power``)
   * - 5, held answers overflow the answer queue
     - the queue was written with no full check while the port's own
       ``LGO_U`` waited and the partner's pending timer replayed
     - a header that finds four answers queued is dropped unanswered, as
       if lost on the wire (``link_tracker``)
   * - 6, a partner's new ``LGO_U`` sent as the port's ``LXU`` arrives
       gets no answer
     - an answer counted as not yet gone for 63 core cycles, longer than
       the round trip
     - 48 core cycles, the longest transit from the framer to the transmit
       pins (``link_power``)

Tests
-----

Each run below was run on release 1.3's RTL (commit 53924a1) with release
1.4's bench, and on release 1.4's RTL. All runs pass on release 1.4.

.. list-table::
   :header-rows: 1

   * - fault
     - run (with ``+scan_clk``)
     - on release 1.3's RTL
   * - 1
     - ``+test=skp +ppm=300 +skew=2 +phase_ps=1700 +cluster=8
       +lane0_run_phase=172 +lane1_run_phase=95 +clean +seed=31``
     - passes; the report's input is not reproduced in the partition's
       bench
   * - 1
     - ``+test=recovery +ppm=300 +skew=2 +phase_ps=1700 +cluster=8
       +lane0_run_phase=172 +lane1_run_phase=95 +seed=45``
     - passes; release 1.3 also recovers from one run of 24 cycles
   * - 2
     - ``+test=credit_replay +seed=32`` and ``+seed=33``
     - ``header 00000014 sent without a class 0 credit`` (6.2 us)
   * - 2
     - ``+test=credit_replay +case=cross +seed=34``, ``+case=double
       +seed=35``
     - ``header 0000000f sent without a class 0 credit``
   * - 3
     - ``+test=lup_idle +lup=both +seed=36``
     - no ``LGO_U`` for U1 in 30.0 us of quiet link with a U1 limit of
       10.0 us
   * - 3
     - ``+test=lup_idle +limit=400 +lup=port +seed=37``
     - no ``LGO_U`` for U1 in 43.3 us of quiet link with a U1 limit of
       16.7 us
   * - 4
     - ``+test=late_activity`` with seeds 38, 39 and 40
     - ``LGO_U`` for U1 54.4 ns (64.0 ns) after the last activity at the
       pins, with a U1 limit of 500.0 ns
   * - 5
     - ``+test=held_answers`` with seeds 41 and 42
     - the first answer after the unanswered ``LGO_U`` is ``LGOOD 1``
       where ``LGOOD 0`` is due
   * - 6
     - ``+test=lgo_after_lxu +skew=0 +phase_ps=0 +seed=43``
     - 6 ``LXU`` for 8 ``LGO_U``, each sent as the previous answer arrived

``+test=lup_idle +limit=120 +lup=port +seed=44`` is a control run with
no ``LUP`` before the limit, and passes on both releases.

Fault 1 has no run that fails on release 1.3. The partition's bench at
the report's lane phases, every phase of lane 1's runs at steps of 6
cycles, both readings of the report's phases, lane clock phases of 300 to
2,500 ps and seeds 1 to 6 passes on release 1.3, and so did the top's
bench with every port's lanes given their own runs of 8 (seeds 1 to 6 and
14). At depth 8, ``make skp-envelope SKP_DEPTH=8 SKP_RUNS=1,2
SKP_SKEWS=0,1,2 SKP_RUN_PHASES=-1 SKP_PHASE_STEPS=66 SKP_LANE0_STEPS=4``
failed at the same points on both releases (runs of 1 with 2 words of
skew in 8 of 268 phase pairs at +300 ppm, runs of 2 with 1 word in 4).
The repair rests on the cause as reasoned from the RTL. Its recovery is
shown by the ``recovery`` run, and the tolerance that the design plan
states is measured on release 1.4 (Design plan, Elastic depth).
