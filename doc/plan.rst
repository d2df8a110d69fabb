Design plan
===========

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen
2x2 host controller, built in ASAP7 with a 1.0 GHz core clock. One hardened
partition, ``port_link``, serves one USB port and its two lanes and is
placed eight times along the south edge of the top, ``link_top``. The top
holds what the ports share: the header stores, the 32 KB payload pool, the
256-bit fabric link to the SoC and the APB registers.

This plan is the specification. The ports and their behaviour are in
`Interface`, the link formats in `Link protocol as implemented`, the retry
and credit rules in `Retry and credit tracker`, and the units in `Units and
their interfaces`. Clocking, floorplan and power have pages of their own
(`Clocking`, `Floorplan`, `Power`). The findings of the design review and
their fixes are in `Design review`.

Data flow
---------

Each lane's receiver locks on the 128b/132b blocks on its recovered clock,
descrambles them and writes the words into a flop elastic buffer. The
buffers are read on the port's transmit clock, where the two lanes are
deskewed and bonded into 64 bits a cycle, and an asynchronous FIFO carries
them into the core domain at up to one 32-bit word a core cycle. The
receive framer finds packets and link commands, checks CRC-5, CRC-16 and
CRC-32, and passes headers and payload words to the port's engine at the
top. The engine gathers them into header entries and 32-byte pool lines,
and the fabric link sends each packet to the SoC.

On transmit, the fabric link writes the SoC's beats, header beats
included, into the port's 2 KB transmit ring, and the engine reads them
back and offers their words to the partition. The transmit framer adds the
framing tokens, the CRCs, the sequence number and the link commands of the
tracker, and an asynchronous FIFO carries the stream to the transmit
clock, where it is striped over the two lanes, scrambled and sent with its
SKP ordered sets.

The retry and credit tracker keeps every sent header in one of the port's
four retry entries at the top until the partner acknowledges it. The
reference controller on the always-running 24 MHz clock times the U1, U2
and U3 entries and exits, and stops the port's core clock at its gate
while the port is idle.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - line rate of a port
     - 19.39 Gb/s each way
     - 2 lanes x 32 bits x 312.5 MHz x 32/33 (valid low one cycle in 33)
   * - core words a cycle
     - 0.606 (61 cycles in 100)
     - 19.39 Gb/s / 32 bits / 1.0 GHz; the port's limit is 1 word a cycle,
       so each direction has a margin of 39%
   * - pool accesses of a port
     - 0.30 a cycle
     - four streams x 0.606 words / 8 words a 256-bit line. The engine
       makes two (receive line writes, transmit line reads) and the fabric
       link the other two (transmit beat writes, delivery reads); a
       transmit header beat adds one line a packet
   * - requests at one bank pair
     - 0.61 a cycle
     - 8 ports x 0.303 / 4 pairs, with streams spread over the pairs by
       the per-port offset; 39% of the pair's cycles stay free
   * - fabric load
     - 155 of 256 Gb/s each way (61%)
     - 8 ports x 19.39 Gb/s against 256 bits at 1.0 GHz
   * - received-header writes
     - 0.97 a cycle
     - a header packet is 5 link words, so 0.606 / 5 = 0.121 headers a
       cycle a port, times 8 ports, against one write port
   * - retry return
     - 7 core cycles, 4 used
     - `Retry and credit tracker`, section "Retry latency"; 3 cycles spare
       for wire stages between the partitions and the store
   * - wake from U2
     - 2 reference cycles and 3 to 4 core cycles
     - against 12 reference cycles (0.5 us); see `Clocking`, section
       "Wake path"
   * - elastic depth
     - 16 entries a lane
     - the largest accepted depth; see `Elastic depth`_
   * - partition
     - 17,112 cells at synthesis, 20,639 placed (run 84)
     - planned at 24,000 instances; the die follows from the synthesized
       area, see `Floorplan`
   * - top's own logic
     - 55,383 cells at synthesis, 21,760 of them registers (run 71)
     - planned at 56,000 synthesized cells; see `Size of the top`_
   * - whole block, placed
     - 237,270 standard cells and 12 SRAMs, taps, fill and decaps apart
       (release 1.5, run 85)
     - about 207,000 placed instances in the requirements; see `Placed
       size of the block`_
   * - core insertion
     - 200 + 250 + 150 ps
     - top pin to partition pin, inside the partition, late offsets;
       600 ps in total at SS; see `Clocking`
   * - idle power
     - at most 15% of full load, 5.3 mW at the low full-load estimate
     - leakage of about 2.6 mW with SLVT at 15%; see `Power`

Elastic depth
~~~~~~~~~~~~~

The plan set ``ELASTIC_DEPTH`` to 12 and accepted 8 to 16 after the first
synthesis. At depth 12 the partition synthesized to 14,999 cells, well
under the 24,000 planned, and depth 16 gave 16,964 on the RTL of that
time (run 8). Depth 16 takes more valid-low runs and lane skew than the
smaller depths (table below), so the partition uses 16 and stays well
under its planned size. Release 1.5's partition synthesizes to
17,112 cells and has 20,639 cells placed after the clock tree and repairs
(run 84).

A PHY may bunch its valid-low cycles, one in 33 on average, into runs of
several, on each lane at its own phase. Both lanes are read in the same
slots, 32 in every 33, and in the 33rd as well while both lanes hold two
words or more and neither fill is above the depth. A run of N takes that
lane's fill down by up to N while the reads stop on both lanes. The extra
read lets the lagging lane's fill come down again after each of the
leading lane's runs, so it does not climb by a run between its own runs.
The SKP control drops a SKP word after a window in which neither lane ran
empty. The fuller lane holds the emptier lane's fill plus the words by
which the lanes stand apart, so it peaks near the run plus the skew and a
word, with up to three more words in flight through the write pointer's
synchronizer.

A buffer whose fill passes the depth loses words, and both buffers
restart. While the lanes are bonded and within reach of each other, both
skip the emptier lane's fill and stay paired, so the port receives again
from the next word on. Otherwise each buffer restarts at its own write
pointer and the deskew pairs the lanes again at the next SKPEND, holding
the earlier lane for up to ``ELASTIC_DEPTH`` - 4 cycles. The SKP control's
window is kept across a restart. A packet that the gap cuts reaches the
framer damaged and a packet inside it is lost whole, as on the wire, and a
header lost whole comes back with the partner's replay on its pending
timer (see `Retry and credit tracker`, Timers).

The table gives, for each depth and run length, the largest lane skew at
which nothing is damaged or lost and no buffer restarts at +300 and -300
ppm, at every phase of both lanes' runs. Each lane's valid is low only in
its own runs of N cycles, one run every 33 x N cycles, and lane 1 starts
the given number of valid cycles after lane 0. Lane 1's runs are placed at
every cycle of the run period after lane 0's, and lane 0's runs at four
phases against the link start, the read slots and the ordered sets. Each
run starts at reset, locks on 240 idle blocks with a SKP ordered set after
every 40 data blocks, and runs for 40 us. A run fails on a damaged or lost
word, a restart, a deskew give-up or a stalled stream, also during the idle
blocks. The figures come from ``make skp-envelope SKP_DEPTH=D SKP_EXPECT=
SKP_RUNS=1,2,4,6,8,10``, which runs the receive path in its own harness
with the RTL unchanged. Every figure passes at every phase, and the skew
above it fails at some phase. At depth 16 every skew from 0 up was run at
every phase. At the smaller depths the skews below a figure were run with
lane 1's runs at every eleventh of the period and lane 0's at two phases
(``SKP_LANE1_STEPS=11 SKP_LANE0_COUNT=2``). A dash marks a run length that
fails without skew, and runs of 12 fail without skew at every depth.

.. list-table::
   :header-rows: 1

   * - depth
     - run 1
     - run 2
     - run 4
     - run 6
     - run 8
     - run 10
     - run + skew at every phase
   * - 16
     - 10
     - 9
     - 7
     - 5
     - 3
     - 1
     - 11
   * - 14
     - 8
     - 7
     - 5
     - 3
     - 1
     - -
     - 9
   * - 12
     - 6
     - 5
     - 3
     - 1
     - -
     - -
     - 7
   * - 10
     - 4
     - 3
     - 1
     - -
     - -
     - -
     - 5
   * - 8
     - 2
     - 1
     - -
     - -
     - -
     - -
     - 3

A buffer of depth D therefore takes runs of N valid-low cycles on each lane
with up to D - 5 - N words of lane skew, at every phase of either lane's
runs and at both ends of ±300 ppm. At depth 16 that is a run plus skew of
11 words, within the deskew's hold of 12 cycles.

``make skp-envelope`` without settings runs depth 16 at every skew from 0
to one above each figure of the table's row, with lane 1's runs at every
cycle and lane 0's at four phases, and ``SKP_EXPECT`` holds it to that row.
``SKP_BENCH=1`` runs the partition's bench instead of the harness, one
simulation a point.

Size of the top
~~~~~~~~~~~~~~~

The top is planned at 56,000 synthesized cells. The first estimate of
15,000 instances left out the staging that the shared resources need.
The eight ports share one write port per header store and one access a
cycle per bank pair, so every port holds its headers and lines while it
waits for its turn. Synthesis of the frozen RTL (``make synth
LEVEL=link_top``) gave 55,745 cells, 22,526 of them registers (run 33), in
22,474 um2 with the macros, which left 255 cells of room. The floorplan
has room for them, because the row of partitions, not the top's own cells,
sets the top's width (see `Floorplan`).

The table gives each unit's cells and registers, summed over its
instances. Registers are counted by name. A logic cell is counted with the
buffer whose data words feed it, so a read multiplexer goes with the
buffer that it reads. Otherwise it goes with the unit whose registers it
feeds. Cells that serve a handshake between two units have a row of their
own. Each SRAM and regfile counts as one cell. Depths are per port unless
the unit is shared.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 9 41

   * - unit
     - contents
     - cells
     - registers
     - depth and the worst case that sets it
   * - received-header queues
     - 3 headers of 128 bits a port, with their entry numbers
     - 6,921
     - 3,224
     - 3 headers. A slot is held from the header's first word until the
       store's write port takes it. Headers arrive at the line rate with
       no back-pressure, at most one every 6.4 cycles (5 link words at two
       words a lane cycle of 3.2 ns), and a header takes up to 7 cycles to
       gather. With eight ports round robin the grant comes at most
       8 cycles after the header is complete, so a slot is held for up to
       15 cycles and 15 / 6.4 needs 3 slots (2 waiting, 1 gathering).
   * - receive line buffers
     - the line being gathered and the line waiting for its pool write,
       256 bits each a port
     - 4,547
     - 4,208
     - 2 lines. The words keep coming while a full line waits for its
       pair. The write is urgent at once and waits at most seven other
       urgent grants and the beat writes between them, which at 0.15 beat
       writes a cycle a pair is 7 / 0.85 = 8.2 cycles, or 9 with the
       request register. The next line takes 12.8 cycles to gather
       (8 words at two words per 3.2 ns).
   * - transmit line buffers
     - the next line from the pool and the line being sent, 256 bits each a
       port
     - 9,502
     - 4,112
     - 2 lines. The next line is requested as soon as the one before it
       moves on to be sent, so its fetch has the 13.2 cycles that a line
       lasts at 0.606 words a cycle, the rate that the partition keeps once
       its transmit FIFO is full. The read turns urgent with four words
       left and then waits at most 9 cycles like the receive write, plus
       the bank read. Where a receive write of its own engine takes the
       same pair first, the read waits up to 15 urgent grants and the beat
       writes, about 18 cycles, and the partition's 16-word transmit FIFO,
       full at the line rate, covers the 11 cycles beyond the four words.
   * - retry staging
     - 3 slots of four 32-bit words a port, each with the retry entry
       number that it holds
     - 6,298
     - 3,352
     - 3 slots. The core side can send a burst of header-only packets at
       one word a cycle into the 16-word transmit FIFO, faster than the
       0.606 words a cycle of the lanes, so headers are not evenly spaced.
       One comes every 5 cycles (token and four words), four in a row fill
       the retry window, and every port can do this at once. A port then
       gets the write port once in 8 cycles. Headers complete at cycles 5,
       10, 15 and 20 and are written by 13, 21, 29 and 37, so when the
       fourth header starts at cycle 16, entry 0 has left its slot, entries
       1 and 2 wait and entry 3 takes the free slot. A fifth header reuses
       entry 0 only after the partner's LGOOD for it has come back.
   * - header store
     - four 128 x 64 regfiles as the retry and received pairs, three
       round-robin arbiters, a 128-bit return register a pair
     - 691
     - 298
     - 1 return register a pair. It holds a retry entry for the tracker's
       input register, or a received header until the fabric link sends it,
       and the fabric link reads the next header only once it is free.
   * - fabric input register
     - one transmit beat and its side signals, at the pins
     - 362
     - 277
     - 1 beat, the pin register.
   * - fabric write stage
     - one transmit beat for its pool write
     - 256
     - 256
     - 1 beat. A beat write goes ahead of every engine at its pair, so it
       never waits.
   * - fabric line slots
     - one 256-bit slot a bank pair, with the beat's port, row and end
     - 1,745
     - 1,093
     - 1 a pair. A delivery read is issued only into a free slot, so each
       pair has at most one read in flight, which is all that one access a
       cycle a pair allows.
   * - fabric output register
     - one received beat and its side signals, at the pins
     - 284
     - 270
     - 1 beat, the pin register.
   * - fabric link control
     - issue and offer arbiters, ready bits, discard tracking
     - 476
     - 113
     -
   * - bank pairs
     - four round-robin arbiters, the input selects of eight banks, eight
       256 x 128 SRAMs
     - 4,852
     - 32
     - No staging. The arbiter drives the bank's address and write data in
       the grant's cycle from the engines' and the fabric link's own
       registers. The count includes the eight bank wrappers, which
       synthesis keeps.
   * - port engines, other logic
     - pool requests, header entries and payload slots, credits, a transmit
       packet queue of 4 entries, the word output register
     - 9,873
     - 2,328
     - 4 packets in the transmit queue. A port's ready bit promises room
       for the three beats that may be on their way unseen, and each can
       open a packet beside the one being sent.
   * - port registers
     - per port: control, five 24-bit timer limits, five 16-bit error
       counters, interrupts, forwarding to the partition
     - 5,983
     - 1,848
     - set by the register map (see `APB registers`)
   * - APB registers
     - APB slave, core-side handshake, synchronizers
     - 1,558
     - 127
     -
   * - clocking and resets
     - clock muxes, reset synchronizers
     - 15
     - 4
     -
   * - handshakes between units
     - grant, ready and issue logic shared by two units
     - 1,105
     - 0
     -
   * - total
     -
     - 55,745
     - 22,526
     -

The receive and retry depths were checked in a cycle run of the port
engines' receive side and the header store, with all eight ports in phase
at the +300 ppm line rate and no valid-low cycles. The received-header
queues held at most 3 headers and dropped none. Every port sent its four
headers in a burst and then at the line rate, and the retry staging held
at most 3 entries.

The frozen RTL staged four retry entries a port, one for each retry entry
number, although the worst wait uses three. The staging has therefore
been reduced to three slots. A slot is taken by the first word of an
entry that no slot holds and is freed when the store's write port takes
the entry. Complete entries are written oldest first, and an entry that a
replay read waits for is written without waiting for its last word. A
header that a link reset cuts off leaves its slot partly filled. That slot
is freed when the next header starts, because the tracker writes the entry
again before a replay can read it. An assertion in the RTL fires if a word arrives with no free
slot and no slot holding its entry.

The retry staging's row counts the three slots. The other rows and the
total are still those of the frozen RTL, whose four retry entries took
7,575 cells and 4,336 registers. The reduction takes 1,316 cells and 984
registers off the top's synthesis. With the later changes to the port
registers (the ready-bit warning and the retry latency monitor, 17 flops a
port), and release 1.3's repairs (nine registers an engine for its second
pool request, two for the core reset's APB synchronizer), the top
synthesizes to 55,383 cells, 21,760 of them registers (run 71), against
the planned 56,000.

Placed size of the block
~~~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and the repairs add cells to what synthesis
gives. In release 1.3 the partition grows 1.20 times, from 16,961 to
20,427 cells (run 70), and the top 1.28 times, from 55,383 to 71,095
(run 71), as in release 1.2, against 2.02 times for the top of release
1.1, whose repairs spent 24,465 buffers against switching neighbours and
padded hold on estimated wires (``runs/link_top_buffer_causes.rst``).
Eight partitions and the top come to 234,511 placed standard cells and 12
SRAMs, taps, fill and decaps apart (``make block-size``). That is 13% over
the 207,000 of the requirements. The partitions hold 163,416 of them,
under the 192,000 that eight partitions of 24,000 planned instances allow,
and the top the rest, against the 15,000 of the first estimate, which left
out the ports' staging (see `Size of the top`_).

Throughput
----------

A port moves at most one 32-bit word a core cycle each way, and the link
needs 0.606, so neither framer limits the rate. The bank pairs carry 0.61
requests a cycle each. An urgent receive line write waits at most seven
other urgent grants and the beat writes between them, and so does a
transmit line read needed within four words, unless its own engine's
receive write takes the same pair first (15 grants). A stream fills a 32-byte line in 13 cycles at
the line rate (8 words / 0.606), so one line of buffering a stream beside
the line being filled covers the longest wait. The fabric runs at 61% of
its capacity each way. The testbench measures ``line_rate_pct``, the
lowest share over the eight ports and both directions of the data that the
lanes could carry after 128b/132b and SKP overhead, and the target is
99.5%.

The received-header write port is the tightest resource. It takes 0.97
headers a cycle only when all eight ports receive back-to-back headers
without payload; any payload lowers the rate, and each engine holds its
header until granted, so a burst delays a header by a few cycles and loses
nothing.

Resets
------

Every domain has its own reset, and a reset of one domain alone leaves the
others running. No port accepts a transfer while the logic behind it is in
reset: ``fab_tx_ready`` is low during core reset, APB accesses to
core-side registers during core reset complete with ``apb_pslverr``, and a
port in link reset drops the data it receives and reports it. The
port-level outcome is in `Interface`, section "Resets"; this section says
what happens inside.

.. list-table::
   :header-rows: 1

   * - domain and reset
     - what a reset of it alone does
   * - core (``core_rst_n``)
     - One synchronizer a level on the ungated core clock. The partition's
       clock gate is forced open while its core reset is asserted, and the
       enable synchronizer resets to 1, so every gated register sees edges
       and is reset even in U2. The core reset requests the port link
       reset of every port. The pool, header stores, engines, fabric link
       and core-side registers are cleared; after the release, the
       configuration registers are sent to each partition again with their
       reset values.
   * - lane receive and transmit (port link reset)
     - The port link reset, requested by the core reset, by
       ``PORT_CONTROL`` bit 0 or by the link state inactive, is synchronized
       into ``pipe_rx0_clk``, ``pipe_rx1_clk`` and ``pipe_tx_clk``. Each
       domain acknowledges a reset taken on a running clock, and the core
       side of both asynchronous FIFOs stays empty and not ready until
       every acknowledgement has returned, so a FIFO never holds pointers
       from two different resets. A port whose PHY clocks are stopped in U2
       stays in link reset until they run again.
   * - reference (``ref_rst_n``)
     - The reference controllers restart in link state 0 with the core
       clock requested, so a stopped port restarts its clock and nothing
       that the top holds for it is lost. The controller orders the port
       link reset only while ``sb_phy_ready`` is low, so only a port that
       was in U1 to U3 takes one. The partition's core logic keeps its
       state otherwise.
   * - APB (``apb_rst_n``)
     - The APB slave and the APB-domain registers are cleared. A core-side
       access in flight is abandoned; the core side completes its half of
       the handshake, and the next access waits for it. The link and the
       fabric are not disturbed.

The testbench resets each domain alone in mid-traffic and makes an access
in the first cycle after each reset ends.

Verification
------------

The retry and credit rules were checked in two Murphi models
(`Retry and credit tracker`, ``make model``). The tracker's RTL was written
alongside the models rather than after them, and was then brought in line
with the rules that the models checked. The partition has its own
testbench for fast gate-level simulation and mutants. The top testbench is
written from this specification by an engineer other than the RTL's
author, and has at most twelve runs: a sustained workload with every port
at line rate both ways (throughput and power activity, then all ports to
U2 for idle power and back for wake time), retry, CRC errors, SKP with
±300 ppm clocks and lane skew, each reset alone in mid-traffic, and
contention on banks and header stores including a start with every port's
streams aligned. The directed cases of the models and of the design review
are listed in `Retry and credit tracker` and `Design review`.
