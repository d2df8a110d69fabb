Own checks on the first routed top
==================================

The first routed top (``6_final`` of a top run on the RTL of commit
5392e7e, with its flow scripts of that time) was copied to
``build/checks/top_final`` and checked flat with the eight copies of the
routed partition of run 9 (``runs/port_link_first_signoff.rst``). The top
was placed against the partition's floorplan abstract and had no timing
view of it, so the top's own repair saw the partition as a box without
drivers or loads::

    make scan-shift LEVEL=link_top CHECK_BUILD=build/checks/top_final PARTITION_BUILD=<run 9 build>
    make xcheck LEVEL=link_top XCHECK_FROM=final CHECK_BUILD=build/checks/top_final PARTITION_BUILD=<run 9 build>
    make clock-tree LEVEL=link_top CHECK_BUILD=build/checks/top_final PARTITION_BUILD=<run 9 build>
    make flat-timing TOP_BUILD=build/checks/top_final PARTITION_BUILD=<run 9 build>

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan shift, 36 chains (four of 5,630 and 32 of the partition), 58,400
       flops, 33 lockup latches
     - PASS, no wrong bit
     - about 10 min
   * - unknown outputs after reset, 78 outputs (38 control)
     - PASS, only ``scan_out`` unknown
     - 74 s
   * - clock insertion and skew at SS
     - FAIL: core skew 110.6 ps, every partition pin above 150 ps
     - 7 min
   * - flat timing at SS and FF
     - FAIL: core setup -848.2 ps at SS and -390.2 ps at FF, hold -4.3 ps
       at FF
     - 17 to 20 min a corner

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - core insertion from the top's ``core_clk`` pin
     - 312.8 to 423.4 ps
     - 600 ps
   * - core skew, registers and memory clock pins
     - 110.6 ps
     - 100 ps
   * - core skew, registers alone
     - 85.1 ps (338.3 to 423.4)
     - 
   * - 16 memory clock pins
     - 312.8 to 354.5 ps
     - 
   * - arrival at each partition's ``core_clk`` pin
     - 154.8 (``u_port5``) to 179.1 ps (``u_port0``)
     - 150 ps
   * - core insertion inside each copy, from its pin
     - 197.3 to 201.0 ps, skew 7.0 ps
     - 300 ps, 100 ps
   * - lane and transmit insertion from the partition pins
     - 88.5 to 131.8 ps, skew 2.3 to 7.7 ps
     - 350 ps, 80 ps

The earliest memory clock pin is reached 25.5 ps before the earliest
register, and that takes the core skew past 100 ps. The 80 registers of the
early offsets (twelve ``offset_early_*`` cells) are clocked at 235.8 to
269.6 ps and are left out of the skew. No late offset was built in this
run. Every copy's pin sees the core clock 5 to 29 ps past its 150 ps
share, while the total stays 177 ps under the 600 ps limit.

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
     - -848.2 ps, 4,972 endpoints, TNS -838,056.5 ps
     - 19.8 ps
     - -390.2 ps, 258 endpoints
     - 1.1 ps
   * - crossings and ``scan_out`` (``set_max_delay``)
     - -451.6 ps, 14 endpoints
     - none
     - 59.4 ps
     - none
   * - ``apb_clk``
     - 3,594.4 ps
     - 52.6 ps
     - 4,253.9 ps
     - 13.9 ps
   * - ``ref_clk``
     - 20,664.3 ps
     - 32.3 ps
     - 21,047.7 ps
     - -4.3 ps, 1 endpoint
   * - lane and transmit clocks, every port
     - 755.2 ps or more
     - 45.5 ps or more
     - 1,419.2 ps or more
     - 13.8 ps or more

The top's own final report, which sees the partitions as boxes without
timing, read +98.6 ps of setup at SS and +1.1 ps of hold at FF. Every
failing endpoint lies on a path across the
partition boundary: 4,986 for setup at SS, 258 for setup and one for hold
at FF. Most of each corner's run time goes into listing them. The worst runs from a received word
bit of ``u_port0`` into the port engine's word queue. The partition's
output buffer drives the top's net to the engine's twelve queue words
with no buffer on the way, and the slew at the far end costs 427 ps of
setup time::

      96.4  493.5 v u_port0/u_rx_framer.rx_word_data[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      34.0  527.5 ^ u_port0/_17113_/Y (INVx1_ASAP7_75t_R)
     121.3  648.7 ^ u_port0/output394/Y (BUFx2_ASAP7_75t_R)
    1060.8 1709.5 ^ u_engine0.u_receive.g_queue_word[4].word_store[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -426.9  861.3   library setup time
            -848.2   slack (VIOLATED)

The fix belongs to the top's layout: it needs the partition's timing views
(``make views``) in its repair, so that the nets driven by the partition
get buffers. The 14 ``set_max_delay`` misses are chain ends from the
partitions to ``scan_out``, on the same kind of unbuffered net.

The hold miss at FF is the one seen in ``flat_top_estimate.rst``: the
constraints take the sideband input's delay from a reference register in
``u_port1``, clocked at 173.6 ps, while ``ref_clk`` reaches
``u_port0/u_ref_controller.phy_ready_reg`` at 205.3 ps. The core hold
margin of 1.1 ps at FF is also below the 4 to 6 ps that flat timing reads
inside a block against the block alone.

Not checked
-----------

The top was routed against the partition's floorplan abstract, and the
partition netlist under it is run 9's. Pin positions follow the same pin
script in both, but the pair was not built as one hand-off. The shift
simulation has no delays.
