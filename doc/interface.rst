Interface
=========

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
abort (kind 3) ends a payload that was cut short by a link reset or a framing
error, and the engine drops what it holds of it.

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

The partition answers each pulse with one ``LCRD`` of that class. After link
reset the engine returns all of its buffers again, 14 of class 0 and 2 of
class 1.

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
     - one-cycle pulses: bit 0 header error (CRC-16, CRC-5 or sequence), bit
       1 payload CRC-32 error, bit 2 link command CRC-5 error, bit 3 received
       data dropped in link reset

A pending ``config_valid`` is a wake source: the partition restarts its core
clock to take the write, so a write to a port in U3 is never lost and always
acknowledged.

.. list-table::
   :header-rows: 1

   * - ``config_address``
     - register
     - bits
   * - 0
     - port control
     - bit 0 link reset (held while 1), bit 1 U1 enable, bit 2 U2 enable, bit
       3 resume (a command: start an exit to U0), bit 4 suspend (a command:
       enter U3)
   * - 1
     - U1 inactivity limit
     - reference cycles of idle link in U0 before U1 entry
   * - 2
     - U2 inactivity limit
     - reference cycles in U1 (or idle U0 with U1 disabled) before U2 entry
   * - 3
     - LFPS response limit
     - tNoLFPSResponseTimeout in reference cycles
   * - 4
     - Ux exit limit
     - Ux_EXIT_TIMER in reference cycles
   * - 5
     - LFPS burst length
     - reference cycles of LFPS sent when waking or answering a wake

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
     - the engine needs the port (transmit data pending, credits freed)
   * - ``wake_clock_on``
     - out
     - the port's core clock is running; made on the ungated clock

The engine raises ``wake_engine_quiet`` only while ``wake_stop_request`` is
high and it has nothing to send, and lowers it only once ``wake_clock_on`` is
high and ``wake_stop_request`` is low. The gate closes only while the
reference controller withdraws its request, the partition is idle, no
configuration write is pending, ``wake_request`` is low and
``wake_engine_quiet`` is high. Any wake source opens it again.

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
