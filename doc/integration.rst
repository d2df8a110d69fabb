Integration
===========

``link_top`` is a hardened block of 513.216 x 278.640 um that you place
once in the SoC. It holds the eight ``port_link`` partitions along its south
edge, the payload pool and header stores across its north band, and the
fabric link and APB slave. You connect its PIPE pins from the south, the
fabric from the north, and APB, sideband, resets and test from the west.
Its supply pins are its M8 and M9 straps.

Every figure on this page names the run it was measured in, as listed in
``runs/runs.csv``. Runs 38 and 39 are release 1.0's partition and top,
whose outline, pins and pin order every later release keeps (sign-off
``frozen``, run 89); a figure that names them was not measured again.
Release 1.5's hand-off views come from runs 88 and 89, the partition and
the top of one ``make signoff`` from a clean checkout
(``runs/release_1_5.rst``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - run
   * - ``link_top``
     - 513.216 x 278.640 um
     - 511.056 x 276.480 um, 1.08 um inside the die
     - 39
   * - ``port_link`` (eight copies, ``u_port0`` west to ``u_port7`` east)
     - 51.408 x 102.870 um
     - 49.248 x 100.710 um
     - 38

Every signal pin stands on the die edge, on M5 on the south and north
edges and on M4 on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - south
     - M5
     - 1,272
     - each port's PIPE data, header, valid and clock pins right below the
       same pins of its partition, lane 0 west and lane 1 east; each
       partition's four ``scan_in`` and four ``scan_out`` bits in the 7 um
       of the channel just west of it
   * - north
     - M5
     - 546
     - ``fab_rx_*`` over the west half of the pool row, ``core_clk`` at the
       middle of the pool row (x = 256.5 um), ``fab_tx_*`` over the east
       half
   * - west
     - M4
     - 138
     - from south to north, 5 um from each corner: ``scan_clk``,
       ``test_mode``, ``scan_en``, the top's own four chains, ``sbP_*``,
       ``ref_clk``, ``ref_rst_n``, ``core_rst_n``, ``apb_clk``,
       ``apb_rst_n``, and the ``apb_*`` bus

The partition ``u_portP`` stands with its west edge at x = 14.688 +
61.776 P um and its south edge 4.32 um above the die edge, so the PIPE pins
of port *P* lie under that span. The abstract gives every pin's exact
shape. The placement rules are in `Floorplan`, and the pin scripts are
``flow/link_top/pins.tcl`` and ``flow/port_link/pins.tcl``.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The
abstract blocks M1 to M9 over the whole outline, so you route nothing over
the block, and you reach its pins only from outside its edges.

Supply
------

``VDD`` and ``VSS`` are the block's only supplies, at 0.7 V nominal (0.63 V
at SS). The supply pins are the block's M9 straps, which run north to
south over the whole core, and its M8 straps, which run west to east
under them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - role
   * - M9
     - vertical
     - 1.6 um
     - 25 um, ``VSS`` at x = 5.28 um and ``VDD`` at x = 7.88 um, then every
       25 um (21 straps each)
     - supply pins, where the SoC feeds the block
   * - M8
     - horizontal
     - 1.6 um
     - 25 um, ``VSS`` at y = 5.28 um and ``VDD`` at y = 7.88 um, then every
       25 um (11 straps each)
     - supply pins as well, joined to M9 at every crossing
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - joins M8 to the partitions' M6 pins and the top's M6 and M5 straps

You connect the SoC's grid to every M9 strap, with bumps or with your own
M9 straps overlapping the block's at the same x positions. The M8 straps
spread the current between the M9 straps and down to the partitions and
memories. They are supply pins of the abstract too, and every one of them
is joined to each M9 strap that crosses it, so a grid that reaches every
M9 strap reaches them as well.

Static IR drop is allowed 3% per rail for the block, 1% inside a partition
and 2% at the top. The block uses 1.78% of it, with every M9 strap held at
the supply over its whole length:

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - measured
     - run
   * - partition, M1 to M6
     - 1%
     - 0.30%
     - 88
   * - top, from its rails up to the M9 straps
     - 2%
     - 1.48%
     - 89

The drop in your grid and bumps up to the M9 straps comes on top of these
figures. The memories are counted at 4 mW a bank and 1.5 mW a regfile
(see `Estimates`_).

Clocks
------

All clocks are mutually asynchronous, and the block crosses between them
internally. You may therefore drive them from independent sources and need
not relate their phases.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - what the block expects
   * - ``core_clk``
     - SoC PLL
     - 1.0 GHz
     - jitter within the constraints' uncertainty of 30 ps for setup and
       10 ps for hold
   * - ``pipeP_rx0_clk``, ``pipeP_rx1_clk``
     - PHY, recovered from each lane
     - 312.5 MHz ±300 ppm
     - running in P0, may stop in P1 to P3
   * - ``pipeP_tx_clk``
     - PHY, local
     - 312.5 MHz
     - running in P0, may stop in P1 to P3
   * - ``ref_clk``
     - SoC reference
     - 24 MHz
     - always running; it times U1 to U3 and wakes the port
   * - ``apb_clk``
     - SoC
     - 100 MHz
     - independent of ``core_clk``
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift mode only, held low in functional mode

Core insertion
~~~~~~~~~~~~~~

The block's core clock insertion at SS is at most 600 ps from its
``core_clk`` pin to every core register and memory clock pin, split into
200 ps from the pin to each partition's ``core_clk`` pin, 250 ps inside the
partition (clock mux, port clock gate and tree) and 150 ps for late
scheduled offsets. The top's own registers are balanced to the
partitions' flops.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - measured at SS
     - run
   * - ``core_clk`` pin to every core register and memory, flat
     - 600 ps
     - 317.6 to 373.8 ps
     - 89, ``make clock-tree``
   * - ``core_clk`` pin to each partition's ``core_clk`` pin
     - 200 ps
     - 163.4 to 171.6 ps
     - 89, ``make clock-tree``
   * - inside the partition, latest register of each copy
     - 250 ps
     - 194.8 to 197.1 ps
     - 89, ``make clock-tree``
   * - late scheduled offsets
     - 150 ps
     - none used; the bank requests are clocked 66.0 to 125.5 ps early
     - 71, `Scheduled clock offsets`
   * - core skew over the whole block, flat
     - 100 ps
     - 56.2 ps
     - 89, ``make clock-tree``
   * - lane and transmit insertion
     - 350 ps
     - at most 106.4 ps from the block's pin, flat; 132.6 ps in the
       partition alone, behind the driver that its constraints set;
       skew at most 5.3 ps
     - 89 and 88, ``make clock-tree``

The fabric budgets count from the mean clock arrival at the block's
registers, so you balance the ``core_clk`` branch of your fabric registers
against that arrival, and not against the block's pin. The top's core
registers arrive at 380.8 ps on average at SS (run 39). The block's
Liberty gives the shortest and longest insertion of every clock pin at
each corner (``min_clock_tree_path`` and ``max_clock_tree_path``), which
your tree builder and timer read.

Resets
------

The three resets are active low. Each asserts asynchronously at any time
and is released through two-flop synchronizers on its own clock: one for
``core_rst_n`` at the top and one in each partition on the ungated core
clock, one for ``apb_rst_n`` on ``apb_clk``, and one for ``ref_rst_n`` in
each partition on ``ref_clk``. Release each reset while its clock runs.
The synchronizers are bypassed while ``test_mode`` is 1.

Each reset acts on its own domain alone:

.. list-table::
   :header-rows: 1

   * - reset
     - clock for release
     - alone
   * - ``core_rst_n``
     - ``core_clk``
     - resets the top's core logic and every partition's, and puts every
       port in link reset; ``fab_tx_ready`` and ``fab_rx_valid`` are low,
       and core-side APB accesses end with ``apb_pslverr``
   * - ``apb_rst_n``
     - ``apb_clk``
     - resets the APB slave and its registers; the links carry on
   * - ``ref_rst_n``
     - ``ref_clk``
     - resets the reference controllers; a port in U0 returns to U0
       without a link reset

The full behaviour, with what a port does after each release, is in
`Interface`, section "Resets".

Fabric
------

The fabric link is 256 bits each way with a valid and ready handshake on
``core_clk``, registered at the block's north pins in both directions. You
have 450 ps of each cycle on your side of every fabric pin, in and out,
counted from the mean clock arrival at the block's registers. A beat moves
in a cycle in which valid and ready are both high.

Transmit beats carry a port number, and ``fab_tx_port_ready`` gives one
ready bit a port, so that a port that is stalled or in link reset holds up
no other port as long as you send for a port only while its bit is high.
The rules for ``fab_tx_ready``, ``fab_tx_port_ready`` and the beats of a
port in reset are in `Interface`, sections "Fabric, received packets" and
"Fabric, packets to transmit". Which beats a port in reset discards, and
from which edge its ready bit is low, are in `Interface`, section "Ready
bits in a port reset". Follow that page rather than this one where they
differ.

Test
----

The block is full scan. ``test_mode`` = 1 passes ``scan_clk`` to every
clock tree in place of the functional clocks and bypasses the reset
synchronizers. ``scan_en`` = 1 shifts. In functional mode hold
``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` at 0.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` / ``scan_out`` bits
     - flops a chain
     - run
   * - the top's own four
     - 3:0
     - 5,420 to 5,421
     - 39, ``make scan-shift``
   * - four of partition ``u_portP``
     - 4 P + 7 to 4 P + 4
     - 1,101 to 1,102
     - 39, ``make scan-shift``

The 36 chains hold 56,938 scan flops and 452 lockup latches (run 39). The
top's chains follow its clock tree, and a lockup latch sits wherever a
chain passes from one clock tree or branch to another, 420 of them at the
top and four in each partition. The scan flops have an inverted output, so a
chain with an odd number of inversions delivers its bits inverted at
``scan_out``; ``make scan-shift`` prints which chains invert. A full load
takes 5,421 shift cycles, 54.2 us at 100 MHz.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1, the functional clocks
held low) ``scan_clk`` runs at 100 MHz. The tester drives every input,
resets included, within 4 ns of the ``scan_clk`` edge and samples every
output within 4 ns before the next, both against the mean clock arrival at
the block's registers. Shift setup slack at SS is +4,494 ps (run 39).

Estimates
---------

The payload banks (``fakeram_256x128``) and header-store halves
(``fakeregfile_128x64``) have Liberty at the typical corner only, with
models written in this project. The constraints derate their delays by 10%
each way to stand for SS and FF. These figures rest on them and are
estimates:

- the bank read path and the early offsets of the bank requests,
- setup and hold on every path into and out of a memory, in the block's
  Liberty as well,
- the 4 mW a bank and 1.5 mW a regfile counted in the IR drop,
- any power figure that includes the memories.

The memories have no layout of their own: their cells in the block's GDS
are empty, and you place the real memories' layout in those cells.

Views
-----

``make handoff`` writes the views of both levels from the routed databases
of ``make signoff`` into ``build/handoff/port_link`` and
``build/handoff/link_top``, then reads each view back with the tool that
uses it, and fails if one cannot be read. Each folder has a
``MANIFEST.txt`` that names every file with its checksum, the commit, and
the routed files and run that it came from, and a ``readback.log``.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - read back by
   * - ``LEVEL.gds``
     - the flow's merged GDS (``6_final.gds``), which holds the standard
       cells and, for the top, the partition's layout in its eight places
     - KLayout: one top cell of the abstract's size, no empty cell but the
       memories, the partition complete in every copy
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
     - OpenROAD with the technology LEF: pins on the edges with their
       layers, supply pins, obstructions; the read-back lists every signal
       pin with its layer, edge and centre in ``LEVEL_pins.txt``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model`` in one tool run for each corner, with only that
       corner's libraries, the routed parasitics, and the functional
       constraints without drivers, the scan clock beside the functional
       clocks and the test controls free
     - the same OpenROAD run as the abstract: every pin of the abstract, clock
       arcs from every clock pin, scan arcs on ``scan_in`` and ``scan_out``
   * - ``LEVEL.v``
     - the flow's routed netlist, without supply pins
     - sta, linked against the cells' SS Liberty and, for the top, the
       memories' and the partition's, then timed with the parasitics and
       each mode's constraints
   * - ``LEVEL_supply.v``
     - ``write_verilog -include_pwr_gnd`` on the routed database, without
       taps, fill and decaps
     - sta, linked as above
   * - ``LEVEL.spef``
     - the routed layout's extraction (``6_final.spef``); the ASAP7
       platform has one set of extraction rules, so the one file serves SS,
       TT and FF
     - sta, every net with a load annotated
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` in sta on the routed netlist and parasitics at SS,
       after reading ``constraints/LEVEL.MODE.sdc`` behind the built tree
     - sta, with the netlist and parasitics: every section present and
       every port constrained

The standard cells that both levels use stand in both merged layouts, so
the top's GDS holds their shapes twice, exactly on top of one another. The
sign-off's LVS of the top passed on a GDS merged this way (run 39), and
its LVS and DRC passed with the partition's layout merged in (runs 89 and
91).

The mode constraints are written out rather than copied. The committed
files take each port budget against the register at the mean clock
arrival of the layout in hand, through a Tcl procedure of the sign-off
installation that you do not have. ``write_sdc`` turns that into a fixed
``-reference_pin`` on the routed netlist, lists every port and clock, and
needs nothing but the netlist. Apply them when you time the block's
netlist with its parasitics. They are written in sta, whose timer
sign-off also uses, because the procedure picks its register differently
in the router. On the routed top of run 26, a shift-mode file written in
the router gave 4,842 ps of setup slack at SS where the committed file
gives 4,433 ps. Written in sta, both modes give the committed files' worst
setup and hold slack at SS to the picosecond on that top. They were
written with the SS libraries, and at TT and FF the committed files can
pick another reference register.

The partition's timing views are written from
``constraints/port_link.views.sdc``, the top's from
``constraints/link_top.views.sdc``, which reads the top's functional
constraints without their ``set_driving_cell`` lines. A driver on a clock
pin would be counted into every arc of the view. The resets' bypass arcs
are disabled in both, since the SoC holds ``test_mode`` at 0 in functional
mode and the tester holds the resets still in shift.

The top's timing views model the block as one macro, with the partitions
inside it. To time the block flat, link ``link_top.v`` with
``port_link.v`` for each copy, and read ``link_top.spef`` and
``port_link.spef`` once for each copy with ``read_spef -path u_portP``.
Timed flat this way with the functional constraints, the block meets
setup at SS with 37.6 ps and hold at FF with 7.9 ps to spare, both in
``core_clk`` (run 39, ``make flat-timing``).
