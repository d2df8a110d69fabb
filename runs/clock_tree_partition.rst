Clock insertion and skew of the routed partition
================================================

``make clock-tree`` loads a level's routed netlist with its extracted
parasitics (``6_final.v`` and ``6_final.spef``) and the slow-corner
libraries, reads the functional constraints with propagated clocks, and
takes the derates back out, so that the figures are nominal. For each clock
it measures the latest rising arrival at every edge-triggered register and
memory clock pin, from the clock's source at the level: the top's
``core_clk`` pin for the core clock, and each partition's pin for the lane
and transmit clocks. Clock gates and lockup latches are not counted as
sinks. The registers below the cells of the scheduled offsets (``offset_*``
at the top) are listed apart: they count against the insertion limit and
are left out of the skew.

Only the partition is routed, so the run below measures the partition
alone. There the core clock is held to the partition's share of the
insertion, 300 ps from its ``core_clk`` pin through the clock mux, the
port's clock gate and the tree. The 600 ps from the top's pin, the 150 ps
to each partition pin and the 100 ps of skew across the whole block are
not measured yet. The partition has no scheduled offsets of its own.

Results
-------

The netlist is that of run 9 in ``runs/port_link_first_signoff.rst``::

    make clock-tree LEVEL=port_link CHECK_BUILD=<run 9 build>

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion at SS (ps)
     - limit
     - skew (ps)
     - limit
     - result
   * - ``core_clk``
     - 2,167
     - 212.2 to 219.2
     - 300 (partition share)
     - 7.0
     - 100
     - PASS
   * - ``pipe_rx0_clk``
     - 663
     - 112.1 to 114.5
     - 350
     - 2.4
     - 80
     - PASS
   * - ``pipe_rx1_clk``
     - 663
     - 112.4 to 115.8
     - 350
     - 3.3
     - 80
     - PASS
   * - ``pipe_tx_clk``
     - 800
     - 159.9 to 167.9
     - 350
     - 8.0
     - 80
     - PASS

The run takes under a minute. Alone, the partition's inputs carry the
constraints' ``BUFx2`` driver, whose delay is counted into these figures.
In the flat top the script measures from the arrival just inside each
partition pin, so the driver is not counted there.

A missing input stops the check::

    clock_tree: FAIL missing input build/checks/missing.spef
    FIGURE clock_tree_failed missing
    make: *** [mk/own_checks.mk:82: clock-tree] Error 1

Not checked
-----------

The flat measurement of the top (``make clock-tree LEVEL=link_top``) needs
the top's routed netlist and parasitics, which do not exist yet. Its
reading of the eight copies was tried once on the synthesized top without
wires, to test the script only: it runs in about seven minutes, and its
figures mean nothing without the top's tree.
