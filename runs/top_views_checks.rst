Own checks on the top routed with the partition's views
=======================================================

The top was routed again with the partition's abstract and Liberty views
of commit 185a094 (``link_top_partition_views.rst``), from commit acfe7e9
with the top's flow scripts of that time. Its ``6_final`` netlist and parasitics and its chain report were
copied to ``build/checks/top_views``, and the checks read the routed
partition that wrote those views, whose netlist is the one in the views::

    make flat-timing TOP_BUILD=build/checks/top_views PARTITION_BUILD=<185a094 build>
    make clock-tree LEVEL=link_top CHECK_BUILD=build/checks/top_views PARTITION_BUILD=<185a094 build>
    make scan-shift LEVEL=link_top CHECK_BUILD=build/checks/top_views PARTITION_BUILD=<185a094 build>
    make xcheck LEVEL=link_top XCHECK_FROM=final CHECK_BUILD=build/checks/top_views PARTITION_BUILD=<185a094 build>

The partition's latest routed database (commit 54125fe, whose whole
sign-off passed) was checked alone as well.

.. list-table::
   :header-rows: 1

   * - check
     - first routed top (``top_first_routed_checks.rst``)
     - top with the partition's views
   * - flat setup WNS, SS
     - -848.2 ps, 4,986 endpoints
     - -90.9 ps, 296 endpoints, TNS -7,827.7 ps
   * - failing setup endpoints across the boundary, SS
     - 4,986
     - 217
   * - flat setup WNS, FF
     - -390.2 ps
     - met, 271.7 ps on ``core_clk``
   * - flat hold WNS, SS / FF
     - 19.8 / -4.3 ps
     - 12.5 / 1.4 ps
   * - core insertion from the top's pin
     - 312.8 to 423.4 ps
     - 334.1 to 404.8 ps
   * - core skew, memories included
     - 110.6 ps (FAIL)
     - 70.7 ps
   * - arrival at the partitions' ``core_clk`` pins
     - 154.8 to 179.1 ps (FAIL)
     - 153.1 to 199.4 ps (FAIL)
   * - scan shift, 36 chains
     - PASS, 58,400 flops
     - PASS, 57,872 flops (four top chains of 5,630)
   * - unknown outputs after reset, routed netlists
     - PASS, ``scan_out`` listed
     - PASS, ``scan_out`` listed

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - path group
     - setup WNS SS
     - hold WNS SS
     - setup WNS FF
     - hold WNS FF
   * - ``core_clk``
     - -90.8 ps, 290 endpoints
     - 12.5 ps
     - 271.7 ps
     - 1.4 ps
   * - crossings and ``scan_out`` (``set_max_delay``)
     - -90.9 ps, 6 endpoints
     - none
     - 364.3 ps
     - none
   * - ``apb_clk``
     - 3,945.9 ps
     - 54.5 ps
     - 4,434.9 ps
     - 17.7 ps
   * - ``ref_clk``
     - 20,662.9 ps
     - 50.5 ps
     - 21,125.6 ps
     - 18.6 ps
   * - lane and transmit clocks, every port
     - 833.7 ps or more
     - 50.4 ps or more
     - 1,397.6 ps or more
     - 15.1 ps or more

With the views in the top's repair the nets that the partitions drive are
buffered, and the worst boundary path improved from -848.2 to -72.1 ps
(``u_header_store.retry_return_data[105]`` into
``u_port7/u_tx_framer.replay_entry[105]``). The worst setup path of all is
a chain end, ``u_port7/u_tx_fifo.words[3][12]`` to ``scan_out[33]``, at
-90.9 ps against its one-cycle bound. Of the 296 failing endpoints at SS,
217 lie on paths across the boundary and 79 inside the top. The top's own
final report, with the partitions as timing views, read -164.7 ps of setup
(TNS -23,452.8 ps) at SS and the same hold as flat timing (12.5 ps at SS,
1.4 ps at FF). Flat timing reads setup 74 ps better than the views do. FF
meets setup and hold everywhere, and the sideband hold miss of the first
routed top is gone.

The core hold margin at FF is 1.4 ps, below the 4 to 6 ps by which flat
timing has read hold inside a block worse than the block alone, and the
boundary's worst hold is 14.2 ps (``u_port0/u_tx_framer`` into the header
store's staging registers).

Clock trees at SS
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - core insertion, all 39,189 sinks
     - 334.1 to 404.8 ps
     - 600 ps
   * - core skew
     - 70.7 ps (memories 334.1 to 393.5, registers 340.7 to 404.8)
     - 100 ps
   * - arrival at each partition's ``core_clk`` pin
     - 153.1 (``u_port3``, ``u_port4``) to 199.4 ps (``u_port7``)
     - 150 ps
   * - core insertion inside each copy, from its pin
     - 202.1 to 205.3 ps, skew 14.5 ps
     - 300 ps, 100 ps
   * - lane and transmit insertion from the partition pins
     - 88.7 to 102.7 ps, skew 3.8 to 4.3 ps
     - 350 ps, 80 ps

The 80 registers of fifteen early offset cells are clocked at 239.6 to
313.2 ps and left out of the skew. The tree now meets the skew limit, but
every partition pin still sees the core clock 3 to 49 ps past its 150 ps
share. The total stays 195 ps under the 600 ps limit, so the miss is one of
the budget's split, which puts 150 ps on the top's side of the pin.

Partition alone, commit 54125fe
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, chains of 1,104, 1,105, 1,105 and 1,105 flops (4,419), 4
       lockup latches, no wrong bit
   * - unknown outputs after reset, routed netlist
     - PASS, 7 data or test outputs listed, none with its valid high
   * - ``core_clk``
     - 220.4 to 235.0 ps, skew 14.6 ps (share 300 ps)
   * - ``pipe_rx0_clk``, ``pipe_rx1_clk``
     - 106.5 to 113.3 ps, skew 3.2 and 4.3 ps
   * - ``pipe_tx_clk``
     - 124.8 to 129.9 ps, skew 5.1 ps

The RTL of commit ff3bafb passes the reset check at both levels: no
output of the top is unknown, and six data outputs of the partition are,
with their valids low.
