Trial placement of the top
==========================

The top ``link_top`` was synthesized with ``port_link`` as a black box and
placed with the eight partitions as macros from a LEF abstract of the
partition's floorplan (``make abstract LEVEL=port_link``). The abstract came
from run 1, so the partitions are 39.3 by 78.6 um and the die is 416.4 by
218.2 um; with the full partition it grows to the planned size. The
partitions have no timing view yet, so every path into and out of them is
unconstrained.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 69,460 cells, 26,686 registers, 24,577 um2 with 12,359 um2 of
       macros
   * - floorplan
     - partitions 10.368 um apart on the south edge, four bank pairs and two
       regfile pairs in one row 114.5 um up, north band 124 um
   * - placed
     - 80,337 cells, 30.0% of the core outside macros, overflow 0.100
   * - setup, slow corner
     - core_clk +72.6 ps, apb_clk +3974.6 ps
   * - threshold voltages
     - RVT 86.6%, LVT 8.9%, SLVT 4.5%
   * - checks
     - ``check-floorplan`` passes; the placement gate finds 12,044
       unconstrained endpoints at the partitions' pins

The synthesized top has 4.6 times the 15,000 instances that the plan
estimates, most of them registers in the port engines and the header-store
staging.

Clock trees of the scan chains
------------------------------

The first stitching took each clock gate's output as a tree of its own. The
top has 466 instantiated clock gates, which gave 462 trees and 461 lockup
latches. The clock tree builder balances a gate's branch with the rest of its
clock, so a tree is now traced back through buffers, inverters and clock
gates to the clock mux or port, in both the stitching script and the check.

.. list-table::
   :header-rows: 1

   * - tree root
     - trees
     - lockup latches
   * - each clock gate
     - 462
     - 461
   * - clock mux or port
     - 2
     - 1

Not run: timing views of the partition, clock tree, routing, hold and power.
