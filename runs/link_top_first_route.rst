First routed top
================

The top was built from the RTL of commit 1bff42a through detailed routing,
fill, extraction and the GDS merge, with the partitions still as abstracts
of their floorplan (``PARTITION_LEF=build/port_link/port_link.lef``). It is
the layout of the top's first whole sign-off run. The figures are the
flow's own, from ``6_final_report.txt`` and ``top_clocks_final.txt``, with
the extracted parasitics read once for both corners.

Detailed routing
----------------

The first route of this floorplan ended with 646 violations after four
rounds (360 spacing, 156 shorts and 102 end-of-line keep-outs on M4, the
rest on M5 and M6), all at the pin edge of the east (received) regfiles,
at x = 483.4 um. The router named them pins hemmed in by obstructions or
supply wires; its lines are in the route excerpts of the tools folder.

The regfile pins are 24 nm squares on M4, 24 nm from the regfile's own M4
supply rails. The west regfiles are mirrored, which puts their pins between
two M5 tracks, and they routed clean. The east ones sat with their pins
right on an M5 track, and the router reached them by vias whose M4
enclosure met those rails. Moving the two east regfiles 16 nm west, in a
trial on the globally routed design, left no violation, so the floorplan
now places them so.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (the top's own, without fill and taps)
     - 82,868, 14,376 um2
   * - setup WNS / TNS, slow corner, functional mode
     - +98.6 ps / 0
   * - hold WNS, fast corner, functional mode
     - +1.1 ps
   * - global routing
     - no edge short of tracks; 471 gcell edges over the adjusted capacity
   * - detailed routing
     - 0 violations after five rounds, 1,491 mm of wire
   * - top registers, core clock at SS
     - 355 to 444 ps, mean 381 ps
   * - partitions' core_clk pins at SS
     - 151 to 166 ps
   * - early registers against the top's (SS, FF)
     - -116 ps, -65 ps
   * - memory clock pins against the top's registers (SS)
     - -23 ps
   * - hold buffers
     - 15,930, 1,144 um2, 7.96% of the top's standard-cell area
   * - SLVT share of the top's cells
     - 5.8%
   * - static drop, flow's estimate at SS
     - 3.30% on VDD, 3.07% on VSS, worst in pair 2's arbiter channel

What is not met or not checked
------------------------------

The partitions' pins arrive up to 16 ps after the 150 ps budget, and the
top's registers spread over 89 ps, so with the partitions' own spread the
flat skew of 100 ps is not met. The flow's drop estimate is over the top's
2% share. It uses the slow corner and a default activity and feeds the
grid at every M9 strap; sign-off takes the bench's activity at the typical
corner. The partitions have no timing view or layout yet, so the paths
across their pins are not timed and their cells are empty in the GDS. The
scan shift mode was repaired in the flow but is not in these figures.
