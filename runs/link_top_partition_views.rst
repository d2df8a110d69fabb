Top with the partition's timing views
=====================================

The partition's routed layout of commit 185a094 had written its abstract,
its Liberty at SS, TT and FF and its GDS, but had not yet published them
to ``build/port_link/views``. The top was run with copies of them
(``PARTITION_LEF`` pointed at the copy), to see the tree and the paths
across the partitions' pins before the views land. The partition is
51.84 x 103.68 um in that abstract, so the die is 516.7 x 278.6 um.

Tree against the partitions' insertion delay
--------------------------------------------

With the views loaded the tree builder counts each partition's internal
clock latency (163 to 228 ps at SS from its ``core_clk`` pin) and balances
its flops against the top's registers. The partitions' pins then come at
144 to 186 ps, and the partitions' flops between about 310 and 410 ps,
against 352 to 421 ps for the top's registers. The pins are up to 36 ps over the
150 ps budget. The balance point is set by the top's deepest branches,
which pass the engine's clock gate and then the gates of its line and
queue words; meeting the pin budget needs the top's registers about 40 ps
earlier.

Test clock
----------

Placement repair now buffers scan_clk, since the partitions' scan_clk pins
have a load in their Liberty. The partitions then got the test clock some
450 ps ahead of the top's registers in the shift mode. Hold repair padded
the partitions' outputs by up to 700 ps at SS for it, and the retry
headers from u_port0 then missed setup in the functional mode::

   396.33  586.37 v u_port0/retry_write_data[12] (port_link)
   116.94  703.31 v hold65152/Y (HB4xp67_ASAP7_75t_R)
   ...
  -135.38   slack (VIOLATED)

The partitions' scan_clk pins now hang on a copy of their core_clk branch,
buffer for buffer, fed where the muxes take scan_clk. The same paths then
meet hold in the shift mode by 114 ps, and the retry headers meet setup
in the functional mode.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow corner
     - -142.9 ps / -10,923 ps, over 265 endpoints
   * - hold WNS, fast corner
     - +2.3 ps
   * - detailed routing
     - 0 violations
   * - GDS
     - merged with the partition's GDS, no cell left empty but the memories
   * - hold buffers
     - 22,119, 1,711 um2, 9.51% of the top's 18,000 um2 of cells
   * - static drop, flow's estimate at SS
     - 2.65% on VDD, 2.70% on VSS

The failing endpoints are paths that cross a partition:

.. list-table::
   :header-rows: 1

   * - path
     - endpoints
     - worst slack, ps
   * - ``core_rst_n`` through each partition's ``tx_word_ready`` to the
       engine's transmit registers, under the 1 ns bound on the reset
     - about 250
     - -142.9
   * - a partition's ``tx_word_ready`` (583 ps after its clock pin) to the
       enable of the engine's current-line clock gate
     - 2
     - -66.4
   * - a partition's ``scan_out`` to the top's ``scan_out`` pins on the west
       edge, under the 1 ns bound of the functional mode
     - 4
     - -105.5
   * - the fabric link's early read request to a bank's write data and an
       engine's clock gate
     - 10
     - -39.2

The first three are set by the partition: its ready output follows the
raw ``core_rst_n`` through a combinational arc (470 ps at SS) and leaves
its block late, and its scan outputs are late for a bound across the die.
None of them can be mended in the top's layout alone.

Denser M5 straps
----------------

The flow's drop peaked on the rails of the dense logic along the pool row
and in the arbiter channels. The M5 straps of the top's grid were halved
in pitch, from 10.8 to 5.4 um, and the top run again (run 16).

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 10.8 um (run 15)
     - M5 at 5.4 um (run 16)
   * - static drop, VDD / VSS, flow's estimate at SS
     - 2.65% / 2.70%
     - 2.50% / 2.33%
   * - setup WNS / TNS, slow corner
     - -142.9 / -10,923 ps
     - -110.2 / -3,707 ps
   * - hold WNS, fast corner
     - +2.3 ps
     - -0.2 ps, one register of engine 4
   * - hold buffers
     - 22,119 (9.51%)
     - 22,855 (9.59%)
   * - top registers at SS, mean (range)
     - 379 ps (352 to 421)
     - 407 ps (364 to 459)
   * - partitions' core_clk pins at SS
     - 144 to 186 ps
     - 158 to 197 ps
   * - routing violations
     - 0
     - 0

The drop fell by a tenth and stays over the top's 2% share in the flow's
estimate, which takes a default activity at the slow corner. The setup
misses are still the paths across the partitions listed above.
