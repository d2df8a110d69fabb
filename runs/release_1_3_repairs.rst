Release 1.3: functional repairs and their tests
===============================================

Simulation of release 1.2 at the pins of both levels, checked against the
specification, found ten faults. Release 1.3 mends each at its cause in
the RTL, adds a test that fails on release 1.2's RTL (commit 9905f0e,
which holds release 1.1's RTL and bench) and passes on release 1.3's, and
lays out both levels again (``runs/release_1_3.rst``).

The sign-off bench takes twelve runs a level, so the directed runs that
do not fit stand in ``tests/cases/LEVEL_tb.project.runs``. The project's
own checks run them with the white-box checkers bound (``make
bench-probes``, ``make probe-mutants``), in CI and in ``make signoff``.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - 1, work handed to a port as it enters U1 waits until the partner
       wakes the link
     - the reference controller left U1 to U3 only for ``wake_request``, a
       resume or LFPS, and the engine raises ``wake_request`` only at a
       clock stop
     - a word offered on ``tx_word_*``, a header taken and not sent, or
       an owed ``LCRD`` is a wake source in U1, U2 and U3
       (``port_clocking``, ``ref_controller``)
   * - 2, a clean received payload loses a word under full load
     - the engine made one pool request at a time, and an urgent transmit
       read replaced a pending receive line write, which lost its place in
       the round robin
     - the engine asks for its write and its read at the same time, each
       at its own pair, until each is granted (``port_engine``,
       ``payload_pool``)
   * - 3, the receive path damages packets inside the lane tolerance
     - the SKP control aimed at the peak fill, which the runs and the skew
       set, and the elastic buffer had no check of overwritten entries; a
       lane in a run as reading first started read alone
     - the SKP control holds the lowest fill of a window near empty, each
       entry carries its write lap and an overwritten one stops the reads,
       commands lapse at the next SKPEND, and reads start at one word
       (``skp_control``, ``elastic_buffer``)
   * - 4, one lost ``LAU`` leaves the two ends in different states
     - no step told the port whether its ``LGO_U`` took effect, and U0
       ignored LFPS
     - an ``LGO_U`` with no answer in 4,096 cycles starts the port's own
       exit, and a new LFPS burst in U0 starts an exit answering it
       (``link_power``, ``ref_controller``)
   * - 5, a resume during a repeated ``LGO_U`` for U3 is lost
     - the resume cleared the suspend but not the entry request already
       raised
     - a resume taken while an entry is in flight is kept until the entry
       is decided, and starts the exit if it was accepted
       (``ref_controller``)
   * - 6, the U0 inactivity timer misses short activity
     - ``link_quiet`` crossed through one ``sync_bit``, so an interval
       shorter than a reference cycle could pass unseen
     - a four-phase handshake holds activity until the reference side
       acknowledges it (``link_power``, ``ref_controller``)
   * - 7, three lost ``LCRD`` of one class are not made up
     - a 2-bit index difference of 0 was always taken as a repeat
     - a class 0 ``LCRD`` with the last index seen gives four credits
       unless the port's ``LRTY`` asked for a repeat (``link_tracker``)
   * - 8, two back-to-back partner ``LGO_U`` both get an answer
     - a request counted as answered only until the framer took the answer
     - an answer counts as unsent for 63 core cycles after the framer takes
       it (``link_power``)
   * - 9, a short core reset is missed by the APB side
     - the APB side saw the core reset only through ``core_ready``, sampled
       by a two-flop synchronizer, and the core side took the request again
       after the reset
     - a reset synchronizer of ``core_rst_n`` on ``apb_clk`` catches a pulse
       of any width, and the core side leaves reset waiting for the request
       to fall (``top_clocking``, ``apb_registers``)
   * - 10, control outputs go unknown in a four-state simulation
     - ``header_waiting_class`` had no reset and copied unknown data; the
       retry entry and word numbers loaded unknown values at every step
     - the class resets and loads only with a valid word, and the entry and
       word numbers reset and load only with a header word (``tx_framer``)

Tests and what they showed on release 1.2
-----------------------------------------

Each test was run on release 1.2's RTL and on release 1.3's. The first
column names the run (``+test=NAME``) or the checker.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on release 1.2's RTL
   * - 1
     - partition ``u1_work`` (seed 21) and ``u1_work +credit`` (22), top
       ``u1_work`` (12, in the sign-off bench)
     - "header offered 0 cycles after the device took LGO_U: not sent
       within 4000 cycles, link state 2" in 6 of 7 delays; no ``LCRD``
       in 4 of 4; at the top 6 of 16 transmit delays and all 8 credit
       delays went out only after the partner woke the link
   * - 2
     - the top checker ``pool_wait_check`` on every top run and
       ``pool_load`` (11)
     - "engine 5 withdrew its receive line write at pair mask 1000 before
       the grant (now read at 0010)" in 8 of the 10 sign-off runs and in
       ``pool_load``; the word loss itself (one payload in 28,000 to
       50,000) is too rare for a short run
   * - 3
     - partition ``skp +ppm=-300 +skew=2 +cluster=8 +lane1_run_phase=238``
       (21), and ``make skp-envelope``
     - lane 1 sat in a run as reading started, lane 0 read about ten words
       alone, the deskew gave up twice and no packet reached the host; the
       overwrite that the fault report traced was not reproduced in the
       partition bench (true fill 13 to 15 at run 8, skew 2)
   * - 4
     - partition ``lost_lau +wake=device`` (23) and ``+wake=port`` (24)
     - "no LFPS answer to the device's wake", "0 of 2 headers reached the
       device in 30 us"
   * - 5
     - partition ``resume_u3`` (25)
     - "link state 4 3 us later" at all 21 delays
   * - 6
     - partition ``inactivity`` (26) and ``inactivity +credit`` (27)
     - ``LGO_U`` 343 to 413 ns after the device's ``LCRD`` against a limit
       of 500 ns in 10 of 10 rounds; 301 to 342 ns after the port's own in
       4 of 10
   * - 7
     - partition ``lost_credits`` (28)
     - "0 of 6 class 0 headers sent in 4 us"
   * - 8
     - partition ``double_lgo`` (29)
     - "2 LXU and 0 LAU, expected one LXU"
   * - 9
     - top ``core_pulse`` (13, in the sign-off bench)
     - 10 of 16 accesses waiting at a short core reset completed without
       ``apb_pslverr``; ``U1_LIMIT`` kept 100, 104, 106, 112 and 114
   * - 10
     - partition ``unknowns`` (30) in the four-state simulator, with the
       checker ``known_select_check``; ``make xcheck-traffic``
     - "tracker: header_waiting_class x and credit_gained 0 after reset,
       unknown" at 233.5 ns, and "retry_write_entry is unknown after
       reset" at 896 ns

Misses and weaknesses
---------------------

- The whole-block symptom of fault 10 (``fab_tx_port_ready`` and
  ``fab_rx_*`` unknown from 6.4 us) was not reproduced: ``make xcheck
  LEVEL=link_top`` with traffic saw no unknown control output on release
  1.2's RTL or netlists. The partition's checker shows the cause.
- The checker of fault 2 was written against release 1.2's pool
  interface, one request an engine. It was adapted to release 1.3's, a
  write and a read an engine at their pairs, and so no longer builds
  against release 1.2.
- With the top's repairs alone over release 1.2's partition, the top run
  ``crc`` (seed 4) hung after a bad block header on port 7; with the
  partition's repairs it passes. The hang was not traced.
- A transmit read whose own engine's receive write takes the same pair
  first waits up to 15 urgent grants (Interface, Contention outcomes).
  The design plan derives that the transmit FIFO covers it; no run
  measured the worst case.
- Fault 8's window is a fixed 63 core cycles, since the framer reports no
  answer leaving the port; the partner saw the answer 28 to 38 ns after
  the framer took it.
- The elastic buffer's overwrite check never fires inside the tolerance,
  so no run exercises it there; past the tolerance (run 8, skew 5) it
  stopped the reads with the fill still in range.
- After traffic is lost early in a run (seen only on release 1.2's RTL,
  at link start), the partition bench's link decoded no further header.
  The cause, in the receive framer or the bench partner's replay, was not
  traced.
