Interface
=========

The block ``link_top`` connects eight USB ports to one SoC fabric. Each port
has its own PIPE interface, sideband and clocks, and all ports share the
256-bit fabric link, the APB slave and the test ports. This page gives
every port of the top and of the ``port_link`` partition, and the outcome
wherever two requests can meet on one resource. The link formats are in
`Link protocol as implemented`, and the retry and credit rules in
`Retry and credit tracker`.

Top ports
---------

*P* is the port number, 0 to 7. Port *P* is served by partition
``u_portP``.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``core_clk``
     - 1.0 GHz core clock, shared by the top and the eight partitions
   * - ``pipeP_rx0_clk``, ``pipeP_rx1_clk``
     - 312.5 MHz (±300 ppm) clocks recovered by the PHY, one a lane
   * - ``pipeP_tx_clk``
     - 312.5 MHz transmit clock of the port's PHY
   * - ``ref_clk``
     - 24 MHz reference clock, always running
   * - ``apb_clk``
     - 100 MHz APB clock
   * - ``scan_clk``
     - 100 MHz shift clock, used only with ``test_mode`` high
   * - ``core_rst_n``
     - resets the core logic of the top and of every partition, and with it
       every port's link (see `Resets`_)
   * - ``apb_rst_n``
     - resets the APB slave and the APB-domain registers
   * - ``ref_rst_n``
     - resets the reference controllers of all ports

The clocks are mutually asynchronous. The resets are active low, may
assert at any time and must be released on a running clock.

Fabric, received packets
~~~~~~~~~~~~~~~~~~~~~~~~

On ``core_clk``, to the SoC:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``fab_rx_valid``
     - 1
     - out
     - a beat is offered
   * - ``fab_rx_ready``
     - 1
     - in
     - the SoC takes the beat in a cycle with valid and ready both high
   * - ``fab_rx_data``
     - 256
     - out
     - the beat, first byte in bits 7:0
   * - ``fab_rx_port``
     - 3
     - out
     - the port that received the packet
   * - ``fab_rx_header``
     - 1
     - out
     - this is the header beat of a packet
   * - ``fab_rx_last``
     - 1
     - out
     - last beat of the packet
   * - ``fab_rx_bytes``
     - 5
     - out
     - the number of valid bytes minus one: 15 on a header beat, 31 on a
       payload beat before the last
   * - ``fab_rx_error``
     - 1
     - out
     - on the last beat, the payload failed its CRC-32 or was aborted

A packet is one header beat followed by its payload beats. The header beat
has ``fab_rx_header`` high and the 128-bit header entry as received (header
DW0 to DW2, CRC-16 and LCW, byte 0 in bits 7:0) in ``fab_rx_data[127:0]``,
with bits 255:128 zero. Each payload beat carries 32 bytes, and
``fab_rx_last`` marks the final beat, which is the header beat for a packet
without payload. A data packet header whose LCW has bit 3 (delayed) set
comes without payload, because the link does not resend payload, so the
protocol layer must repeat the transfer.

The payload reaches you while the port still receives it. A packet's
header beat is not offered before the header and the first 32-byte line of
its payload are in the top, or the whole packet if the payload has no full
line. A payload beat is not offered before the line after it has arrived
too, or the payload has ended, so the last beat always comes after the
payload's end and its ``fab_rx_bytes`` and ``fab_rx_error`` are final. The
port's payload space is freed, and its credit returned, when the last beat
is offered. The beat then waits in the output register until you take it.

Beats of different ports may interleave, so you must gather each packet by
``fab_rx_port``, which each beat carries. The beats of one port keep their
order: a port's packets leave in the order in which they were received, and
the beats of one packet are not interleaved with those of another packet
of the same port. The top offers at most one beat a cycle, and the order of
beats between ports is free. A bank pair's line slot or the header register
is offered at most every other cycle. Once the top offers a beat,
the beat and its signals stay unchanged until it is taken.

Damaged payloads are handled as follows:

- A payload that fails its CRC-32 is delivered whole with ``fab_rx_error``
  high on its last beat.
- A payload that a framing error aborted (``rx_word_kind`` 3) is delivered
  up to the last whole 32-byte line of the words that the partition passed
  on before the abort. The beat of that line is the last, with
  ``fab_rx_error`` high and ``fab_rx_bytes`` 31. If no whole line arrived,
  the header beat comes alone, with ``fab_rx_last`` and ``fab_rx_error``
  high. The partition holds a payload's final word until it can mark it as
  the last, so an aborted payload never includes that word, and one whose
  length is a multiple of 32 bytes arrives a line short (a 96-byte payload
  as 64 bytes).
- A port link reset drops the packet that the port was receiving. If the
  top had begun to deliver it, the beats already offered stand, one more
  beat may follow that was on its way to the pins when the reset began,
  and no last beat comes. The port's next beat is then the header beat of
  a later packet, so you must discard a port's open packet when a header
  beat of that port arrives.
- A core reset stops the delivery of all ports, so you must discard all
  open packets when the core reset asserts.

Fabric, packets to transmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``core_clk``, from the SoC:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``fab_tx_valid``
     - 1
     - in
     - a beat is presented
   * - ``fab_tx_ready``
     - 1
     - out
     - the block accepts beats; low during core reset
   * - ``fab_tx_port_ready``
     - 8
     - out
     - bit *P*: room is reserved for a beat for port *P* presented in this
       cycle
   * - ``fab_tx_data``
     - 256
     - in
     - the beat, first byte in bits 7:0
   * - ``fab_tx_port``
     - 3
     - in
     - the port that sends the packet
   * - ``fab_tx_header``
     - 1
     - in
     - this is the header beat of a packet
   * - ``fab_tx_last``
     - 1
     - in
     - last beat of the packet
   * - ``fab_tx_bytes``
     - 5
     - in
     - on the last payload beat, the number of valid bytes minus one

The beat format is that of the receive side, except that the header beat
carries only header DW0 to DW2, in ``fab_tx_data[95:0]``; the partition adds
the CRC-16, the sequence number and the LCW. A data packet header with a
non-zero length is followed by exactly that many payload bytes.

A beat is accepted in a cycle in which ``fab_tx_valid`` and
``fab_tx_ready`` are both high, and only then. ``fab_tx_ready`` is low only
during core reset. Bit *P* of ``fab_tx_port_ready`` high in a cycle
promises that a beat for port *P* presented in that cycle has space
reserved behind the input register, counting the beats already in flight.
If you send for port *P* only while its bit is high, a port that is
stalled or in link reset never holds up the other ports. Beats of
different ports may interleave, but the beats of each port must form whole
packets in order.

Each port keeps its transmit packets in a ring of 64 lines of 32 bytes (one
line for each header beat and one for each payload beat) with a queue of
four packets. Bit *P* is low while port *P* is in reset (see `Ready bits in
a port reset`_), and otherwise high while the ring and the queue have room
for three more beats, so a port takes beats in consecutive cycles until its
ring is nearly full. A line is freed when the engine reads it back from the
pool to send it, at most two lines ahead of the words that the partition
takes.

A beat that reaches a port in link reset is accepted, discarded and counted
in the port's ``TX_DISCARD_COUNT``, and so are the remaining beats of a
packet that a reset cut, up to the next header beat. A beat that was sent
while its port's bit was low and finds no room is discarded and counted in
the same way, with the rest of its packet. A discarded beat never takes a
line, and the reset empties the ring and the queue, so every line that a
bit reserved is free again exactly once when the reset ends. Packets that
wait in the queue when the reset begins are dropped with it and are not
counted.

Ready bits in a port reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

A port's reset begins at the ``core_clk`` edge after which the partition's
``status_in_reset`` is high, called *E* below, and the port's registers take
their reset values at the next edge. A beat sits in the input register in
the cycle after the edge that accepted it, and it is discarded if
``status_in_reset`` is high in that cycle. If ``status_in_reset`` falls at
edge *X*, every beat accepted at an edge from *E* to the one before *X* is
therefore discarded. The bit is registered at the pin, so it falls one
cycle after ``status_in_reset`` rises, unless the block learns of the reset
earlier.

.. list-table::
   :header-rows: 1

   * - reset of port *P*
     - edge *E*
     - bit *P* low from
     - beats sent against a high bit and discarded
   * - link reset from the link (state inactive, PHY not ready, or a
       reference reset while the PHY is not ready)
     - ``status_in_reset`` rises
     - *E* + 1
     - those accepted at *E* and *E* + 1, at most two
   * - link reset written to ``PORT_CONTROL`` bit 0
     - two edges after the partition's ``config_ack`` of the write
     - *E* - 1, one cycle ahead of the reset
     - none
   * - core reset (``core_rst_n`` low)
     - the first ``core_clk`` edge after ``core_rst_n`` falls
     - *E*, together with ``fab_tx_ready``
     - none counted, since the counters are cleared
   * - transmit path on ``pipeP_tx_clk``
     - the third ``pipeP_tx_clk`` edge after *E* of the link reset that
       carries it, or later
     - at least five core cycles before that edge
     - none beyond those of the link reset

The transmit path has no reset of its own. The engine's transmit side and
the partition's core-side transmit logic are reset by the link reset at
*E*, and the ``pipeP_tx_clk`` side takes the same reset through a
synchronizer. A core reset puts every port in link reset, and
``status_in_reset`` is still high when the top leaves the core reset, so
every bit stays low until the port's link reset ends.

A beat presented in the cycle before *E* of a core reset meets
``fab_tx_ready`` high and is accepted, but the core reset clears it with
everything else that the block holds for transmission. The lead of one
cycle for a written link reset covers the one beat that can be in the input
register when the bit falls, so every beat that you send against a high bit
reaches the queue before the reset. The write completes on APB only after
the reset has begun.

To lose no beat to a reset, you must do the following:

- Send a beat for port *P* only in a cycle in which bit *P* is high.
- Restart a port after its reset with a header beat. The rest of a packet
  that the reset cut is discarded and counted up to the next header beat,
  so send that packet again whole, or drop it.
- After a link reset that you write to ``PORT_CONTROL``, drop the port's
  open packet once the write has completed. No beat of that reset is then
  discarded.
- Expect up to two discarded beats for a link reset that the link starts.
  ``TX_DISCARD_COUNT`` and interrupt bit 4 report them, and ``PORT_STATUS``
  shows the reset.

For one reset of port *P*, the growth of ``TX_DISCARD_COUNT`` equals the
beats for port *P* accepted at the edges from *E* to the one before *X*,
plus the payload beats for port *P* accepted from *X* on, before its next
header beat.

APB
~~~

On ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` and ``apb_irq``. The slave follows the AMBA
APB protocol with wait states (``apb_pready``) and error response
(``apb_pslverr``). An access completes with ``apb_pslverr`` high when its
address is not in the register map, and when it is to a core-side register
while the core domain is in reset or enters reset before the access
completes. A write that completes with ``apb_pslverr`` has no effect, and
a read returns 0. ``apb_irq`` is a level, high while an enabled interrupt
is pending. The registers are in `APB registers`_.

Reference sideband
~~~~~~~~~~~~~~~~~~

On ``ref_clk``, for each port: ``sbP_lfps_detect`` (in), ``sbP_phy_ready``
(in), ``sbP_lfps_send`` (out) and ``sbP_power_down[1:0]`` (out). They reach
the partition's ``sb_*`` ports directly, and their meaning is in
`Sideband`_ below.

PIPE
~~~~

For each port *P* and lane *L* (0 or 1):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
   * - ``pipeP_rxL_data``
     - 32
     - in
     - ``pipeP_rxL_clk``
   * - ``pipeP_rxL_header``
     - 4
     - in
     - ``pipeP_rxL_clk``
   * - ``pipeP_rxL_valid``
     - 1
     - in
     - ``pipeP_rxL_clk``
   * - ``pipeP_txL_data``
     - 32
     - out
     - ``pipeP_tx_clk``
   * - ``pipeP_txL_header``
     - 4
     - out
     - ``pipeP_tx_clk``
   * - ``pipeP_txL_valid``
     - 1
     - out
     - ``pipeP_tx_clk``

The words, block headers and valid follow `Link protocol as implemented`,
section "Blocks". The PHY must keep ``pipeP_rx0_clk``, ``pipeP_rx1_clk`` and
``pipeP_tx_clk`` running in P0 and may stop them in P1 to P3.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``test_mode``
     - 1 selects ``scan_clk`` for every clock and bypasses the reset
       synchronizers; 0 in functional mode
   * - ``scan_en``
     - 1 shifts the scan chains
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - bits 3:0 are the top's own chains; bits 4 *P* + 7 to 4 *P* + 4 are
       the four chains of partition ``u_portP``

Resets
~~~~~~

Each reset acts on its own domain, and no port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - clears the top's core logic, the payload pool's pointers, the header
       stores' arbiters and every partition's core logic, and puts every
       port in link reset. ``fab_tx_ready`` and every bit of
       ``fab_tx_port_ready`` are low, ``fab_rx_valid`` is low,
       and core-side APB accesses complete with ``apb_pslverr``. The
       partition's clock gate is held open, so every gated register is
       reset. Each port's link state reads 0 (link reset) with P0
       requested on ``sbP_power_down``, even from U2, within three
       reference cycles of the assertion. Until then the reference
       controller can still complete a step that it had begun, such as a
       U1 entry accepted just before the reset. After the release,
       each port stays in link reset until its PHY-side domains have taken
       the reset on a running clock, the port configuration is sent again,
       and the link enters U0 once ``sbP_phy_ready`` is high
   * - ``apb_rst_n``
     - clears the APB slave and the APB-domain registers. A core-side
       access in progress is abandoned; the core side finishes its half of
       the handshake, and the next access waits for it. An access that
       begins in the first two APB cycles after the release is held with
       wait states until the core's state has crossed, so it completes
       normally. The link is not disturbed
   * - ``ref_rst_n``
     - clears the reference controllers: the link state reads 0 for about
       three reference cycles, the timers restart, ``sbP_lfps_send`` is
       low and the PHY is requested in P0. The controller's reset state
       requests the core clock, so a stopped port restarts its clock and
       nothing from the top is lost. A port in U0, whose PHY stays ready,
       returns to U0 without a link reset, and its packets only pause. A
       port in U1, U2 or U3, whose PHY is not ready, is held in link reset
       until ``sbP_phy_ready`` rises and then enters U0
   * - port link reset (``PORT_CONTROL`` bit 0, core reset, the link state
       inactive, or link state 0 with ``sbP_phy_ready`` low)
     - clears one port's lane, transmit and tracker logic and both sides of
       its asynchronous FIFOs. Received data of the port is dropped and
       reported. The port's bit of ``fab_tx_port_ready`` is low, and
       fabric beats that reach the port are discarded and counted (see
       `Ready bits in a port reset`_). The other ports do not notice it

Partition ports
---------------

These are the ports of ``port_link`` that face the top. All of them are on
the port's ``core_clk`` unless a table says otherwise. The partition's
registers see that clock through the port's clock gate, so the handshake in
`Clock stop`_ decides when a transfer may be made.

Received words
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rx_word_valid``
     - 1
     - one word this cycle; there is no ready, and the engine takes every word
   * - ``rx_word_data``
     - 32
     - the word, first byte in bits 7:0
   * - ``rx_word_kind``
     - 2
     - 0 header word, 1 payload word, 2 last payload word, 3 payload abort
   * - ``rx_word_bytes``
     - 2
     - on a last payload word, the number of valid bytes minus one
   * - ``rx_word_error``
     - 1
     - on a last payload word, the CRC-32 failed

A header is four header words in a row (gaps allowed), word 0 carrying bytes
0 to 3 of the 128-bit entry. Only headers with a good CRC-16, a good LCW
CRC-5 and the expected sequence number are passed on. A data packet header
with a non-zero length that is not delayed is followed by its payload words;
any other packet may come between them only after a payload abort. A payload
abort (kind 3) ends a payload that a framing error cut short, and the engine
delivers the header and the whole 32-byte lines that it holds, the last one
marked as an error (see `Fabric, received packets`_). The partition also
sends an abort in the first cycle of a link reset while a payload is open,
but the engine takes no word while ``status_in_reset`` is high, and drops the
packet instead. If its delivery has begun, the delivery ends without a last
beat.

Credits make overflow impossible: the partition advertises only the buffers
that the engine has freed (see the credit return below).

Transmit words
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tx_word_valid``
     - 1
     - a word is offered
   * - ``tx_word_data``
     - 32
     - the word, first byte in bits 7:0
   * - ``tx_word_kind``
     - 2
     - 0 header word, 1 payload word, 2 last payload word
   * - ``tx_word_bytes``
     - 2
     - on a last payload word, the number of valid bytes minus one
   * - ``tx_word_ready``
     - 1
     - the word is taken in a cycle with valid and ready both high

A header is three header words (DW0 to DW2); the partition adds the CRC-16,
the sequence number and the LCW. A data packet header with a non-zero length
is followed by exactly its payload words. The engine offers the payload words
of a packet without gaps once the header has been taken, since the link
cannot pause inside a payload. The partition keeps ``tx_word_ready`` low at a
header until it holds a credit of the header's class and a free retry entry.

Retry entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``retry_write_valid``
     - 1
     - write one word of a retry entry; the store always takes it
   * - ``retry_write_entry``
     - 2
     - the entry, which is the header's sequence number modulo 4
   * - ``retry_write_word``
     - 2
     - which 32-bit word of the 128-bit entry
   * - ``retry_write_data``
     - 32
     - the word
   * - ``retry_read_valid``
     - 1
     - request one entry (one-cycle pulse)
   * - ``retry_read_entry``
     - 2
     - the entry requested
   * - ``retry_return_valid``
     - 1
     - the requested entry is on ``retry_return_data`` this cycle
   * - ``retry_return_data``
     - 128
     - the entry, shared by all ports at the top

Returns come in request order, within 7 core cycles of the request when no
other port contends, and later when one does. A port has at most four reads
outstanding. A read of an entry returns the words written to it before the
request.

Credit return
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``credit_return_valid``
     - 1
     - one receive buffer has been freed at the top (one-cycle pulse)
   * - ``credit_return_class``
     - 1
     - 0 a header entry, 1 a header entry and 1,024 bytes of payload space

The partition answers each pulse with one ``LCRD`` of that class, and after
each received ``LRTY`` it sends the current index of both classes again
(see `Retry and credit tracker`). After link reset the engine returns all of
its buffers again, 14 of class 0 and 2 of class 1.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``config_valid``
     - 1
     - a write is pending; address and data stay stable until the acknowledge
   * - ``config_address``
     - 4
     - the port register
   * - ``config_data``
     - 24
     - the value
   * - ``config_ack``
     - 1
     - one-cycle pulse: the write has been taken
   * - ``status_link_state``
     - 3
     - the link state (table below)
   * - ``status_in_reset``
     - 1
     - the port is in link reset
   * - ``status_event``
     - 4
     - one-cycle pulses: bit 0 header error (CRC-16, CRC-5, sequence or
       length), bit 1 payload CRC-32 error, bit 2 link command CRC-5 error,
       bit 3 received words dropped in link reset (see below)

``config_ack`` follows two core cycles after ``config_valid`` rises with the
clock running. The U1 and U2 enables reach the reference controller up to
three reference cycles after the acknowledge, so an entry decided under the
old enables can still start in that time. After the acknowledge of a write
to register 0 with bit 0 set, ``status_in_reset`` is high from the second
core cycle on, whatever the clock gate did before. The top relies on this to
drop the port's ready bit one cycle ahead of the reset. A write of a timer
limit (addresses 1 to 5) also waits for the reference controller's next copy
of the limits, up to about three reference cycles, counted from the end of a
reference reset if the write arrives during one. A write with resume or
suspend set waits while the previous command is still crossing to
``ref_clk``, up to about six reference cycles.

A pending ``config_valid`` restarts a stopped core clock to take the write,
so a write to a port in U1, U2 or U3 is never lost and always acknowledged.
The write alone does not start a link exit, and the link stays in its state,
so you can change the limits of a suspended port without resuming it. The
resume command starts a host-initiated exit (see `Link states`_).

Bit 3 of ``status_event`` pulses once in each port link reset during which
either lane delivered a valid word, and never while the reference controller
itself holds the reset (PHY not ready, or link inactive).

.. list-table::
   :header-rows: 1

   * - ``config_address``
     - register
     - bits
     - partition reset value
   * - 0
     - port control
     - bit 0 link reset (held while 1), bit 1 U1 enable, bit 2 U2 enable, bit
       3 resume (a command: start an exit to U0), bit 4 suspend (a command:
       enter U3)
     - 0
   * - 1
     - U1 inactivity limit
     - reference cycles of idle link in U0 before U1 entry
     - 240
   * - 2
     - U2 inactivity limit
     - reference cycles in U1 (or idle U0 with U1 disabled) before U2 entry
     - 24,000
   * - 3
     - LFPS response limit
     - tNoLFPSResponseTimeout in reference cycles
     - 48,000
   * - 4
     - Ux exit limit
     - Ux_EXIT_TIMER in reference cycles
     - 144,000
   * - 5
     - LFPS burst length
     - reference cycles of LFPS sent when waking or answering a wake
     - 1,920

The top sends all six registers after every core reset (see `Configuration
forwarding`_), so in the block every port runs with the top's reset values,
given in `Timer limits`_. The partition's own values hold only until those
writes are taken, in a testbench of the partition alone, and in the
reference controller after a reference reset alone, until its next copy of
the limits a few reference cycles later.

.. list-table::
   :header-rows: 1

   * - ``status_link_state``
     - state
   * - 0
     - link reset
   * - 1
     - U0
   * - 2
     - U1
   * - 3
     - U2
   * - 4
     - U3
   * - 5
     - exit (LFPS handshake and recovery)
   * - 6
     - inactive (an exit timed out)

Link states
~~~~~~~~~~~

The reference controller keeps the link state on ``ref_clk``, and
``status_link_state`` shows a change three to four core cycles later. Link
training is outside this block: after a port link reset the link enters U0
once ``sb_phy_ready`` is high. The partner must send at least two SKP
ordered sets after a link reset or an exit before its first packet.
Packets sent earlier can be lost. Each timer counts reference cycles from the
entry to its state, except the U0 inactivity timer. That timer restarts on
every interval in which the link is not quiet, however short, and counts
from the end of the interval as the reference controller sees it. The link
is quiet in U0 when no header is unacknowledged, no link command other than
``LUP``, no credit return and no power command is pending, nothing is
offered on ``tx_word_*`` and the receive framer is between packets or
receiving an ``LUP``. An ``LUP`` sent or received therefore leaves the link
quiet, and the ``LUP`` that each end sends after 10 us without another
packet does not hold off U1 or U2. The port's own ``LGO_U`` waits until
an ``LUP`` in flight has been sent or received. It is not sent at all if
the link has not stayed quiet since the reference controller decided on
the entry, and the timer then starts again.

.. list-table::
   :header-rows: 1

   * - state
     - event
     - outcome
   * - 0 (link reset)
     - ``sb_phy_ready`` high and the port link reset over
     - U0
   * - U0
     - quiet for the U1 inactivity limit, U1 enabled
     - the port sends ``LGO_U`` for U1
   * - U0
     - quiet for the U2 inactivity limit, U1 disabled and U2 enabled
     - the port sends ``LGO_U`` for U2
   * - U0
     - suspend command, once the link is quiet
     - the port sends ``LGO_U`` for U3, and again after each refusal until
       it is accepted or a resume cancels it
   * - U0, own ``LGO_U`` sent
     - ``LAU``
     - U1, U2 or U3 as requested. Until the answer comes, for up to 4,096
       core cycles, the port sends no packet and no link command other
       than ``LXU`` to a partner's ``LGO_U``
   * - U0, own ``LGO_U`` sent
     - ``LXU``
     - stays in U0, and the inactivity timer starts again
   * - U0, own ``LGO_U`` sent
     - neither ``LAU`` nor ``LXU`` within 4,096 core cycles
     - exit, started by the port, because the partner may have entered the
       state
   * - U0
     - the partner's ``LGO_U`` for U1 or U2
     - ``LAU`` and that state, if the state is enabled, the link is quiet
       with no ``LUP`` in flight or due, and no own request is pending;
       ``LXU`` otherwise
   * - U0
     - the partner's ``LGO_U`` for U3
     - ``LXU``
   * - U0, also with an own ``LGO_U`` sent
     - a new LFPS report (``sb_lfps_detect`` rises)
     - exit, answering the partner
   * - U1
     - U2 enabled and the U2 inactivity limit reached
     - U2, with no link command
   * - U1, U2, U3
     - LFPS report (``sb_lfps_detect``)
     - exit, answering the partner
   * - U1, U2, U3
     - resume command, the engine's ``wake_request``, a word offered on
       ``tx_word_*`` or an owed ``LCRD``; in U1 and U2 also a pending
       suspend, which passes through U0 on its way to U3
     - exit, started by the port
   * - exit
     - ``sb_phy_ready`` high, both lanes in block lock, the port's burst
       over and the partner's LFPS seen
     - U0
   * - exit started by the port
     - no LFPS from the partner within the LFPS response limit
     - inactive
   * - exit
     - the Ux exit limit reached
     - inactive
   * - inactive
     - the link reset bit, a core reset or a reference reset
     - 0 (link reset)

In an exit the port sends LFPS (``sb_lfps_send`` high) for the LFPS burst
length from the start of the exit, whether it answers the partner or starts
the exit itself, and requests P0. Where an exit meets another request, the
outcome is in `Contention outcomes`_.

.. list-table::
   :header-rows: 1

   * - state
     - ``sb_power_down``
     - core clock request
     - port link reset
   * - 0, U0, exit
     - 0 (P0)
     - on
     - in state 0 while ``sb_phy_ready`` is low
   * - U1
     - 1 (P1)
     - off
     - no
   * - U2
     - 2 (P2)
     - off
     - no
   * - U3
     - 3 (P3)
     - off
     - no
   * - inactive
     - 3 (P3)
     - off
     - held

With the request off, the core clock stops only through the handshake in
`Clock stop`_.

Clock stop
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``wake_stop_request``
     - out
     - the partition wants to stop its core clock
   * - ``wake_engine_quiet``
     - in
     - the engine has nothing in flight to the partition and sends nothing
       while this is high
   * - ``wake_request``
     - in
     - the engine needs the port (transmit data pending, credits freed); a
       pulse is enough
   * - ``wake_clock_on``
     - out
     - the port's core clock is running; made on the ungated clock

The engine raises ``wake_engine_quiet`` only while ``wake_stop_request`` is
high and it has nothing to send, and lowers it only once ``wake_clock_on`` is
high and ``wake_stop_request`` is low. The gate closes only while the
reference controller withdraws its request, the partition is idle, no
configuration write is pending, ``wake_request`` is low and
``wake_engine_quiet`` is high. Any wake source opens it again. The
partition is not idle while a link command is loaded, sent or received,
``LUP`` included, although an ``LUP`` leaves the link quiet.

The partition holds a ``wake_request`` until the link is back in U0, so the
engine may lower it as soon as the clock runs. In U1, U2 and U3 it starts an
exit, as the resume command does (see `Link states`_). A word offered on
``tx_word_*`` and an owed ``LCRD`` (a credit return taken and not yet
advertised) start the same exit in U1, U2 and U3, and the partition holds
them as wake sources until the link is back in U0. For work handed over
while the clock runs, the engine therefore only keeps offering the word.

Sideband
~~~~~~~~

On ``ref_clk``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``sb_lfps_detect``
     - in
     - the PHY receives LFPS (high for the burst)
   * - ``sb_phy_ready``
     - in
     - the PHY is in P0 with its clocks running
   * - ``sb_lfps_send``
     - out
     - the PHY sends LFPS while this is high
   * - ``sb_power_down``
     - out
     - PHY power state: 0 P0 (U0), 1 P1 (U1), 2 P2 (U2), 3 P3 (U3)

The PHY stops ``pipe_rx0_clk``, ``pipe_rx1_clk`` and ``pipe_tx_clk`` in P1, P2
and P3, and raises ``sb_phy_ready`` once they run again in P0.

Contention outcomes
-------------------

Where two requests can meet on one resource, the table gives who wins and
what the loser sees. Wherever a case is not listed, requests cannot meet.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - payload bank pair (one of four)
     - the eight port engines, the fabric link's transmit beat write and
       its delivery read (at most one waits at each pair)
     - one access a pair a cycle, in this order. A transmit beat write
       always wins, and the round-robin pointer then holds its place. Next
       come the engines' urgent requests (every receive line write, and a
       transmit line read that the engine needs within four words), then
       the delivery read, then the engines' other requests. Among engines
       the grant goes to the first requester above the last engine granted,
       wrapping round to engine 0; after core reset, and after each grant to
       the delivery read, engine 0 comes first. The grant drives address
       and write data in the same cycle. An engine asks for its receive
       write and its transmit read at the same time, each at its own pair,
       and keeps asking for each until it is granted. Where both address
       one pair, the write is asked for first. A receive write therefore
       waits at most seven other urgent grants plus the beat writes in
       between. An urgent transmit read waits the same, unless a receive
       write of its own engine comes to the same pair while it waits. The
       write is then granted in the engine's turn, and the read waits up to
       seven further urgent grants, so 15 grants in all plus the beat
       writes. A read's data stays on the bank outputs until the pair's
       next read and is taken in the cycle after the grant
   * - retry pair, write port
     - the retry writes of the eight ports
     - every word is taken into the port's staging in the cycle it
       arrives; complete entries are written round robin among the ports
   * - retry pair, read port
     - the replay reads of the eight ports
     - round robin among the ports. A port's returns come in its request
       order, within 7 core cycles of the request without contention and
       one cycle later for each grant to another port ahead of it
   * - one retry entry
     - the port's write of the entry and a replay read of it
     - the read returns the words written before the request: it waits in
       the staging until those words are in the store. The tracker never
       writes an entry that a replay can read, so the wait only covers the
       staging delay
   * - received pair, write port
     - the eight port engines writing received headers
     - round robin; an engine holds its header until granted, so each
       port's headers are written in order
   * - received pair, read port
     - the fabric link only
     - no contention
   * - fabric receive
     - the ports with a beat ready
     - one beat a cycle. The order of beats between ports is free, and each
       port's beats keep their order, with its packets not interleaved with
       each other. A bank pair's line slot or the header register is offered
       at most every other cycle (see `Fabric, received packets`_)
   * - fabric transmit
     - beats for the eight ports on one input
     - taken in the order presented; see `Fabric, packets to transmit`_
       for beats of a port in link reset or without room
   * - APB and core reset
     - an access to a core-side register and the core reset
     - the access completes with ``apb_pslverr``; the other cases are in
       `Core reset and other concurrent requests`_
   * - port clock stop
     - a configuration write, a credit return or transmit data, and the
       gate closing
     - each is a wake source, so the gate does not close while one is
       pending and opens again for one that arrives (see `Clock stop`_)
   * - link power commands
     - the port's own ``LGO_U`` and the partner's
     - the partner gets ``LXU``, and the port's own request goes on. A
       partner's ``LGO_U`` that arrives before the answer to its previous
       one has left the port, or while an accepted entry is still passing
       to the reference controller, gets no answer. An answer counts as not
       yet gone for 48 core cycles after the transmit framer takes it, the
       longest that it takes to reach the transmit pins and less than the
       round trip to a partner that answers at once. Two ``LGO_U`` sent back
       to back therefore get one answer, and one sent after the answer
       arrived gets its own
   * - link power state
     - a resume, and an entry under way (an own ``LGO_U`` or its result,
       or an accepted partner entry passing to the reference controller)
     - the resume is kept until the entry is decided. After an accepted
       entry the exit starts at once, and after a refusal the link stays in
       U0 with the suspend cancelled, so the link always ends in U0
   * - link exit
     - an LFPS report and a host exit in the same reference cycle; an exit
       that completes as a timer expires
     - the exit counts as the partner's; the exit completes and the link
       enters U0
   * - port control write
     - resume and suspend set together
     - resume wins, and the suspend is dropped
   * - received header and credits
     - the partner's headers and the port's receive buffers
     - a header arrives only with a free buffer of its class, by the credit
       rules; no order to resolve

.. include:: registers.rst
