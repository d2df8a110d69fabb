Scheduled clock offsets
=======================

The top's core registers are balanced to one insertion delay, except the
registers listed here, which are clocked early or late on purpose. Each
offset serves one path that the clock period alone does not fit, and each
costs hold at FF on the paths that start or end at the moved registers.
The framer's lock loop sits inside the partition, and its section follows
the top's.

Offsets of the top
------------------

.. list-table::
   :header-rows: 1

   * - path
     - registers
     - offset at SS (FF)
     - reason
     - hold buffers at FF
   * - bank arbiter to bank address, enables and write data
     - the engines' and the fabric link's pool request registers and the
       four arbiters' pointers, 80 registers in 10 groups
     - -103.0 ps (-53.6 ps) on average, -91.1 to -122.3 ps at SS by
       register; target 110 ps, each group at most 130 ps when it is placed
     - the arbiter grants and drives the bank's address, enables and write
       data in the cycle in which it sees the requests
     - 143 buffers, 11.37 um2, none of them at write-data pins, and 7 pads
       on the select nets (0.71 um2)
   * - bank read to its capture registers
     - the engines' transmit lines and the fabric link's delivery slots,
       3,072 registers
     - none, +4.3 ps (-1.3 ps) on average as the tree left them
     - the read path has +123.3 ps of setup slack at SS without an offset,
       so a late clock would only spend insertion and hold
     - none for an offset; 21 buffers (1.65 um2) ahead of these registers
       pad their functional and scan inputs
   * - memory clock pins
     - the eight banks' and four regfiles' clock pins
     - -25.6 ps (-12.8 ps) on average, from the gates' taps
     - each memory gate sits where its arrival comes nearest the
       registers'; the remainder is what the tap leaves
     - counted with the early group's write-data pins, none in this layout

The offsets are measured against the mean arrival of the top's other core
registers (380.8 ps at SS) at SS and at FF. You find them, with the worst
slack of the bank paths and the hold buffers of each group, in
``top_clocks_final.txt`` among the routed top's reports, here of run 39
(``make signoff`` from a clean checkout of c9eb18e). The bank figures rest
on the typical-only SRAM model and are estimates. In that layout the
arbiter path meets setup at SS with 40.8 ps to spare (from
``u_engine6.pool_request_pair[2]``), and hold into the bank inputs at FF
has 25.6 ps. Hold from the bank outputs at FF has 128.3 ps.

Each group's buffer sits halfway from the tree's net to its registers, so
that neither wire is long. At the tree's buffer, the taps drove up to
126 um of wire and broke the 60 ps clock slew limit at TT; halfway, the
offsets came out about 20 ps smaller than the 98 ps of the earlier layout.

Offsets of the partition
------------------------

The receive framer's lock loop (rotation select, CRC-5 check and framing
state) must close in one core cycle, because the alignment of the next
word depends on it. It closes on its own registers, so an offset could not
shorten it, and offsets could only serve the paths into and out of it. The
routed partition meets every one of these paths at SS with no offset, so
the partition has none, and no hold buffer is spent on one.

.. list-table::
   :header-rows: 1

   * - register group
     - registers
     - offset
     - slack at SS in the loop
     - slack at SS into the group
     - slack at SS out of the group
   * - framing state (one-hot ``state_*``)
     - 6
     - none
     - +548.6 ps
     - +324.3 ps
     - +496.5 ps
   * - rotation select (``rotation``, ``end_rotation``, ``end_now``)
     - 9
     - none
     - +438.5 ps
     - +364.2 ps
     - +422.5 ps
   * - word count (``header_index``, ``word_count``, ``count_zero``,
       ``payload_*``)
     - 13
     - none
     - +546.5 ps
     - +301.1 ps
     - +578.1 ps
   * - token window, the entry leg (``window_*``, ``step``)
     - 109
     - none
     - +416.6 ps
     - +190.4 ps
     - +252.7 ps

"In the loop" is the worst path from the group to any register of the
first three groups, "into" the worst path from a register outside them,
and "out of" the worst path to a register outside them. ``make lock-loop``
measures them on the routed partition with its extracted wires and the
functional constraints, and fails on a negative figure. The figures are
those of run 38, the last ``make signoff`` from a clean checkout (``runs/runs.csv``).

How the offsets are built
-------------------------

The offsets go in after the clock tree and ahead of timing repair
(``flow/top_offsets.tcl``), since the tree builder ignores a latency set
on a pin. The early group is every register in the fan-in of the banks'
one-hot select nets, found by query, so that it follows the RTL. Its
registers are taken off their leaf nets one leaf net at a time and hung on
a net further up their branch, whose arrival plus one buffer comes nearest
to the target, through a buffer of their own placed halfway between that
net's driver and the registers. The way up ends at the
branch's clock gate. If the target lies above the gate, the group gets a
copy of the gate with the same enable, fed from the gate's own clock
path. A second pass moves a group one net further up where it fell more
than 15 ps short.

The late group is every register that captures bank read data. Its
mechanism is the same, with buffers on each leaf net ahead of the group's
pins, and it stays unused while ``TOP_LATE_OFFSET`` is 0.

Hold cost
---------

The grant selects the write data, so an early request reaches every bank
input pin, write data included. The hold for those pins is paid once on
the one-hot select nets, ahead of their fan-out, with HB4 delay cells
(``hold_select_*``), up to four on a net, until the worst path through
the net has 20 ps of hold at FF. In run 39, 7 of the 64 select nets
needed a pad. Setup is then timed with the pads in place. Repair adds
buffers only where a path from an early register still misses hold, such
as the scan hop from an early register to the next flop of its chain.

The hold buffers of an offset are those in the fan-out of its registers
(early) or in the fan-in of their inputs (late), counted on the routed
top. ``make hold-buffers`` sorts every hold cell of the top by the path
that it pads:

.. list-table::
   :header-rows: 1

   * - path
     - cells
     - area
     - share of the standard-cell area
   * - scan hops
     - 522
     - 31.06 um2
     - 0.18%
   * - early offset group
     - 163
     - 12.23 um2
     - 0.07%
   * - bank select pads
     - 7
     - 0.71 um2
     - 0.00%
   * - functional paths
     - 12,271
     - 980.10 um2
     - 5.74%
   * - all
     - 12,963
     - 1,024.10 um2
     - 6.00%

Together they take 6.00% of the top's 17,061.98 um2 of standard cells in
run 39, against a limit of 10% and 9.85% in run 33 by the same count.
This count takes delay cells of any name, and ``top_clocks_final.txt``
only the repair's buffers named ``hold*``, so the early group has 163
cells here and 143 buffers there. Nearly all of the hold cells pad
functional paths, and the offsets cost 0.07% of the area. The partition
has no offset, and its hold cells take 4.44% of its standard-cell area
(run 38), against a limit of 8%.

Release 1.2's top
-----------------

Release 1.2 lays out the top again with the same settings of the
offsets (``runs/link_top_1v2.rst``). Its routed top, from
``top_clocks_final.txt`` of run 66, against the mean arrival of the top's
other core registers (372.1 ps at SS):

.. list-table::
   :header-rows: 1

   * - group
     - offset at SS (FF), on average
     - by register at SS
     - hold cells at FF
   * - bank requests, 80 registers
     - -104.4 ps (-57.1 ps)
     - -89.8 to -119.6 ps
     - 47 cells, 4.18 um2 (0.03% of the standard-cell area); no select
       pad
   * - bank read captures, 3,072 registers
     - -6.9 ps (-11.7 ps), as the tree left them
     - no offset
     - none for an offset
   * - memory clock pins
     - -1.9 ps (-5.7 ps)
     - from the gates' taps
     - none

The arbiter path meets setup into the bank inputs at SS by 88.0 ps, and
hold into them at FF by 12.1 ps. From the bank outputs, setup has
242.2 ps at SS and hold 130.7 ps at FF.

Release 1.3's top
-----------------

Release 1.3 keeps the same settings on its repaired RTL, whose engines ask
for a line write and a line read at their own pairs, so the early group
holds 104 registers. From ``top_clocks_final.txt`` of run 71, against the
mean arrival of the top's other core registers (394.4 ps at SS), the
early registers come 99.2 ps early at SS on average (51.0 ps at FF), 66.0
to 125.5 ps by register, the bank read captures 3.6 ps and the memory
clock pins 12.2 ps. The arbiter path meets setup into the bank inputs at
SS by 25.8 ps and hold into them at FF by 10.7 ps. From the bank outputs,
setup has 266.9 ps at SS and hold 144.1 ps at FF.

Settings
--------

You set the offsets in ``flow/link_top/config.mk`` and rebuild from the
clock tree (``make finish LEVEL=link_top FROM=cts``):

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - meaning
   * - ``TOP_EARLY_OFFSET``
     - 110
     - target of the early groups, ps at SS
   * - ``TOP_LATE_OFFSET``
     - 0
     - target of the late group, ps at SS
   * - ``TOP_OFFSET_LIMIT``
     - 130
     - largest offset of any group, which keeps every register within
       150 ps
   * - ``TOP_INSERTION_LIMIT``
     - 600
     - latest arrival of a late register
   * - ``TOP_SELECT_HOLD_MARGIN``
     - 20
     - hold that a select pad leaves at FF, ps
