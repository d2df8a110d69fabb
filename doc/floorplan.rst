Floorplan
=========

The eight partitions line the south edge of the top, ``u_port0`` in the
west to ``u_port7`` in the east, each right above its PHY's pins. Each
port's engine sits just north of its partition, and the payload pool runs
as one row of bank pairs across the north band, with the fabric link along
the north edge above it. The layout follows the data: PIPE from the south,
fabric from the north, and every port's path in its own column until it
reaches the shared pool.

Partition
---------

The partition is a 1:2 rectangle at 58% utilization. Its outline comes
from its cell area, which the outline script takes from the synthesized
netlist (with the area that the scan swap adds).

.. list-table::
   :header-rows: 1

   * - step
     - at 0.2 um2 an instance
     - at 0.148 um2 a cell
   * - cell area of 24,000 instances
     - 4,800 um2
     - 3,552 um2
   * - core at 58%
     - 8,276 um2
     - 6,124 um2
   * - die, height twice the width, 1.08 um margin
     - 66.0 x 132.0 um
     - 57.0 x 114.0 um

The 0.2 um2 average is the first estimate for ASAP7; the partition's first
synthesis with lane paths, FIFOs and tracker gave 0.148 um2 a cell, and the
full RTL's first synthesis fixes the outline. The north edge carries 309
pins (every port but PIPE); at two M5 tracks a pin with 80% of the edge
usable they need 37 um, so the cells, not the pins, set the width.

.. list-table::
   :header-rows: 1

   * - item
     - partition
   * - signal layers
     - M2 to M5
   * - power
     - M1 and M2 rails, M5 straps, pins on M6
   * - south edge
     - PIPE in lane order: lane 0 in the west half, lane 1 in the east half,
       receive and transmit of a lane together
   * - north edge
     - the core interface to the top; ``ref_clk``, sideband and scan in the
       westmost 15% of the edge

Top
---

The top's width is set by the row of partitions and its height by the
partitions plus the north band.

.. list-table::
   :header-rows: 1

   * - figure
     - at 0.2 um2
     - at 0.148 um2
     - derivation
   * - width
     - 630 um
     - 558 um
     - 8 partitions, 7 channels of 10.4 um (12 um at most) and 14.7 um at
       each edge for the west pins and the power ring
   * - height
     - 271 um
     - 253 um
     - 4.3 um south gap, the partition, a 10.4 um channel and a north band
       of 124 um
   * - north band
     - 124 um
     - 124 um
     - the 84 um bank row, the port-engine row below it and the fabric row
       above it

The plan's figure of about 540 by 250 um assumed a partition of about 55
by 110 um. The pool row is far narrower than the die: eight banks of 16.72
um, four channels between facing pin edges and four regfiles of 8.36 um
take about 210 um.

.. list-table::
   :header-rows: 1

   * - item
     - top
   * - signal layers
     - M2 to M7
   * - power
     - M8 and M9 mesh, joined to each partition's M6 pins
   * - payload pool
     - one row of four bank pairs across the centre of the north band. The
       two banks of a pair face each other, the west bank mirrored, with
       the pair's arbiter and data multiplexers in the channel between
       their pin edges. Wires to outer banks run over the banks on M5 to
       M7, since a bank blocks only M1 to M4
   * - header stores
     - the retry pair of regfiles at the west end of the row, the received
       pair at the east end, pins towards the pool
   * - pins
     - PIPE on the south edge right below each partition's pins; fabric on
       the north edge, centred over the pool; APB, sideband, ``apb_clk``,
       ``ref_clk`` and test on the west edge; ``core_clk`` at the north
       centre

The top's standard cells have room. The plan estimates 15,000 instances,
and the trial synthesis with the partitions as black boxes gave 69,460
cells (12,218 um2 without its 12,359 um2 of macros), most of them
registers in the port engines and the retry staging. In a north band of
558 by 124 um less the macros that is 22% utilization, so the top is bound
by the partitions' width, not by its own cells.

The CI floorplan check holds the placed design to these rules:
utilization, macro orientation and pin edges, pin sides, and routing
layers.
