Placements with the lane paths
==============================

Once the lane receivers, elastic buffers, FIFOs and the transmit lane path
were in the partition, both levels were placed again with the default build
folders (``make synth place timing check-floorplan`` for each level, the top
after the partition's abstract).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 / 2
     - run 5 / 6
   * - partition synthesis
     - 4,385 cells, 1,070 registers, 655 um2
     - 15,040 cells, 4,208 registers, 2,446 um2
   * - partition outline
     - 39.312 x 78.570 um, pin-limited
     - 50.544 x 100.980 um, 57.6% at the floorplan
   * - partition placed
     - 27.5%, core +273.3 ps
     - 60.5%, core +65.8 ps, lanes +601 ps or more
   * - scan
     - 4 chains of 266 and 267
     - 4 chains of 1,051, 4 lockup latches
   * - top die
     - 416.448 x 218.160 um
     - 506.304 x 239.760 um
   * - top placed
     - core +72.6 ps
     - core -13.8 ps, apb +3600.3 ps
   * - SLVT share, partition / top
     - 5.3% / 4.5%
     - 0.8% / 5.8%

Both levels meet the placement targets (core no worse than -50 ps, the
312.5 MHz clocks within 160 ps), and ``check-floorplan`` passes on both. The
partition's outline is now set by its cells, and the top's die follows from
it. The top's worst path is in a port engine, 13 cells deep with wires of
15 to 20 fF, and goes to the RTL's owner::

    -13.8  u_engine7.u_transmit.send_word[2]$_SDFFE_PP0P_/QN -> u_engine7.u_transmit.word_data[7]$_DFFE_PP_/D

The placement gate still fails in the functional mode on ``scan_out``
(``ci_gate_constraints.rst``). The top's paths to the partitions are not
timed, since the partitions have no timing view yet.

Not run: clock tree, routing, hold and power.
