Functional hold cells of the top
================================

The classifier of ``make hold-buffers`` counts 12,271 of the top's hold
cells as functional: 980.10 um2, or 5.74% of the 17,061.98 um2 of standard
cells. This record says which paths they pad, how much hold each path needs
and why. It was measured on the rebuilt release 1.0 top (same layout as
run 39). The classifier, run by the router in batch on the routed DEF as
``mk/measure.mk`` runs it, gives the figures of run 39::

    hold_buffers: scan hops               522 cells     31.06 um2  0.18% of the standard-cell area
    hold_buffers: early offset group      163 cells     12.23 um2  0.07% of the standard-cell area
    hold_buffers: bank select pads          7 cells      0.71 um2  0.00% of the standard-cell area
    hold_buffers: functional paths      12271 cells    980.10 um2  5.74% of the standard-cell area
    FIGURE link_top_hold_buffer_pct 6.00

Method
------

A string is a hold cell together with the hold cells that it drives. The
functional cells form 6,333 strings. For every load of every string, the
worst early path through that load was timed in the router's timer in the
functional and the shift mode, each at SS and FF, with the routed SPEF read
for each corner and the libraries that the flow loads: the cells of every
threshold voltage, the two memories and the partition's SS and FF views.
All four are needed, because the repairs padded in both modes at both
corners. A string's need is the delay that it adds on that path less the
path's slack, taken at the worst of the four. A positive need is the hold
that the path would miss without the string, and a need below -5 ps means
that the path keeps the repair's 5 ps margin without it. The asked area is
the share of a string's delay that the 5 ps margin still needs on the
routed wires, times the string's area. The stage at which each cell came
in was read from the databases after the tree and after global routing.
The script that does this is kept outside the repository.

What the functional cells pad
-----------------------------

Needs are in ps, each string's at its worst mode and corner. The binding
column names the mode and corner that bind most strings of the row.

.. list-table::
   :header-rows: 1

   * - endpoints, launched by
     - cells
     - area, um2
     - share
     - binding
     - need, median (worst)
     - asked, um2
     - from global routing, um2
   * - engine registers, mostly the line registers ``line_write_n`` and
       ``line_current_n``, from the engine's own registers
     - 4,425
     - 331.1
     - 1.94%
     - functional, FF
     - -6.9 (12.4)
     - 26.6
     - 267.9
   * - partition lane inputs ``pipe_rx*_data``, ``_header`` and
       ``_valid``, from the PHY ports
     - 2,455
     - 213.2
     - 1.25%
     - shift, FF
     - 29.3 (61.4)
     - 59.2
     - 0
   * - PHY transmit ports ``pipe*_tx*``, from partition outputs
     - 1,834
     - 153.4
     - 0.90%
     - functional, FF
     - -86.1 (-19.0)
     - 0
     - 153.4
   * - fabric input registers ``u_fabric.input_*``, from the fabric ports
     - 1,094
     - 94.3
     - 0.55%
     - shift, SS
     - 158.1 (165.9)
     - 63.1
     - 0.4
   * - partition inputs ``retry_return_data``, ``config_data`` and
       ``tx_word_*``, from top registers
     - 1,116
     - 94.2
     - 0.55%
     - shift, FF
     - -57.1 (-7.2)
     - 0
     - 0
   * - fabric link registers ``stage_data_n``, from ``input_data``
     - 559
     - 40.3
     - 0.24%
     - functional, FF
     - -0.5 (4.3)
     - 5.9
     - 23.3
   * - APB and port registers, APB ports and the APB reset synchronizer
     - 328
     - 21.0
     - 0.12%
     - shift, FF
     - -58.3 (153.3)
     - 0.4
     - 6.5
   * - partition ``scan_in`` and sideband inputs, from the ports
     - 168
     - 14.7
     - 0.09%
     - shift, FF
     - -19.4 (117.1)
     - 2.1
     - 5.5
   * - header-store registers and regfile write pins
     - 171
     - 10.0
     - 0.06%
     - functional, FF
     - -77.7 (-30.3)
     - 0
     - 0
   * - other: fabric outputs, bank SRAM pins, the core reset synchronizer,
       buffers on constant nets
     - 121
     - 7.9
     - 0.05%
     - functional, FF
     - -27.7 (8.9)
     - 0.1
     - 3.6
   * - all functional strings
     - 12,271
     - 980.1
     - 5.74%
     -
     - -7.9 (165.9)
     - 157.3
     - 460.7

The bank write data and the regfile pins take almost nothing: 19 strings
of 1.1 um2 at the SRAM pins and 77 of 4.5 um2 at the regfiles, all of them
on paths that keep 25 ps or more without them.

Why the paths need hold
-----------------------

Engine line registers. Each receive engine copies its line words
(``g_line_word[k].word_store``) into ``line_write_n``, and each transmit
engine copies ``line_next`` into ``line_current_n``, flop to flop with no
logic between. These two transfers hold 4,095 of the row's 4,425 cells. The
capturing registers hang a leaf deeper, below ``u_copy_gate`` and
``u_current_gate``, than the launching ones below the line-word gates and
``u_next_gate``, so their clock comes later. After the reconvergence
credit it comes 30.0 ps later at FF in the worst transmit transfer and
12.5 ps later in a typical receive transfer. The transmit one, whose string
adds 43.7 ps::

     3.8  183.1 ^ u_engine1.u_transmit.line_next[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          264.1   data arrival time
     6.4  231.2 ^ u_engine1.u_transmit.line_current_n[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -18.1  223.1   clock reconvergence pessimism
     8.4  231.5   library hold time
           32.6   slack (MET)

The need is 11.0 ps. 2,327 of the row's 3,581 strings pad paths that keep
the 5 ps margin without them. Each of the others took at least one whole
cell of 11 to 37 ps for a need of a few ps.

Lane inputs. In the shift mode the tester drives every data pin at the
clock of a reference register near the mean arrival
(``u_engine4.u_receive.line_write_n[51]``) with a minimum delay of 0. A
partition captures its lane pins at its ``scan_clk`` pin plus the view's
hold of 26 to 36 ps. The port delay counts from the reference register's
clock pin, so the 43.9 ps by which the early and the late clock differ on
the scan_clk repeaters that both paths share is not taken back. The worst
lane pin, whose string adds 174.2 ps::

     5.6  538.0 ^ u_engine4.u_receive.line_write_n[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  538.0 ^ input external delay
          713.3   data arrival time
    30.7  561.2 ^ u_port0/scan_clk (port_link)
     0.0  571.2   clock reconvergence pessimism
    29.2  600.5   library hold time
          112.8   slack (MET)

The need follows the partition's pin against the reference: partitions 0,
1 and 5, whose pins come 13 to 23 ps after it, need 49 to 61 ps, partitions
2, 6 and 7 need 25 to 36 ps, and partitions 3 and 4 none.

Fabric input registers. The same port timing binds at SS, where the shared
path is longer and its spread larger. The reference register and
``u_fabric.input_data`` share the scan_clk repeaters, the core mux and the
trunk down to ``clkbuf_leaf_0__023376_``, which the launch takes at 775.2 ps
and the capture at 885.0 ps. The capture then passes the fabric's input
gate::

     5.2  966.9 ^ u_engine4.u_receive.line_write_n[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  966.9 ^ input external delay
         1196.4   data arrival time
     1.9 1130.4 ^ u_fabric.input_data[181]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0 1140.4   clock reconvergence pessimism
   -14.1 1126.2   library hold time
           70.2   slack (MET)

The need is 158.1 ps, of which 109.8 ps is the spread of the shared path.
In the functional mode the fabric ports count from
``u_header_store.received_return_data[112]`` and need 40 ps at FF for the
same reason.

Transmit ports and register-fed partition inputs. On the routed layout
both rows meet hold without their cells, by 19 to 107 ps and by 7 to
178 ps. A transmit output leaves the partition about 218 ps after the
``pipe_tx_clk`` edge at FF, already later than the port's 210 ps
requirement.

Repairs and estimates
---------------------

The partition inputs were padded after the tree, when the partitions'
``scan_clk`` pins were timed on estimated wires much later against the
tester's reference than they are once routed. The worst hold miss before
that repair was -144.0 ps, at ``u_port0/pipe_rx0_header[0]``. Late arrival
of each partition's ``scan_clk`` pin less the reference's early arrival, in
the shift mode at FF:

.. list-table::
   :header-rows: 1

   * - partition
     - after the tree, estimated wires, ps
     - routed, ps
   * - ``u_port0``
     - 107.4
     - 23.2
   * - ``u_port1``
     - 89.1
     - 15.0
   * - ``u_port2``
     - 55.3
     - 0.6
   * - ``u_port3``
     - 17.8
     - -41.4
   * - ``u_port4``
     - -22.4
     - -56.1
   * - ``u_port5``
     - 101.5
     - 13.4
   * - ``u_port6``
     - 48.3
     - -8.5
   * - ``u_port7``
     - 61.9
     - -5.7

The repair at global routing could only use plain buffers, since the delay
cells are barred everywhere but in the session after the tree. It came
after that step's setup repair had removed 4,403 buffers and resized 22,063
cells. By its own progress table it had reached +7.8 ps after 3,508 buffers
and went on to 5,773. Its buffers include all of the transmit ports'.
Timed on the database after the tree, ``pipe2_tx1_header[0]``,
``pipe4_tx0_data[3]`` and ``pipe7_tx1_data[30]`` met hold at FF by 25.1,
29.4 and 92.3 ps before any cell stood on them, so what that repair saw
there does not show in the timing here.

.. list-table::
   :header-rows: 1

   * - repair
     - hold buffers put in
     - functional cells in the routed top
     - area, um2
     - cells used
   * - after the tree
     - 5,076
     - 4,918, and 1,699 setup and port buffers that are HB delay cells
     - 519.4
     - HB1 to HB4 delay cells
   * - global routing
     - 5,773
     - 5,654
     - 460.7
     - BUFx2 and BUFx4
   * - after detailed routing
     - 48, in a round that was undone
     - 0
     - 0
     -

An HB4 cell gives about 37 ps at FF for 0.102 um2, and a BUFx2 about 11 ps
for 0.073 um2, so the same delay costs about 2.3 times the area in plain
buffers.

Against run 33
--------------

Run 33 cannot be rebuilt, and its functional class was never split by
path, so this record cannot show which rows grew. The top's hold cells as
a share of its cell area, the middle column from the commit that stitched
the chains again along the tree (ccaa21d), on run 33's placed database:

.. list-table::
   :header-rows: 1

   * - class
     - run 33
     - chains stitched again, run 33's placement
     - run 39, and this build
   * - scan hops
     - 5.79%
     - 0.17%
     - 0.18%
   * - early offsets, select pads and functional
     - 4.06%
     - 5.26%
     - 5.81%
   * - of which functional
     - 3.89%
     - not recorded
     - 5.74%
   * - all
     - 9.85%
     - 5.43%
     - 6.00%

The new stitch alone moved 1.2% of the area into the classes other than the
hops. A likely reason is the classifier's rule, which counts a string as a
scan hop when any of its loads is a scan pin, since the repair can hang a D
pin on a hop's string when both miss on one net. In this build 26 hop
strings start with a hold buffer, and 4 of them also drive a D pin: each
time ``line_current_n[k]`` beside a hop from ``line_next[k]`` to a flop on
another leaf net. Under the placement's stitch, which run 33 kept, 15,938
of the 21,678 hops of this netlist cross leaf nets of the routed tree, and
2,988 of this build's functional strings (285.4 um2, 1.67% of the area,
258.9 um2 of it in the engine registers) pad a D pin whose launching flop
drives such a crossing hop. Once the hops no longer needed cells, those D
pins got strings of their own, which count as functional. How many of them
shared a hop's string in run 33 is not known, so 1.67% bounds this part of
the rise but does not measure it. The further 0.55% between the re-stitched
trial and run 39, which differ in RTL, in the partition's views and layout
and in the repair after routing, was not traced.

Can it be avoided
-----------------

Mostly. On the routed wires the 5 ps margin asks for 157.3 um2 (0.92% of
the cell area) of the 980.1 um2. The rest pads paths that keep the margin
without it: 255 um2 on partition inputs padded for the estimated scan_clk
pins, plain buffers from global routing on paths that had met hold, and
whole cells on paths a few picoseconds short. Each of the following would
change the flow or the constraints, and none was tried:

- Pad the partitions' shift-mode inputs only once the scan_clk copy
  branch is routed, or estimate that branch on its trunk layers after the
  tree.
- Free the delay cells for the repair at global routing, as after the
  tree.
- Remove, on the routed layout, the strings whose paths keep the margin
  without them.
- Count the tester's and the fabric's port delays so that the clock path
  that the reference register shares with the capture is taken back, or
  agree a minimum input delay with the tester and the SoC. That removes
  most of the need left at the lane pins and the fabric registers
  (122.3 um2 asked).
- Give the partitions' ``scan_clk`` pins a latency target about 40 ps
  ahead of the tester's reference register. Partitions 3 and 4, at 41 and
  56 ps ahead, need no lane cells with the present port delays.
- Give the engines' line registers, below ``u_copy_gate`` and
  ``u_current_gate``, a latency target level with the registers that feed
  them.

Counting
--------

The classifier counts any delay cell as a hold cell. 1,699 of the
functional cells (99.1 um2, 0.58%) are setup and port buffers, nearly all
named ``rebuffer*``, ``input*`` or ``output*``, which became HB delay cells
in the session after the tree, where those cells are free. The 84 cells
(7.4 um2) before the partitions' ``scan_in`` pins count as functional,
since the rule knows the scan pins of flops and latches and the top's scan
outputs only.

Not checked
-----------

Run 33 was not rebuilt, so the split of its 3.89% is unknown and the
reclassified share above is a bound. No string was removed, so the asked
area is an estimate that takes a string's delay to scale with its area and
times one string at a time. Taking out every hold cell on each path instead
moves it to 158.4 um2. The TT corner was not timed, as the repairs do not
time it either. The banks and regfiles have typical views only. Why global
routing padded the transmit ports was not found.
