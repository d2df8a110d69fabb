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
     - planned, 24,000 instances at 0.2 um2
     - as synthesized at depth 16
   * - cell area
     - 4,800 um2
     - 2,633 um2, and 327 um2 that the scan swap adds
   * - core at 58%
     - 8,276 um2
     - 5,104 um2
   * - die, height twice the width, 1.08 um margin
     - 66.0 x 132.0 um
     - 52.272 x 104.490 um

The die is rounded to the site and M5 track grid in width and to rows in
height. The north edge carries 309 pins (every port but PIPE), which at two
M5 tracks a pin with 80% of the edge usable need 39.2 um, so the cells, not
the pins, set the width.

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
     - planned, 0.2 um2
     - depth 16
     - derivation
   * - width
     - 630 um
     - 520.1 um
     - 8 partitions, 7 channels of 10.368 um (12 um at most) and
       14.688 um at each edge for the west pins and the power ring
   * - height
     - 271 um
     - 244.1 um
     - 4.32 um south gap, the partition, a 10.368 um channel and a north
       band of 124 um, rounded up to eight rows
   * - north band
     - 124 um
     - 124 um
     - the 84 um bank row with 20 um above and below for the port-engine
       row and the fabric row

The depth-16 figures are computed from the partition's outline by the
rules of the top's outline script, since no top has yet been placed with
that partition. The plan's figure of about 540 by 250 um assumed a
partition of about 55 by 110 um. The pool row is far narrower than the
die: eight banks of 16.72 um, four channels between facing pin edges and
four regfiles of 8.36 um take about 210 um.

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
     - PIPE on the south edge right below each partition's pins; each
       partition's four scan inputs and outputs on the south edge in the
       channel west of it; fabric on the north edge, centred over the pool;
       APB, sideband, ``apb_clk``, ``ref_clk``, the top's own four chains
       and the other test pins on the west edge; ``core_clk`` at the north
       centre

The top's standard cells have room. At the latest synthesis they take
10,087 um2 beside the 12,359 um2 of macros (the cell counts are in `Design
plan`, section "Size of the top"). In a north band of 520 by 124 um less
the macros that is about 19% utilization before the scan swap, so the top
is bound by the partitions' width, not by its own cells.

The CI floorplan check holds the placed design to these rules:
utilization, macro orientation and pin edges, pin sides, and routing
layers.
