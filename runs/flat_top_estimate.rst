Flat timing and clock trees of the top, estimated before routing
=================================================================

The top is not routed yet. To see the flat figures early, a copy of the
top's global-routed database (``5_1_grt``, taken from a top run in progress
on the RTL of commit 5392e7e) was written out as a netlist with wires
estimated from its placement, and the eight copies of the routed partition
of run 9 (``runs/port_link_first_signoff.rst``) were read under it with
their extracted parasitics::

    make flat-timing FLAT_STAGE=5_1_grt TOP_BUILD=<top build> PARTITION_BUILD=<run 9 build>
    make clock-tree LEVEL=link_top CHECK_NETLIST=build/checks/flat_timing/link_top_5_1_grt.v \
        CHECK_SPEF=build/checks/flat_timing/link_top_5_1_grt.spef \
        CHECK_WIRES="estimated from the placement of 5_1_grt" PARTITION_BUILD=<run 9 build>

Both checks print ``INCOMPLETE`` and exit with status 2 on estimated wires,
so neither counts as passed. The top at that stage had its clock tree and
offsets but no repair after global routing, and its timing was still being
worked on, so the figures below are estimates of a top in progress. Each
corner of the flat run took about 15 minutes, the clock run about 7.

Clock trees at SS
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - limit
   * - core insertion from the top's ``core_clk`` pin, all sinks
     - 351.1 to 457.2 ps
     - 600 ps
   * - core skew, registers and memory clock pins
     - 106.1 ps (FAIL)
     - 100 ps
   * - core skew, registers alone
     - 79.1 ps (371.8 to 450.9)
     - 
   * - 16 memory clock pins
     - 351.1 (``u_received_low`` read clock) to 457.2 ps (a west bank of pair 3)
     - 
   * - arrival at each partition's ``core_clk`` pin
     - 180.6 to 200.8 ps (FAIL in every copy)
     - 150 ps
   * - core insertion inside each copy, from its pin
     - 198.2 to 201.7 ps, skew 7.0 ps
     - 300 ps, 100 ps
   * - lane and transmit insertion from the partition pins
     - 88.9 to 132.2 ps, skew 2.3 to 7.7 ps
     - 350 ps, 80 ps

The script found 80 registers below twelve early offset cells
(``offset_early_*``), clocked 296.7 to 372.3 ps from the pin, against
371.8 to 450.9 ps for the other registers. No late offset was in this run. The memory
clock pins set the core skew. The partitions' pins see the core clock 30
to 50 ps later than their budget, although the total stays within 600 ps.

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
     - -1,297.8 ps, 7,325 endpoints
     - 21.3 ps
     - -751.8 ps, 1,943 endpoints
     - 6.3 ps
   * - crossings and ``scan_out`` (``set_max_delay``)
     - -964.7 ps, 17 endpoints
     - none
     - -411.6 ps, 10 endpoints
     - none
   * - ``apb_clk``
     - 3,800.4 ps
     - 53.4 ps
     - 4,363.1 ps
     - 18.8 ps
   * - ``ref_clk``
     - 20,286.8 ps
     - 13.8 ps
     - 20,680.0 ps
     - -18.9 ps, 2 endpoints
   * - lane and transmit clocks, every port
     - 755.2 ps or more
     - 45.5 ps or more
     - 1,416.5 ps or more
     - 13.8 ps or more

The worst setup path crosses the boundary from
``u_port0/u_rx_framer.rx_word_data[19]`` to
``u_engine0.u_receive.payload_drop``. In it a top-level ``NOR2x1``
(``_059162_``) takes 1,630.9 ps, which looks like a long estimated wire on
a weak driver that the repair after global routing had not yet seen::

     163.8  701.9 ^ u_port0/output402/Y (BUFx2_ASAP7_75t_R)
    1630.9 2332.8 v _059162_/Y (NOR2x1_ASAP7_75t_L)
     160.4 2493.2 v _059163_/Y (AND2x2_ASAP7_75t_R)

The worst hold path at FF runs from ``sb0_phy_ready`` into
``u_port0/u_ref_controller.phy_ready_reg``. The constraints take the
sideband's input delay from a reference register, here one in ``u_port2``
clocked at 190.4 ps, while ``ref_clk`` reaches the capturing register in
``u_port0`` at 240.7 ps. The 50 ps between the copies' reference trees
costs the 18.9 ps. Flat timing shows it because every copy's own tree is
seen. The partition alone keeps 11.7 ps of hold on ``ref_clk`` at FF.

Not checked
-----------

Every figure here rests on estimated top wires and on a top that was still
being repaired. The routed top's flat timing and clock trees remain to be
run with ``make flat-timing`` and ``make clock-tree LEVEL=link_top`` once
its ``6_final.v`` and ``6_final.spef`` exist.
