First placement of the partition
================================

The partition ``port_link`` was synthesized and placed from the RTL in the
working tree, which then held the framers, the link tracker and the clocking
and power units but not yet the lane paths or the FIFOs. The run was
``make synth place timing check-floorplan LEVEL=port_link`` with the
functional constraints ``constraints/port_link.func.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 4,385 cells, 1,070 registers, 655.0 um2
   * - scan
     - 1,066 flops replaced, 4 left plain (reset synchronizers); 4 chains
       of 266 and 267 flops
   * - outline
     - 39.312 x 78.570 um, set by the 309 north pins, not by the cells
   * - placed
     - 4,737 cells, 27.5% utilization, overflow 0.099
   * - setup, slow corner
     - core_clk +273.3 ps, pipe_rx1_clk -132.3 ps, others over +1.4 ns
   * - threshold voltages
     - RVT 85.9%, LVT 8.8%, SLVT 5.3%

The only failing path runs from a lockup latch on the ``ref_clk`` tree to the
first flop of the next chain segment on the ``pipe_rx1_clk`` tree::

    -132.3  scan_lockup_3_1/Q -> u_clocking.u_rx1_reset_sync.stage1$_DFF_P_/SI

This is a shift path. The functional constraints hold ``scan_en`` at 0, but
the scan flop's setup check on ``SI`` has no condition, so it is timed
between two clocks that have no common period. The constraints need an
exception for it (see ``ci_gate_constraints.rst``). The utilization check
fails at 27.5% against 58%, because the RTL is not complete and the north
edge sets the width.

Fixes made during this run
--------------------------

Four settings of the flow were changed after its first placement runs, which
used a throwaway netlist with the partition's ports because the partition's
RTL was not there yet.

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - 3,267 ``INVxp33`` cells after the floorplan
     - the floorplan's timing repair runs without ``set_dont_use``
     - ``set_dont_use`` at the start of the outline script, and no timing
       repair before placement (``REMOVE_ABC_BUFFERS``); setup is repaired
       after ``repair_design`` in ``flow/place_repair.tcl``
   * - no derates in ``3_place.sdc``
     - the flow's copies of the SDC are written by ``write_sdc``, which drops
       ``set_timing_derate``
     - the 5% derates are applied at every stage in
       ``flow/stage_timing.tcl``
   * - 440 port buffers in SLVT
     - ``buffer_ports`` takes the strongest smallest buffer
     - ``BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R``
   * - clock wires at 51 ohm/um
     - the platform's average wire
     - ``set_wire_rc -clock -layer M5``

Not run: clock tree, routing, hold and power.
