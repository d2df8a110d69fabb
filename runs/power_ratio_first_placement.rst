Idle against full-load power of the first placed partition
==========================================================

The specification limits idle standard-cell power to 15% of full load at
SS (0.63 V, 100 C), with every port in U2 and the fabric idle. The ratio
was measured on the first placed database of the partition that holds the
lane paths, FIFOs and tracker (``build/port_link/placed.def``, 17,458
cells with 916 taps), copied aside so that later placements could not
change it under the run::

    make power-ratio LEVEL=port_link MEASURE_DEF=build/measure/port_link/placed_first.def

The whole block (eight partitions and the top's own cells) was not
measured, for the reasons given at the end.

Method
------

The script builds the partition testbench with tracing, runs its workload
once for the window marks, and then traces each window in a run of its own.

.. list-table::
   :header-rows: 1

   * - window
     - marks
     - length
     - state
   * - full load
     - ``load_start_ns`` 2042 to ``load_end_ns`` 6042
     - 4,000 ns
     - line rate both ways (``line_rate_pct`` 100.00)
   * - idle
     - ``idle_start_ns`` 8899 to ``idle_end_ns`` 10399
     - 1,500 ns
     - U2, core clock gated, PHY clocks stopped

OpenROAD reads the DEF with the cell LEFs, the SS Liberty of RVT, LVT and
SLVT, the functional constraints and the flow's placement parasitics.
``read_vcd`` annotates only the 460 ports, because it finds pins by their
hierarchical names and the synthesized netlist is flat. The script
therefore matches each register to its RTL name in the trace and sets the
activity of its output with ``set_power_activity``. All other nets take
the activity that the analysis propagates from ports and registers.

.. list-table::
   :header-rows: 1

   * - annotated from the trace
     - count
   * - ports
     - 460
   * - registers, by name
     - 4,207 of 4,212
   * - register whose name is not in the trace
     - 1 (``u_tx_framer.command_last``)
   * - lockup latches added by scan insertion
     - 4

The unmatched register exists in the placed netlist but no longer in the
RTL that the bench ran, since the transmit framer changed after this
synthesis. In the idle window the three PHY clocks have no edge at their
pins, so their clocks are deleted before the trace is read and their zero
activity propagates. The core clock runs up to the partition's gate, whose
output has no edge in that window.

Before the clock tree is built, the clock nets are taken as ideal (zero
slew). The analysis caps a pin's activity at one toggle per slew, and the
unbuffered gated clock net, with 2,120 loads, has a slew of 13.4 ns at SS,
which would count 0.12 toggles per ns at the flops instead of 2.

Results
-------

::

    standard cells (mW)        total   leakage  internal switching
    full                      20.200     0.041    11.180     8.979
    idle                       0.178     0.058     0.078     0.043

    FIGURE port_link_full_mw 20.200
    FIGURE port_link_idle_mw 0.178
    FIGURE port_link_idle_leakage_mw 0.058
    FIGURE port_link_idle_ratio_pct 0.88
    power_ratio: PASS idle is 0.88% of full load, limit 15%

.. list-table::
   :header-rows: 1

   * - group
     - full load (mW)
     - idle (mW)
   * - sequential
     - 3.715
     - 0.058
   * - combinational
     - 15.99
     - 0.111
   * - clock gate and clock muxes
     - 0.492
     - 0.010
   * - standard cells
     - 20.20
     - 0.178

Idle is 0.88% of full load. Leakage is a third of the idle power, not most
of it as planned. The rest is logic that keeps running in U2: the
reference-clock controller, and the clock request's synchronizer and gate
enable on the ungated core clock. Idle leakage is 40% above the full load's
because the kit's leakage depends on the states of the inputs.

The idle budget does not bound the threshold-voltage mix at this full load.
15% of 20.2 mW is 3.0 mW, and even all 16,542 cells at the plan's 60 nW
for an SLVT gate would leak about 1.0 mW. The specification's 32% of cells
is the tighter limit.

The run was repeated with the RTL and bench of a later commit
(``MEASURE_REVISION=facab48``), whose tracker and framers no longer hold 34
of the netlist's registers. It gave 20.207 mW, 0.179 mW and 0.89%.

A routed trial of the partition, from a later netlist with its clock trees
and 1,078 hold buffers, gave 22.84 mW at full load and 0.273 mW idle
(1.20%), with 33 registers not in the trace because the tracker's RTL had
changed since its synthesis.

Not counted
-----------

- The clock tree's buffers, which are in neither window of the placed
  database.
- Glitches, since the combinational activity is propagated and not
  simulated. The full load may therefore be too high or too low.
- The top's own cells and the whole block. The top's first placed database
  exists, but its testbench does not pass: its workload reaches a line rate
  of 93.43% against 99.5%, and with random initial values an assertion in
  ``elastic_buffer.v`` fails at 2 ns, before reset. Moreover 12,176 of the
  top's 26,743 registers have no signal in the current RTL, since the top's
  units changed after that synthesis. An estimate from that run
  (``MEASURE_ESTIMATE=1 MEASURE_INITIAL=0``) would rest on too little to
  judge by.
