Design review
=============

The plan was checked against the requirements before design work
started. Each finding below gives the case that fails, its fix and the
test that covers it, and the plan was corrected for every one (R1 to R11).
A second check, after the interfaces were written, found the cases S1 to
S5, and the specification now settles them. Later findings came from the
first routed top and its sign-off runs (L1 to L5) and from a check of
their fixes (V1 to V3, listed with their outcome), and two more followed
release 1.0 (E1 and E2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The port's clock gate blocks the partition's synchronous resets. A
       port in U2 during a core reset keeps its sequence numbers and credit
       counts while the top clears its side, and at power-up with the clock
       request low no gated register is reset at all.
     - high
     - The gate enable is the OR of the synchronized request and the
       partition's core reset; its synchronizer resets to 1; the
       controller's reset state requests the clock.
     - Bench: core reset alone while one port is in U2, then traffic on it.
       Four-state run after reset.
   * - R2
     - The clock stops when only the partition is idle. Credits freed by
       the top or transmit data for a port in U2 are lost or never wake the
       port, and a reference reset alone freezes a request held at the
       partition's pins.
     - high
     - The clock stops only through a core-domain handshake with the
       partition and its engine idle; the engine's wake request (transmit
       data, freed credits) starts an exit; the controller's reset state
       keeps the clock requested.
     - Bench: credits freed and transmit data for a port in U2;
       ``ref_rst_n`` alone in mid-traffic.
   * - R3
     - One ``fab_tx_ready`` serves eight ports. A port held in link reset
       fills its 2 KB transmit area after 64 beats and then blocks the
       other seven, or the top takes data for a port in reset.
     - medium
     - Per-port ready bits ``fab_tx_port_ready[7:0]``; the SoC sends for a
       port only while its bit is high.
     - Bench: one port in link reset while the others send at line rate.
   * - R4
     - Gray pointers fail at depths that are not powers of two: at depth 12
       the wrap from 11 to 0 changes three bits, and odd depths have no
       single-step cycle.
     - medium
     - Even depths only (8 to 16); the crossing pointer steps through a
       cyclic Gray sequence of length 2 x depth.
     - RTL assertion that every pointer step changes one bit, active in
       every bench run.
   * - R5
     - Each lane decides SKP add or drop alone. With fills one word apart
       at an ordered set, one lane drops and the other does not, bonding
       joins words 4 bytes apart and every later packet fails its CRC.
     - medium
     - One decision per port from both fills, applied to both lanes in the
       same ordered set.
     - Bench: SKP run at +300 and -300 ppm with lane skew and fills one
       word apart.
   * - R6
     - The pool cannot be placed as drawn: four 16.72 x 84 um banks side by
       side leave only the innermost near the spine, and a column of four
       is 336 um tall in a band of about 128 um.
     - medium
     - One row of four mirrored bank pairs, each pair's arbiter in the
       channel between its pin edges, outer wires over the banks on M5 to
       M7.
     - First top placement; CI floorplan check of macro orientation and
       pin edges.
   * - R7
     - Idle power does not fit with 32% SLVT: at SS and 100 C the SLVT
       cells alone leak about 4 mW against a budget of 5.2 mW (15% of 35
       mW).
     - high
     - Threshold-voltage mix from the idle budget: RVT flops off critical
       paths, SLVT below 15%, recovery by slack after repair.
     - Idle-power script at SS on the first placed netlist and at every
       sign-off run.
   * - R8
     - The early-clocked arbiter's hold cost also falls on the 1,024 write
       data pins, since the grant selects the data; padding each costs
       more than the top's hold-buffer budget.
     - medium
     - The write data is counted in the offset's hold cost; the 64 one-hot
       select nets are padded ahead of their fan-out and the setup path is
       timed with the pads.
     - Offset table with hold costs from the routed top; hold-buffer area
       script.
   * - R9
     - Late capture offsets overrun the 600 ps core insertion: the normal
       path is 450 to 500 ps, so registers clocked 150 ps late reach 600 to
       650 ps.
     - medium
     - Budget split 150 ps to each partition pin, 300 ps inside, 150 ps for
       late offsets; partitions take ``core_clk`` ahead of the top's mux.
     - Insertion script on flat timing at SS, late registers checked
       against 600 ps.
   * - R10
     - A 256-bit beat takes two 128-bit accesses of an engine that makes
       one a cycle, so the fabric carries at most 128 Gb/s against 155
       needed, and receive areas overflow within a few microseconds.
     - high
     - The banks work as four 256-bit pairs, one access a beat; an engine
       needs 0.30 accesses a cycle.
     - Bench: sustained workload on all ports, ``line_rate_pct`` of 99.5 at
       least.
   * - R11
     - Every stream starts in bank 0 after reset and all run at one rate, so
       they stay in phase and the arbiters serve one bank at a time; a cycle
       model gave 0.16 to 0.36 accesses per engine-cycle against 0.61
       needed.
     - high
     - The pair of a line is its address bits 1:0 plus the port number,
       modulo 4.
     - Bench: contention run with every port's streams aligned at the
       start; ``line_rate_pct``.
   * - S1
     - Receive credits covered headers only, so three 1,024-byte packets
       could overflow a port's 2 KB receive space while ``fab_rx_ready`` is
       low.
     - high
     - Two credit classes; a class 1 credit is advertised and returned only
       with a header entry and 1,024 bytes reserved.
     - Bench: long fabric stall while the partner sends data packets
       (``class1_stall``).
   * - S2
     - A transfer from the top could be lost while the port clock stops.
     - high
     - Clock-stop handshake: the engine stays quiet after reporting quiet
       until clock-on returns, and the gate enable includes engine quiet.
     - Bench: a credit freed and transmit data arriving at the moment the
       clock stops.
   * - S3
     - Software could not wake a port in U3, because an APB command was
       not a wake source.
     - medium
     - A pending configuration write is a wake source, held until it is
       acknowledged with the clock running. It restarts the clock only,
       and the resume command starts the link exit.
     - Bench: resume and a timer-limit write to a port in U3.
   * - S4
     - A core reset while the PHY clocks are stopped left the two sides of
       each asynchronous FIFO disagreeing.
     - high
     - Both sides are reset by the port link reset; the core side stays
       empty and not ready until every PHY-side domain acknowledges a reset
       taken on a running clock.
     - Bench: core reset while the port is in U2.
   * - S5
     - ``fab_tx_ready`` and ``fab_tx_port_ready`` gave no single acceptance
       rule.
     - medium
     - A beat is accepted when ``fab_tx_valid`` and ``fab_tx_ready`` are
       high; a port-ready bit is a promise of reserved space; beats for a
       port in link reset are discarded and counted.
     - Bench: one port enters link reset while the SoC sends to it and to
       the others at line rate.

Findings after the first routed top
-----------------------------------

The first routed top and its sign-off runs raised five more findings, L1 to
L5, and a check of their fixes raised V1 to V3. The specification was
corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The top's planned size of 15,000 instances left out the staging
       that one write port per header store and one access a cycle per
       bank pair need. Synthesis of the frozen RTL gave 55,745 cells,
       22,526 of them registers, so the size check failed on the estimate.
     - medium
     - The planned size is 56,000 synthesized cells. The plan's size
       table gives each unit's cells and registers and the worst-case
       wait that sets each buffer's depth. The retry staging held four
       entries where the worst case needs three, and was reduced to three.
     - Sign-off ``size``; the table in the plan, section "Size of the
       top".
   * - L2
     - The insertion split gave 150 ps from the top's pin to each
       partition pin, which the routed trunk of SLVT buffers on M6 and M7
       missed at 182 to 196 ps, while the partition used about 200 ps of
       its 300 ps.
     - low
     - The split is 200 ps to the partition pin, 250 ps inside the
       partition and 150 ps for late offsets, 600 ps in total as before.
     - ``make clock-tree`` on both routed levels; ``make clock-path``
       lists the routed path from the top's pin to each partition pin.
   * - L3
     - ``fab_tx_port_ready`` stayed high while its port was in link reset,
       so a SoC that followed the bit lost every beat it sent during a
       link reset.
     - medium
     - The bit is low in every port reset, registered once at the pins,
       and falls one cycle ahead of a link reset written over APB. Every
       beat that reaches a port in reset is discarded and counted, and
       its reserved space is returned once. See `Interface`, section
       "Ready bits in a port reset".
     - Top bench run ``other_resets``: one port reset by the line and by
       APB while the SoC sends to all ports by their bits.
   * - L4
     - The top's hold buffers took 9.78% of its cell area against 10%,
       most of them on scan hops between registers on different clock
       branches, so a later ECO of a few hundred buffers would break the
       limit.
     - low
     - The top's chains are ordered by clock branch after the clock tree,
       with a lockup latch where a hop crosses branches.
     - ``make hold-buffers LEVEL=link_top``, which counts the buffers by
       class.
   * - L5
     - The offset table listed only the top and was silent on the framer
       lock loop, which the plan names as a scheduled-offset path.
     - low
     - The table has a partition section with each lock-loop register
       group, its offset and its slack at SS.
     - ``make lock-loop``; `Scheduled clock offsets`, section "Offsets
       of the partition".

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - id
     - finding
     - outcome
   * - V1
     - L3 as first written promised that no beat sent against a high bit
       after the reset begins is discarded. The bit is registered at the
       pins, so beats accepted between the reset's first edge and the bit
       falling reach a port in reset, and a flush at reset entry plus a
       later discard could return a beat's space twice.
     - Accepted. L3 discards and counts every beat that reaches a port in
       reset, and the bench counts the window instead of expecting none.
       A discarded beat is never written, so it reserves nothing, and the
       reset clears the port's line count once.
   * - V2
     - The trunk alone at 30 ps a 100 um explains only about 111 ps of
       the 182 to 196 ps, so a clock gate might sit in a partition's
       clock path and keep a port in U2 from waking.
     - Checked and not shown. The partitions take ``core_clk`` ahead of
       the top's mux and gates, and ``make clock-path`` shows buffers
       alone on the way to each pin. The plan's 30 ps a 100 um was
       optimistic.
   * - V3
     - L1's 56,000 was the synthesized count rather than a figure derived
       from the staging, and four retry entries a port equal the whole
       retry window.
     - Partly accepted. The size table derives each depth from its
       worst case, a header-only burst at one word a cycle included, and
       the retry staging went from four entries to three.

Findings after release 1.0
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A SKPEND lost on one lane of bonded lanes. The deskew held the other
       lane for ``ELASTIC_DEPTH``/2 cycles and gave up, which left the
       lanes eight words apart. A buffer overflowed at the next ordered
       set, payloads were lost and the link recovered only through a
       replay, up to the fourth ordered set after it at seven words of
       skew.
     - medium
     - Release 1.1 (ECO 1): when bonded lanes read a SKPEND on one lane
       and, in the same slot, a control word that closes the other lane's
       ordered set, the set ends there on both lanes, no lane is held and
       the alignment is kept. See `Units`, section "Deskew".
     - Partition run ``skpend`` at seven words of skew and ±300 ppm, lane
       0 then lane 1, and with a valid-low run inside the set; it fails on
       release 1.0 (``runs/eco1_lost_skpend_test.rst``). The ECO's fault
       ``eco1_give_up`` plants release 1.0's deskew and must fail it.
   * - E2
     - A SKPEND lost in the first ordered set after lock, before the lanes
       are bonded, at five to seven words of skew. Both buffers go out of
       range once and the lanes align only after four or five give-ups,
       about 1.3 us after the link starts, so packets that the device sends
       in that time are lost.
     - low
     - None in release 1.1. Telling a closing control word from another
       control block without bonding needs a register a lane, and the case
       needs a bit error in that one set. It stays a known weakness.
     - A probe outside the bench (``runs/eco1_lost_skpend_test.rst``); the
       crc run loses the first set's SKPEND at one word of skew, which
       aligns at the next set.
