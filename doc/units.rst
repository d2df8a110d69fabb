Units and their interfaces
==========================

Each level is built from units of one module in one file under ``rtl/``,
with the level's own module on top. The partition's units sit in
``rtl/port_link`` and the top's in ``rtl/link_top``, and both use the
wrappers in ``rtl/common``. Names of levels, clocks, modes and top ports
are fixed by the plan.

Conventions
-----------

- Verilog-2005, synthesizable, one module per file, one statement per line.
- Registers use synchronous, active-high reset inputs named ``reset`` inside
  units (the clocking units make them from the active-low pins). Only the
  reset synchronizers assert asynchronously.
- Clock muxes, clock gates, synchronizers and SRAMs are instantiated only
  through the wrappers in ``rtl/common``.
- ``ELASTIC_DEPTH`` is a parameter of ``port_link``, set to 16 (even
  values from 8 to 16 are allowed). The lane units take it from
  ``port_link``, and ``link_top`` does not override it.

Common wrappers (``rtl/common``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``clock_mux``
     - ``clock_in``, ``scan_clock``, ``test_mode``, ``clock_out``
     - selects ``scan_clock`` when ``test_mode`` is 1
   * - ``clock_gate``
     - ``clock_in``, ``enable``, ``test_enable``, ``clock_out``
     - latch-based gate (the kit's ICG); ``test_enable`` forces it open
   * - ``sync_bit``
     - ``clock``, ``reset``, ``data_in``, ``data_out``; parameter
       ``RESET_VALUE``
     - two-flop synchronizer, synchronous reset to ``RESET_VALUE``
   * - ``reset_sync``
     - ``clock``, ``reset_n_in``, ``test_mode``, ``reset_out``
     - asserts ``reset_out`` (active high) asynchronously, releases it after
       two clock edges; ``test_mode`` bypasses it to the pin
   * - ``sram_256x128``
     - ``clock``, ``chip_enable``, ``write_enable``, ``address[7:0]``,
       ``write_data[127:0]``, ``read_data[127:0]``
     - one payload bank, ``fakeram_256x128``; read data one cycle after the
       address
   * - ``regfile_128x64``
     - ``clock``, ``write_enable``, ``write_address[6:0]``,
       ``write_data[63:0]``, ``write_mask[63:0]``, ``read_enable``,
       ``read_address[6:0]``, ``read_data[63:0]``
     - one header-store half, ``fakeregfile_128x64``, both ports on one clock

The macro models in ``rtl/macros`` have the LEF's pins exactly.

Partition ``port_link`` (``rtl/port_link``)
-------------------------------------------

Receive lanes, one set per lane:

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``lane_receiver``
     - lane
     - input register, block lock, descrambler, SKP ordered-set detection;
       under lock, writes each word with its kind (data, control, SKP,
       SKPEND) into the elastic buffer
   * - ``elastic_buffer``
     - lane write, transmit read
     - ``ELASTIC_DEPTH`` entries of flops, each a word, its 2-bit kind and
       the lap in which it was written; add or drop of one SKP word on
       command
   * - ``scrambler_lfsr``
     - none
     - one word's step of the 23-bit LFSR: 32 keystream bits and the next
       state; used by ``lane_receiver`` and ``tx_lane_path``

The elastic buffer's write pointer crosses to the transmit clock in a cyclic
Gray code of 2 x ``ELASTIC_DEPTH`` steps, one ``sync_bit`` per bit, and an
assertion checks that every step changes one bit. The read pointer stays on
the transmit clock and is binary. The lane cannot be stalled, so the buffer
has no full check. Instead the read side compares the lap stored with the
entry at its read index with its own lap, and an entry from the next lap
has been overwritten. Reads start once one word is in. Both lanes read in
the same slots: a lane reads only while the other holds a word within the
depth or is held by deskew, so an empty buffer skips a slot on both lanes
and the bonded pairs stay aligned across a run of valid-low cycles on one
lane. A fill out of range or an overwritten entry is not read, stops the
reads of both lanes, and is reported as a fill above the depth: a fill out
of range as it is, an overwritten entry within the depth as all ones.

The SKP control then restarts both buffers in the same cycle. While the
lanes are bonded and their fills differ by no more than ``ELASTIC_DEPTH`` -
3 words (three words can be in flight through the pointer's synchronizer),
both read pointers skip the same number of words, the fill of the emptier
lane, and the reads run on. The pairs that the deskew aligned stay paired,
the emptier lane comes to empty and the fuller lane comes down to the skew
between the lanes. The words skipped are lost on both lanes, so a packet
that the gap cuts reaches the framer damaged and a packet inside it is lost
whole. Otherwise, and on a second restart before a read, each buffer moves
its read pointer to one word below the write pointer that it sees, the
pairs read until the next SKPEND reach the framer as damaged words, and the
deskew pairs the lanes again there.

An add repeats a SKP word. A drop skips one, and the lane makes up the lost
read in the next empty slot. A command is carried out in the SKP words of
the next ordered set, and it lapses at that set's SKPEND or when the reads
stop.

Transmit clock side of the receive path, one per port:

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``skp_control``
     - transmit
     - reads both buffers in 32 cycles of every 33, and in the 33rd as well
       while both lanes hold two words or more and neither fill is above the
       depth; keeps the lowest and the highest
       fill of both lanes between two ordered sets and, at the second, sends
       one drop to both lanes when the lowest stayed at 1 or more, or one
       add when both buffers ran empty and neither held more than one word;
       skips the decision that follows a command, whose window was measured
       before the command was carried out; sends an add and a drop together,
       the restart, when either fill is out of range, with the emptier
       lane's fill as the words that both lanes skip while the lanes are
       bonded and within reach; keeps the window across a restart and
       decides it at the next ordered set as any other
   * - ``rx_deskew_bond``
     - transmit
     - holds the earlier lane at its SKPEND until the other lane reaches
       its own, gives up after ``ELASTIC_DEPTH`` - 4 cycles and tries again
       at the next ordered set; ends the set in place when bonded lanes
       meet a SKPEND on one lane and a lost one on the other;
       pairs data words only while both lanes carry data, lane 0 in bits
       31:0 of 64, and only while bonded, from an aligned SKPEND until the
       lanes differ in valid or in kind
   * - ``rx_cdc_fifo``
     - transmit write, core read
     - eight 64-bit entries with Gray pointers, read as 32-bit words, at
       most one a core cycle; carries both lanes' block lock into the core
       domain as ``rx_lanes_locked``

Deskew
~~~~~~

The lanes are aligned at each SKP ordered set. The lane whose SKPEND is
read first is held at it until the other lane's SKPEND is read, and the set
ends (``ordered_set_end``) in the cycle in which both are read. The hold
moves the held lane back against the other by as many words as it lasted,
and the skew that this takes up stays in the elastic buffers' fills. From
then on the lanes are bonded: both buffers read in the same slots, SKP adds
and drops act on both lanes in the same slot, and word N of one lane is
paired with word N of the other, so the difference between the words read
on the two lanes stays constant. Bonding is dropped when the lanes differ
in one slot: a word on one lane and none on the other, or a data word on
one lane and another kind on the other. A lane held for
``ELASTIC_DEPTH`` - 4 cycles (12 at depth 16) is let go without an
alignment, and the next ordered set tries again. The limit is the depth
less the three words in flight through the write pointer's synchronizer
and one more, so a hold after a restart can take up a run plus the skew
inside the receive tolerance (see `Design plan`, Elastic depth).

A lane can lose its SKPEND to a bit error. Its receiver then closes the
ordered set on the word that should have been the SKPEND and passes it on as
a control word, without reloading its descrambler, which stays in step
because only data words advance it. The deskew handles this as follows.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - lanes bonded, SKPEND on one lane, in the same slot a control word
       that closes the other lane's ordered set
     - the set ends in that slot as if both SKPENDs had been read: no lane
       is held, ``ordered_set_end`` is raised so that the SKP decision is
       taken as usual, the lanes stay bonded with the alignment that they
       had, and no word is lost
   * - lanes not bonded (the first ordered set after lock, or after a
       mismatch), one SKPEND lost
     - the lane with the SKPEND is held up to the limit and let go, and
       the next ordered set aligns the lanes
   * - both lanes lose the SKPEND of one set
     - no lane is held, the lanes stay bonded, and that set's SKP decision
       is not taken

The bonded case does not depend on the lane skew or the clock offset,
because bonded lanes read each slot together and the skew stays in the
fills. It also holds with a run of valid-low cycles inside the ordered set,
which skips the same slots on both lanes.

Core path, on the gated ``core_clk``:

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rx_framer``
     - lock loop (rotation select, CRC-5 check, framing state) in one cycle;
       CRC-16 and CRC-32 checks pipelined after it; drives ``rx_word_*``,
       received link commands and header events to the tracker
   * - ``tx_framer``
     - builds the outgoing byte stream: framing tokens, CRC-16, LCW with
       sequence number and CRC-5, CRC-32, link commands from the tracker and
       from ``link_power``, replays from the retry store, idle
   * - ``crc5_word``, ``crc16_step``, ``crc32_step``
     - combinational CRC steps of both framers: the CRC-5 of an 11-bit
       field, and one 32-bit word (or ``BYTES`` bytes) of CRC-16 and CRC-32
   * - ``link_tracker``
     - retry and credit tracker: sequence numbers, retry entries at the top,
       ``LGOOD``, ``LBAD``, ``LRTY``, ``LCRD``, replay, both credit classes
   * - ``link_power``
     - sends and answers ``LGO_U``, ``LAU`` and ``LXU``, reports an own
       ``LGO_U`` unanswered after 4,096 cycles, holds packets from an entry
       decision, drives ``link_active`` and reports the link quiet
   * - ``port_config``
     - ``config_*`` write channel, port control and timer-limit registers,
       ``status_link_state`` and event bit 3; the link state and the drop
       flags are taken on the ungated clock
   * - ``tx_cdc_fifo``
     - eight 64-bit entries with Gray pointers, written as 32-bit words on
       the core clock and read as pairs on ``pipe_tx_clk``

Transmit lanes, on ``pipe_tx_clk``:

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tx_lane_path``
     - striping, scrambling, block headers, SKP ordered sets after every 40
       data blocks, valid low one cycle in 33, output registers

Both transmit lanes share one scrambler, because their LFSR states are
always equal: both start from the seed together and advance on the same
words. In the empty cycle of each 33 the header is 0 and the data bits are
left as they are, not cleared.

Reference and clocking:

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``ref_controller``
     - ``ref_clk``
     - the link state, U1, U2 and U3 entry and exit timing, LFPS and power
       state on the sideband, core clock request, link reset request, the
       reference-domain copy of the timer limits
   * - ``port_clocking``
     - all
     - clock muxes, the port clock gate and its enable, reset synchronizers,
       port link reset into each PHY clock, the clock stop handshake, the
       hold on the wake sources, the drop flags of the lanes

Partition ports
~~~~~~~~~~~~~~~

``rtl/port_link/port_link.v`` holds the port list, which is the contract
with the top, and `Interface`, section "Partition ports", gives their
meaning.

Signals between partition units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resets, from ``port_clocking``, all active high and synchronous to the clock
named:

.. list-table::
   :header-rows: 1

   * - signal
     - clock
     - asserted while
   * - ``core_reset``
     - ungated core
     - ``core_rst_n`` is low (synchronized); every gated register still sees
       edges, since the gate is open during core reset
   * - ``link_reset_core``
     - core
     - the port link reset is requested, or a PHY-side domain has not yet
       acknowledged a reset taken on a running clock
   * - ``rx0_reset``, ``rx1_reset``, ``tx_reset``
     - the lane and transmit clocks
     - the port link reset, synchronized into that clock
   * - ``ref_reset``
     - ``ref_clk``
     - ``ref_rst_n`` is low (synchronized)

The port link reset is requested by ``core_reset``, by the link reset bit of
the port control register and by the reference controller (link state
inactive, or state 0 while ``sb_phy_ready`` is low). Both sides of each asynchronous FIFO are reset by it; the core
side stays empty, and ``tx_stream_ready`` low, until ``link_reset_core``
falls, so a FIFO never holds pointers from two different resets.

Receive stream, from ``rx_cdc_fifo`` to ``rx_framer`` (core):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rx_stream_valid``
     - 1
     - one link word this cycle, taken always
   * - ``rx_stream_data``
     - 32
     - the word (idle words included), first byte in bits 7:0
   * - ``rx_lanes_locked``
     - 1
     - both lanes have block lock (synchronized into core)

Transmit stream, from ``tx_framer`` to ``tx_cdc_fifo`` (core):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tx_stream_valid``
     - 1
     - one link word offered
   * - ``tx_stream_data``
     - 32
     - the word, first byte in bits 7:0
   * - ``tx_stream_ready``
     - 1
     - the FIFO has room; the framer writes idle words whenever it has
       nothing else, so the FIFO stays full in U0

The transmit lanes send an idle word only when the FIFO is empty, which
happens only after a link reset.

Link commands, core:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``lc_received_valid``, ``lc_received_command[10:0]``
     - ``rx_framer`` to ``link_tracker`` and ``link_power``
     - a link command with a good CRC-5
   * - ``pm_send_valid``, ``pm_send_command[10:0]``, ``pm_send_ready``
     - ``link_power`` to ``tx_framer``
     - a power-management link command to send
   * - ``link_active``
     - ``link_power`` to ``tx_framer`` and ``link_tracker``
     - the link is in U0; packets are sent only then
   * - ``link_idle``
     - ``link_tracker`` to ``link_power`` and ``port_clocking``
     - no header unacknowledged, no link command or credit return pending,
       nothing offered on ``tx_word_*``, and the receive framer between
       packets
   * - ``traffic_idle``
     - ``link_tracker`` to ``link_power``
     - as ``link_idle``, except that an ``LUP`` loaded, sent or received
       does not count; ``link_quiet`` follows it
   * - ``alive_pending``
     - ``link_tracker`` to ``link_power``
     - the alive timer has expired and the framer has not yet taken its
       ``LUP``

The remaining signals between ``rx_framer``, ``tx_framer`` and
``link_tracker`` are internal to those three units.

Power, configuration and reference handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ref_controller`` runs on ``ref_clk`` and ``link_power`` and
``port_config`` on the gated core clock, so every signal between them
crosses through a ``sync_bit`` on the receiving side. The requests are
four-phase: the requester raises its request with the data held stable, the
other side takes the data on the first cycle that it sees the request and
raises its acknowledge, the requester lowers the request, and the
acknowledge falls.

.. list-table::
   :header-rows: 1

   * - request, data
     - acknowledge
     - between
     - use
   * - ``command_request``, ``command_resume``, ``command_suspend``
     - ``command_ack``
     - ``port_config`` to ``ref_controller``
     - a resume or suspend written to the port control register; resume
       wins when both are set. A further command write waits for the
       acknowledge to fall
   * - ``limits_request``, the five timer limits (24 bits each)
     - ``limits_ack``
     - ``port_config`` to ``ref_controller``
     - runs continuously: ``port_config`` raises the request whenever it
       sees the acknowledge low, and the controller copies all five limits
       on each request. ``port_config`` writes a limit only while it sees
       the acknowledge high, and keeps the core clock running until a
       written limit has been copied
   * - ``entry_request``, ``entry_target[1:0]``
     - ``entry_done``, ``entry_accepted``, ``entry_unanswered``
     - ``ref_controller`` to ``link_power``
     - the controller asks for U1, U2 or U3. ``link_power`` sends
       ``LGO_U`` once no ``LUP`` is in flight or due, or refuses at once when
       ``link_quiet`` is low or a not-quiet interval waits for the next
       handshake, since the controller decided on an older view. It
       answers accepted on ``LAU``, refused on ``LXU`` or when the link
       leaves U0, and unanswered after 4,096 cycles. The controller acts
       on the result only if the link has stayed in U0 since its request
   * - ``link_quiet`` low
     - ``link_busy_seen``
     - ``link_power`` to ``ref_controller``
     - the link is not quiet in U0, and the inactivity timer holds at 0.
       ``link_power`` keeps ``link_quiet`` low until it sees the
       acknowledge, and high until it sees the acknowledge fall, so that
       the controller sees every interval however short
   * - ``partner_entry``, ``partner_target[1:0]``
     - ``partner_ack``
     - ``link_power`` to ``ref_controller``
     - the partner's ``LGO_U`` was answered with ``LAU``; the controller
       enters the state
   * - ``core_link_reset``
     - ``core_link_reset_ack``
     - ``port_clocking`` to ``ref_controller``
     - a core reset or the link reset bit. The core side holds the request
       until the acknowledge arrives, since a core reset pulse can be
       shorter than a reference cycle, and the controller holds link
       state 0 while it sees it

Levels, each through one ``sync_bit`` on the receiving side:

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``clock_request``
     - ``ref_controller``, ``port_clocking``
     - the controller wants the core clock; its synchronizer resets to 1
   * - ``link_reset_request``
     - ``ref_controller``, ``port_clocking``
     - the controller orders the port link reset (inactive, or state 0
       with the PHY not ready); its synchronizer resets to 1, and while it
       is high ``port_config`` reports no dropped words
   * - ``link_state[2:0]``
     - ``ref_controller``, ``port_config``
     - the link state, taken on the ungated core clock once two samples
       agree, since its bits can resolve a cycle apart
   * - ``u1_enable``, ``u2_enable``
     - ``port_config``, ``ref_controller``
     - bits 1 and 2 of the port control register
   * - ``link_in_reset``
     - ``port_clocking``, ``ref_controller``
     - ``link_reset_core``; the controller leaves state 0 only once it is
       low
   * - ``lanes_locked``
     - ``rx_cdc_fifo``, ``ref_controller``
     - both lanes have block lock, a condition of every exit
   * - ``host_wake``
     - ``port_clocking``, ``ref_controller``
     - the engine's ``wake_request``, and while ``link_active`` is low a
       word offered on ``tx_word_*``, a header taken and not yet sent or an
       owed ``LCRD``, held on the ungated clock until ``link_active`` is
       high; starts an exit from U1, U2 or U3

``link_power`` reads the link state from ``port_config``
(``status_link_state``). The partition counts as idle for the clock stop
when ``link_tracker`` reports ``link_idle`` (or the port is in link reset),
``link_power`` has no command exchange under way and ``port_config`` has no
command or limit waiting to cross.

Top ``link_top`` (``rtl/link_top``)
-----------------------------------

All top units run on ``core_clk`` behind the top's clock mux, except where
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``link_top``
     - structure: eight ``port_link``, eight ``port_engine`` and
       ``port_registers``, the shared units below, scan pass-through
   * - ``top_clocking``
     - core and APB clock muxes, core and APB reset synchronizers, and a
       second synchronizer of ``core_rst_n`` on ``apb_clk`` that shows the
       APB side every core reset; ``ref_rst_n`` goes to the partitions
       directly
   * - ``apb_registers``
     - ``apb_clk`` and core: APB slave, ``ID`` and ``CORE_STATUS``,
       ``IRQ_SUMMARY``, the four-phase crossing of each core-side access,
       the synchronizer of ``apb_irq``
   * - ``port_registers``
     - one a port: the port's registers, counters and interrupts, the
       retry latency monitor, and the forwarding of changed configuration
       registers on ``config_*``
   * - ``port_engine``
     - one a port, behind its own clock gate: a receive line write and a
       transmit line read requested side by side, each at its own pair and
       the write first where both address one pair (a granted stream sits
       out the next cycle), each marked urgent or not; the clock stop
       handshake and ``wake_request``; holds the two units below
   * - ``engine_receive``
     - gathers header words into a queue of three toward the received
       pair and payload words into 32-byte lines with one write buffer;
       allocates the 16 header entries and two 1 KB payload slots in order,
       drops a packet cut by link reset, hands each packet to the fabric
       link beat by beat as its lines reach the pool, and returns credits
   * - ``engine_transmit``
     - sorts fabric beats into the port's 64-line transmit ring and a
       queue of four packets, reads lines back at most two ahead, offers
       header and payload words to the partition, and makes the promise of
       ``fab_tx_port_ready``
   * - ``header_store``
     - retry pair and received pair of ``regfile_128x64``; round-robin
       arbiters for the retry write port, the retry read port and the
       received write port; the received read port serves the fabric link
       alone
   * - ``retry_staging``
     - one a port: collects the tracker's words into three slots, each
       tagged with the retry entry it holds, asks the store to write the
       oldest complete entry, or an entry earlier when
       a read waits for it, and queues up to four replay reads, holding each
       until the words written before it are in the store
   * - ``payload_pool``
     - four ``pool_pair``; passes each engine's requests to the pairs that
       they address, with the row of the write or the read, and returns a
       grant for each
   * - ``pool_pair``
     - two banks (west bytes 0 to 15, east 16 to 31 of each line), the
       pair's arbiter (the fabric link's beat write, then the engines'
       urgent requests, the delivery read and the other engine requests,
       with one round-robin pointer among the engines), and the banks'
       clock gate
   * - ``pool_bank``
     - one ``sram_256x128`` with its own one-hot selects and the address,
       write enable and write data multiplexers behind them; the hold pads
       of the early request clock go on the nine select nets
   * - ``round_robin_arbiter``
     - grants the first request above the last grant, else the lowest;
       the pointer moves only when told to advance
   * - ``fabric_link``
     - fabric pins registered both ways; transmit input register, discards,
       per-port ready and the pool write stage of the beats; delivery of one
       beat a cycle, round robin among the ports with one beat of a port in
       flight, the header read and one tagged line slot a pair, and the
       receive output register

The contention outcomes of the arbiters are in `Interface`, section
"Contention outcomes".
