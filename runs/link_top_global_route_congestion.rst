Global routing of the top
=========================

The top was taken through its clock tree and into global routing for the
first time, with the partitions still as abstracts of their floorplan. The
first two attempts did not converge and were stopped, and the north band
was made taller for the third.

What failed
-----------

With the pool row centred in a north band of 124 um (20 um above and below
the banks), the first routes overflowed by 167,500 tracks. After nine
extra iterations 17,400 tracks on 16,100 gcell edges were still over, and
the count fell by about 3% an iteration (the router's lines are in the
route excerpts of the tools folder).

Nearly all of it (11,500 of 11,550 in the report of the twentieth
iteration) was on the horizontal layers, in two columns: over the arbiter
channel and banks of pair 1 (x of 200 to 220 um) and of pair 2 (x of 270
to 300 um), from the partitions' north edge at 105 um up into the bank
row. A bank blocks M1 to M4, so only M6 runs east and west over it. The
nets in those gcells were, in this order, the partitions' retry-header
outputs on their way to the header-store staging registers, the bank read
data on its way to all eight engines and to the fabric link, and the
engines' write data to the four pairs. Every one of these buses crosses
the middle of the die.

Spreading the cells did not help. The placement density was lowered from
0.55 to 0.38, which moved the cells from the western three quarters of the
band over its whole width, and the overflow stayed the same (15,100 tracks
after nine iterations). The demand is set by the buses, not by the cells.

Fix
---

The north band was made 160 um tall, with 48 um south of the pool row and
28 um north of it, since the crowding is on the south side, where the
engines and the partition buses are. The die grew from 506.3 x 239.8 um to
506.3 x 276.5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - band 124 um, density 0.55
     - band 124 um, density 0.38
     - band 160 um, density 0.38
   * - overflow of the first routes, tracks
     - 167,509
     - 164,139
     - 121,876
   * - overflow after nine extra iterations, tracks
     - 17,383
     - 15,094
     - 490
   * - gcell edges short of tracks at the end
     - stopped
     - stopped
     - 0 (118 edges over the adjusted capacity, all with free tracks)
   * - setup WNS at global routing, slow corner
     - not reached
     - not reached
     - +49.0 ps

Not checked here: paths into and out of the partitions, which have no
timing view yet, and detailed routing. The plan's floorplan figures (a
north band of 124 um) no longer hold and need the new height.
