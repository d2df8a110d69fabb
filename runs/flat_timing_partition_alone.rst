Flat timing, partition alone
============================

``make flat-timing`` times the top with every partition copy flat, once at
SS and once at FF, each corner in a session of its own. It reads the top's
routed netlist and each copy's netlist, links ``link_top``, reads the top's
parasitics and the partition's parasitics once for every copy (``read_spef
-path u_portN``), and applies the top's functional constraints with
propagated clocks. The top's constraints see each partition as a block, so
the script adds each copy's own clock crossings with the bounds that the
partition's constraints give them. It reports setup and hold WNS, TNS and
failing endpoints of every path group, and the worst paths through the
partition pins.

The top has no routed netlist and parasitics yet, so the check falls back
to timing the partition alone with its own constraints, prints
``INCOMPLETE`` and exits with status 2. Nothing across the hierarchy is
checked by this run, and the check counts as failed until the top is
routed.

Results
-------

The partition is that of run 9 in ``runs/port_link_first_signoff.rst``,
with the flow's own extraction::

    make flat-timing PARTITION_BUILD=<run 9 build>

.. list-table::
   :header-rows: 1

   * - path group
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS FF (ps)
   * - ``core_clk``
     - 57.5
     - 39.6
     - 318.9
     - 13.8
   * - crossings (``set_max_delay``)
     - 557.8
     - none
     - 767.2
     - none
   * - ``pipe_rx0_clk``
     - 1,054.2
     - 50.3
     - 1,420.4
     - 15.3
   * - ``pipe_rx1_clk``
     - 1,048.7
     - 49.7
     - 1,440.9
     - 15.7
   * - ``pipe_tx_clk``
     - 755.2
     - 45.4
     - 1,402.9
     - 11.0
   * - ``ref_clk``
     - 19,320.5
     - 42.0
     - 19,455.1
     - 11.7

TNS is 0 in every group at both corners. Each corner takes about 45
seconds. The worst hold, 11.0 ps on ``pipe_tx_clk`` at FF, leaves 5 to 7
ps above the 4 to 6 ps by which flat timing has read hold inside a block
worse than the block alone.

Not checked
-----------

Every path across the partition boundary, the top's own paths and the
copies' clock arrivals from the top's tree. The reading of the top with
eight copies was tried once on the synthesized top without wires, to test
the script only: about ten minutes a corner, with figures that mean
nothing without the top's tree.
