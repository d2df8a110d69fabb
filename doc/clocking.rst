Clocking
========

The block has six kinds of clock, all mutually asynchronous. The core clock
is shared by the top and the eight partitions; every port has two recovered
lane clocks and one transmit clock of its own; the reference clock never
stops and times the low-power states. The SDC names each clock after its
source port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (top port)
     - partition pin
     - frequency
     - SDC period
     - setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 1.0 GHz, SoC PLL
     - 1.000 ns
     - 30 / 10 ps
   * - ``pipeP_rx0_clk``, ``pipeP_rx1_clk``
     - ``pipe_rx0_clk``, ``pipe_rx1_clk``
     - 312.5 MHz ±300 ppm, recovered
     - 3.199 ns
     - 100 / 10 ps
   * - ``pipeP_tx_clk``
     - ``pipe_tx_clk``
     - 312.5 MHz, PHY local
     - 3.200 ns
     - 100 / 10 ps
   * - ``ref_clk``
     - ``ref_clk``
     - 24 MHz, always running
     - 41.667 ns
     - 100 / 10 ps
   * - ``apb_clk``
     - none
     - 100 MHz
     - 10.000 ns
     - 100 / 10 ps
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz, shift only
     - 10.000 ns
     - 100 / 10 ps

The receive period carries the +300 ppm edge (3.2 ns / 1.0003). In the
``func`` mode (``test_mode`` = 0, ``scan_en`` = 0) every clock but
``scan_clk`` is active; in the ``shift`` mode (``test_mode`` = 1,
``scan_en`` = 1) only ``scan_clk`` is, at 100 MHz.

Every functional clock enters its level through a ``clock_mux`` that
selects ``scan_clk`` when ``test_mode`` is 1. The top's core clock mux
serves only the top's own registers and SRAMs; each partition takes
``core_clk`` ahead of it and has its own mux, followed by the port's clock
gate and then its tree.

Input and output budgets
------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - external delay
   * - PIPE receive
     - its lane clock
     - input 1.3 ns max, 0.2 ns min
   * - PIPE transmit
     - the port's transmit clock
     - output 1.3 ns, hold 0.2 ns
   * - fabric, both ways
     - ``core_clk``
     - 450 ps; both directions are registered at the pins
   * - APB
     - ``apb_clk``
     - 5 ns
   * - reference sideband
     - ``ref_clk``
     - 20 ns

Insertion delay and skew
------------------------

The core insertion target is 600 ps at SS from the ``core_clk`` pin of
``link_top`` to every core register and SRAM clock pin, late offsets
included. It is split as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - limit
     - derivation
   * - top pin to each partition's ``core_clk`` pin
     - 200 ps
     - the pin sits at the north centre, and the farthest partition pin is
       about 370 um away (230 um across, 140 um down); a buffered trunk on
       M6 and M7 of SLVT buffers reached the partition pins at 163 ps at
       global routing and 182 to 196 ps routed, about 50 ps a 100 um at SS
   * - inside the partition
     - 250 ps
     - mux, clock gate and a tree of about four levels to some 2,100 flops,
       which the routed partition reaches at 190 to 228 ps
   * - late scheduled offsets
     - 150 ps
     - the capture registers of the bank reads, the only late offsets

The first split gave 150 ps to the trunk and 300 ps to the partition, on an
estimate of 30 ps a 100 um for the trunk. The routed top needed more than
that, while the partition used less than 230 ps, so 50 ps moved from the
partition's share to the trunk's. The total is unchanged.

The top's own registers are balanced to the partitions' flops, which the
first two segments place at about 450 ps. The lane and transmit clocks have
350 ps from the partition pin. Skew is 100 ps on the core clock across the
whole block measured flat, and 80 ps on the lane and transmit clocks,
scheduled offsets aside.

Scheduled offsets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - offset
     - hold cost
   * - bank arbiter to bank address, enables and write data
     - request and pointer registers clocked early, at most 150 ps
     - on every bank input pin, write data included, since the grant
       selects the data; padded on the one-hot select nets ahead of their
       fan-out, with the setup path timed with the pads
   * - bank read (218 ps, 240 ps with the typical-only derate) to its
       capture registers
     - capture registers clocked late, at most 150 ps
     - small, since the clock-to-output is 218 ps at every corner
   * - framer lock loop
     - entry and exit legs only
     - per port, measured

The lock loop closes on one register, so no offset can shorten it; it must
fit one cycle at SS by itself. Every offset, with its path, reason and the
hold buffers it cost at FF, goes into the offset table of the hand-off. The
bank figures rest on the typical-only SRAM model and are estimates.

Clock gate and clock stop
-------------------------

The port's gate enable is made on the ungated core clock. It is the OR of
the synchronized clock request from the reference controller and the
partition's core reset, and its synchronizer resets to 1, so the clock runs
at power-up and during every core reset. The reference controller's reset
state also requests the clock.

The clock stops only through the handshake in `Interface`, section "Clock
stop": the controller withdraws its request, the partition reports idle,
no configuration write is pending, and the port engine reports quiet and
sends nothing until the clock runs again. A wake source (LFPS, a pending
configuration write, the engine's wake request for transmit data or freed
credits) opens the gate again. A configuration write only runs the clock
until it is taken, and leaves the link in its low-power state.

The gate's test enable is ``scan_en``. Shift therefore clocks every gated
register, while capture still tests the enable logic.

Wake path
~~~~~~~~~

From U2, an LFPS report must restart the port's core clock with the
receiver ready within 0.5 us, which is 12 reference cycles.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``sb_lfps_detect`` into the sideband input register
     - 1 reference cycle
   * - controller state (exit) and clock request register
     - 1 reference cycle
   * - first flop of the synchronizer on the ungated core clock, by phase
     - 0 to 1 core cycle
   * - second flop, gate enable register, first edge through the gate
     - 3 core cycles
   * - total
     - 2 reference cycles and 3 to 4 core cycles, 86 to 88 ns

The PHY's clocks are requested in the same reference cycle (P0 on
``sb_power_down``). The margin of about 10 reference cycles is left for the
PHY and for the exit handshake; the testbench measures the wake time from
the LFPS report to the first core edge.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - crossing
   * - lane clock
     - transmit clock
     - elastic buffer; the write pointer crosses in a cyclic Gray code of
       length 2 x ``ELASTIC_DEPTH``, the read pointer stays binary
   * - transmit clock
     - core
     - ``rx_cdc_fifo``, asynchronous FIFO with Gray pointers
   * - core
     - transmit clock
     - ``tx_cdc_fifo``, asynchronous FIFO with Gray pointers
   * - core and reference
     - each other
     - ``sync_bit`` on request and acknowledge levels, listed in `Units and
       their interfaces`, section "Power, configuration and reference
       handshakes"
   * - core
     - lane and transmit clocks
     - the port link reset, one ``sync_bit`` into each clock, and an
       acknowledge back from each once a clock edge has applied it
   * - lane clock
     - core
     - block lock through ``rx_cdc_fifo``, and the flags of words dropped in
       link reset into ``port_config``
   * - APB
     - core and reference
     - handshake synchronizers; data held stable until acknowledged
   * - core
     - APB
     - ``apb_irq`` through a two-flop synchronizer
   * - any reset
     - its domain
     - ``reset_sync``, asserted asynchronously, released after two edges,
       bypassed by ``test_mode``

No signal crosses without one of these, and no chain of scan flops ends on
a synchronizer's first stage.
