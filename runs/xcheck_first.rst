Unknown outputs after reset, first runs
=======================================

``make xcheck`` simulates a level in four states with every clock running,
holds ``core_rst_n``, ``ref_rst_n`` and ``apb_rst_n`` low for eight
reference cycles, releases them, waits sixteen reference cycles and then
samples every output on each falling ``core_clk`` edge for 1 us. All other
inputs are held idle (data and valids at 0, ``sb_phy_ready`` and
``fab_rx_ready`` at 1, ``test_mode`` and ``scan_en`` at 0). An output that
is X or Z in any sample is listed. A control output (valid, ready, request,
state, ``apb_pslverr``, ``apb_pready``, ``apb_irq``, sideband, wake and
status) fails the check. An output named ``PREFIX_*`` beside an output
``PREFIX_valid`` (and ``apb_prdata`` beside ``apb_pready``) is data, and it
fails only when it is unknown while its valid is not 0. The scan outputs
are listed without failing, since nothing reads them in functional mode.

The RTL runs were made on a clean export of commit 8671a47, the netlists
are the synthesis outputs in ``build/LEVEL/synth`` and the routed partition
of run 9 (``runs/port_link_first_signoff.rst``). Each run takes 5 to 20
seconds.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and source
     - outputs (control)
     - control unknown
     - data or test outputs listed
     - result
   * - ``port_link`` RTL
     - 27 (14)
     - 0
     - 6: ``rx_word_data``, ``_kind``, ``_bytes``, ``_error``,
       ``retry_write_entry``, ``retry_read_entry``, each with its valid low
     - PASS
   * - ``port_link`` synthesized netlist
     - 27 (14)
     - 0
     - 8: the six above and ``retry_write_word``, ``retry_write_data``
     - PASS
   * - ``port_link`` routed netlist (run 9)
     - 27 (14)
     - 0
     - 9: the eight above and ``scan_out``, which follows the last flop of
       each chain
     - PASS
   * - ``link_top`` RTL with the partition RTL
     - 78 (38)
     - 0
     - 5: ``fab_rx_data``, ``_port``, ``_header``, ``_last``, ``_bytes``,
       with ``fab_rx_valid`` low
     - PASS
   * - ``link_top`` and ``port_link`` synthesized netlists
     - 78 (38)
     - 0
     - 6: the five above and ``fab_rx_error``
     - PASS

The commands were::

    make xcheck LEVEL=port_link
    make xcheck LEVEL=port_link XCHECK_FROM=synth
    make xcheck LEVEL=port_link XCHECK_FROM=final CHECK_BUILD=<run 9 build>
    make xcheck LEVEL=link_top
    make xcheck LEVEL=link_top XCHECK_FROM=synth

Check on a bad input
--------------------

A copy of the RTL in ``build/checks/bad/rtl_reset`` had one line removed in
``link_tracker.v``: the reset of the retry tracker's ``replay_state``. The
check failed on it::

    retry_read_valid         control                     599           -    980.137  FAIL
    retry_read_entry         data (retry_read_valid)     1000         599    980.137  FAIL
    xcheck: FAIL unknown after reset: retry_read_valid retry_read_entry
    make: *** [mk/own_checks.mk:47: xcheck] Error 1

In RTL simulation most single removed resets do not show at the outputs.
Of the first 60 reset assignments of the partition removed one at a time,
only ``replay_state`` in ``link_tracker.v`` and ``phy_reset_request`` in
``port_clocking.v`` left an output unknown. A case statement or an ``if``
on an unknown value takes a known branch in Verilog, so most registers
recover within a cycle of reset. The netlist runs do not have that
optimism and are the stronger check.

Not checked
-----------

The top's routed netlist does not exist yet. The runs hold the PHY ready
and the fabric idle, so they cover the state after reset, not states that
only traffic reaches.
