Buffers and hold cells of release 1.1's top
=============================================

Release 1.1's top has 54,958 cells after synthesis and 111,311 placed
standard cells, taps, fill and decaps apart. This record says which step
put in the 55,858 repeaters and delay cells among them, which nets they
drive, and why, before the flow is changed. It was measured on the top
rebuilt from the committed flow (run 53), which gives run 39's 111,311
cells, with ``make buffer-causes`` and ``make hold-needs``.

``make buffer-causes`` finds the stage database in which each repeater
first stays and reads its step from the name the step gives it. It groups
each repeater by the final sinks of its tree of repeaters, and gives the
routed wire that the repeaters drive and the layers it takes. ``need`` is
the number of repeaters that each tree's span asks for at the delay-optimal
spacing of BUFx4 on the layers that the group's long nets take, at SS.

By step
-------

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - um2
     - of which delay cells
   * - port buffering
     - 1,694
     - 116.0
     - 830
   * - design repair in timing-driven global placement
     - 24,465
     - 2,251.6
     - 684
   * - design repair at placement (slew, load, fanout, length)
     - 457
     - 44.9
     - 2
   * - setup repair at placement
     - 3,461
     - 293.9
     - 291
   * - clock tree and its hooks
     - 1,937
     - 506.1
     - 7
   * - setup repair after the tree
     - 4,544
     - 390.1
     - 408
   * - hold repair after the tree
     - 4,967
     - 424.0
     - 4,927
   * - design repair at global routing (slew, load, fanout)
     - 6,005
     - 528.3
     - 0
   * - design repair at global routing (wire length)
     - 2,023
     - 212.0
     - 0
   * - setup repair at global routing
     - 506
     - 45.2
     - 0
   * - hold repair at global routing
     - 5,773
     - 470.2
     - 0
   * - repair after detailed routing
     - 0
     - 0
     - 0
   * - synthesis, scan stitching and the scan enable's repair
     - 26
     - 1.8
     - 1

Delay cells that the setup and port steps put in are buffers that the
session after the tree resized to HB cells, where those are free.

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - delay cells
     - um2
     - routed wire, mm
     - per mm
     - span, median um
     - need
   * - bank data and addresses
     - 13,380
     - 53
     - 1,244.2
     - 452.0
     - 29.6
     - 118
     - 1,130
   * - header and retry
     - 6,924
     - 772
     - 667.4
     - 230.0
     - 30.1
     - 241
     - 1,022
   * - port words to and from the partitions
     - 5,978
     - 278
     - 557.8
     - 225.0
     - 26.6
     - 276
     - 884
   * - scan enable and chains
     - 6,067
     - 472
     - 510.8
     - 85.4
     - 71.0
     - 166
     - 203
   * - PHY and sideband ports
     - 5,387
     - 2,476
     - 455.4
     - 23.4
     - 229.7
     - 4
     - 65
   * - fabric link
     - 3,152
     - 1,373
     - 267.0
     - 53.0
     - 59.5
     - 14
     - 106
   * - clock tree
     - 1,946
     - 0
     - 507.2
     - 122.3
     - 15.9
     - 51
     - 19
   * - clock-gate enables
     - 436
     - 3
     - 41.3
     - 22.8
     - 19.1
     - 119
     - 19
   * - resets
     - 85
     - 8
     - 8.2
     - 2.5
     - 34.5
     - 270
     - 12
   * - other (engines, register blocks, top glue)
     - 12,503
     - 1,715
     - 1,024.7
     - 213.2
     - 58.6
     - 10
     - 189
   * - all
     - 55,858
     - 7,150
     - 5,284.0
     - 1,429.6
     - 39.1
     -
     - 3,649

The delay-optimal spacing of BUFx4 at SS is 140 um on M4, 155 on M5, 230
on M6 and 205 on M7, and 115 um at the wire values that the estimates
before routing take. The long data nets route about a third of their
length on M6 and M7 and take 71 to 76% of the estimate's resistance per
micron at the same capacitance. The scan chains are the only long nets
that stay on M2 and M3.

Causes
------

Distance explains 3,649 of the 55,858 cells. Only the clock tree and the
clock-gate enables are buffered at about what their spans ask for.

Repair against switching neighbours. The design repair inside
timing-driven global placement kept 24,465 buffers (``GPL-0107
Timing-driven: repair_design delta area: 2786.880 um^2 (+23.64%)``), and
the design repair at global routing added 8,028 more, reporting::

    [INFO RSZ-0037] Found 4943 long wires.
    [INFO RSZ-9972] Found 8240 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 9980 buffers in 9505 nets.

The router's repair also cures nets that neighbours could disturb: nets
into the partitions and wires over them, which at the top is most of the
bank, header and port-word nets. No limit asks for that cure, and the
sign-off times no crosstalk. A trial placement with only that cure left
out (run 54) kept 7.10% of area in the placement's repair instead of
24.34%, and had 67,545 cells after placement against 88,498.

Wire estimate. Priced at the platform's average, between M2 and M3, long
nets get repeaters every 115 um where their routed layers need one every
140 to 230 um. That accounts for about a fifth more repeaters on the long
data nets, not their fourfold excess. A trial that also estimated signal
wires on M4 and M5 (run 55) had 65,766 cells after placement.

Placement density. At 0.38 the cells spread over the whole north band, so
the engines' and stores' logic lies far from the partitions and banks
that it serves. A trial at 0.55 (run 56) had 65,023 cells after placement
and better setup slack, but global routing overflowed by 446 tracks, and
by 1,599 after hold repair.

Hold repair on estimated wires. After the tree the partitions' scan_clk
pins were timed on estimated wires up to 90 ps later than they route
(``runs/link_top_hold_cells.rst``), and the repair padded their lane
inputs. The repair at global routing could use only BUFx2 and BUFx4,
since the flow bars the delay cells there, and put 5,773 of them on 458
endpoints, going on after the worst endpoint was met. The PHY group's
5,387 cells at 230 a millimetre on spans of 4 um are these strings on the
pass-through PHY pins.

Setup margin. Setup repair at placement, after the tree and at global
routing added 8,511 buffers with a 10 ps margin, and took out 11,960 in
the same steps. Its share follows the buffers that the design repair put
on the same nets, so it was not changed on its own.

Hold strings that the routed wires do not need
----------------------------------------------

``make hold-needs`` times each hold string's worst early path through each
of its loads in the functional and shift modes at SS and FF, one corner a
session with the routed parasitics of that corner, and fails when a load
that reaches a check has no path. On run 53::

    hold_needs: class                strings  cells  area um2  share  binding     median   worst asked um2 removable  no path
    hold_needs: scan hops                513    522     31.05  0.18%  func FF     -21.70    5.12      0.33     29.54     0.00
    hold_needs: early offset group        74    163     12.23  0.07%  func FF     -24.70   49.74      2.50      4.05     0.00
    hold_needs: bank select pads           7      7      0.71  0.00%  func FF     -53.46  -37.85      0.00      0.71     0.00
    hold_needs: functional paths        6333  12271    980.10  5.74%  func FF      -7.93  166.01    156.39    499.29     1.05
    hold_needs: all strings             6927  12963   1024.09  6.00%  func FF      -8.72  166.01    159.22    533.60     1.05

The functional class agrees with ``runs/link_top_hold_cells.rst`` to
within 1 ps of need and 1 um2 of asked area. With one corner loaded, the
shift mode's port delays count from a register 0.9 ps later than the one
that the flow picks over both corners, which lowers the lane pins' needs
by that much. 533.6 um2 of the 1,024.1 um2 pad paths that keep the 5 ps
margin without them, and the margin asks for 159.2 um2.

Not checked
-----------

Slew, load and fanout repairs share one name, so they are not told apart.
A resized cell keeps the step of the buffer that it was. The need by
distance ignores fanout, load and hold, and prices wire by Elmore delay
without vias. The trials of runs 54 to 56 used settings on the command
line, not committed ones, and went no further than placement (run 56
through global routing).
