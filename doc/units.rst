Units and their interfaces
==========================

This page lists the RTL units of both levels, their files and the signals
between them. Names of levels, clocks, modes and top ports are fixed by the
plan. Every unit is one module in one file under ``rtl/``.

Conventions
-----------

- Verilog-2005, synthesizable, one module per file, one statement per line.
- Registers use synchronous, active-high reset inputs named ``reset`` inside
  units (the clocking units make them from the active-low pins). Only the
  reset synchronizers assert asynchronously.
- Clock muxes, clock gates, synchronizers and SRAMs are instantiated only
  through the wrappers in ``rtl/common``.
- ``ELASTIC_DEPTH`` is a parameter of ``port_link`` (even, 8 to 16, default
  12) and is never overridden at an instantiation.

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

Receive path, per lane on ``pipe_rxL_clk`` unless stated:

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``lane_receiver``
     - lane
     - input register, block lock, descrambler, SKP ordered-set detection;
       writes tagged words into the elastic buffer
   * - ``elastic_buffer``
     - lane write, transmit read
     - ``ELASTIC_DEPTH`` entries of flops; the write pointer, which crosses
       to the transmit clock, steps through a cyclic Gray sequence of length
       2 x ``ELASTIC_DEPTH``; the read pointer stays on the transmit clock and
       is binary; fill level on the read side; drop or add of one SKP word on
       command
   * - ``skp_control``
     - transmit
     - one add or drop decision per port from both lanes' fills, applied to
       both lanes in the same SKP ordered set
   * - ``rx_deskew_bond``
     - transmit
     - aligns the lanes on the SKP ordered sets, removes control blocks,
       merges data words into 64 bits (lane 0 in bits 31:0)
   * - ``rx_cdc_fifo``
     - transmit write, core read
     - asynchronous FIFO, 64-bit entries, read as 32-bit words, at most one
       a core cycle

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
       sequence number and CRC-5, CRC-32, link commands from the tracker,
       replays from the retry store, idle
   * - ``link_tracker``
     - retry and credit tracker: sequence numbers, retry entries at the top,
       ``LGOOD``, ``LBAD``, ``LRTY``, ``LCRD``, replay, both credit classes
   * - ``port_config``
     - ``config_*`` write channel, port registers, ``status_*``
   * - ``tx_cdc_fifo``
     - asynchronous FIFO from core (32-bit words) to ``pipe_tx_clk`` (read as
       pairs of words)

Transmit lanes, on ``pipe_tx_clk``:

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tx_lane_path``
     - striping, per-lane scrambling, block headers, SKP scheduler, valid low
       one cycle in 33, output registers

Reference and clocking:

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``ref_controller``
     - ``ref_clk``
     - U1, U2 and U3 entry and exit timing, LFPS handshake, sideband, core
       clock request, wake sources
   * - ``port_clocking``
     - all
     - clock muxes, the port clock gate and its enable, reset synchronizers,
       port link reset into each PHY clock, the core-domain idle handshake

Power management, core side:

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``link_power``
     - sends and answers ``LGO_U``, ``LAU`` and ``LXU``, reports link idle,
       exchanges requests with the reference controller through synchronizers

Partition ports
~~~~~~~~~~~~~~~

``rtl/port_link/port_link.v`` holds the port list; it is the contract with the
top. ``doc/interface.rst`` gives their meaning.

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
inactive). Both sides of each asynchronous FIFO are reset by it; the core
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
     - ``link_tracker`` to ``link_power``
     - no header unacknowledged, no link command or credit return pending,
       nothing offered on ``tx_word_*``, and the receive framer between
       packets

The remaining signals between ``rx_framer``, ``tx_framer`` and
``link_tracker`` are internal to those three units.

Top ``link_top`` (``rtl/link_top``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``port_engine``
     - one a port: gathers received words into 256-bit pool lines and header
       entries, scatters transmit lines into words, at most one pool access a
       cycle for its four streams, credit returns and the wake request
   * - ``header_store``
     - retry pair and received pair of ``regfile_128x64``, one round-robin
       arbiter for each port of each pair
   * - ``payload_pool``
     - eight ``sram_256x128`` as four 256-bit pairs, one arbiter a pair that
       grants and drives address and write data in the same cycle
   * - ``fabric_link``
     - 256-bit valid/ready each way, registered at the pins,
       ``fab_tx_port_ready``
   * - ``apb_registers``
     - APB slave on ``apb_clk``, register file, handshake synchronizers into
       the core and reference domains
   * - ``top_clocking``
     - the top's core clock mux, reset synchronizers
   * - ``link_top``
     - structure: eight ``port_link``, the units above, scan pass-through
