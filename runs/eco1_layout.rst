ECO 1 on the routed partition
=============================

ECO 1 takes the deskew's handling of a lost SKPEND (the deskew section of
the units page) into release 1.0's routed partition. ``make eco`` applies
``eco/eco1`` to a copy of the project, synthesizes the patched RTL with the
release's script and computes the netlist patch against the routed netlist
(``scripts/eco_patch.py``). The layout stage (``flow/eco_partition.tcl``)
then edits the released routed database, places the new cells in free
sites near their logic with every other cell locked, repairs slew and load
on the new nets, routes the touched nets again, fills, extracts and streams
the GDS, and the partition's views are written again. The top keeps its
layout, and its GDS is merged again with the new partition.

Netlist patch
-------------

The patch proves, register by register, which next states the new netlist
changes. 104 register inputs changed: the deskew's seven registers, 44 in
each elastic buffer's read side (read data and kind, valid, running, read
pointer and lap, the SKP add and drop flags and the owed slot) and nine in
the SKP control, all on the transmit clock. Random simulation found 94 of
them, and the proof found ten more that differ in about one pattern in
65,536. Their fan-in cones were copied from the new netlist down to 350
nets proved equal in the routed one::

    eco_patch: verify: seed 2, 16384 patterns, 9004 endpoints; 0 differ in simulation, 0 by proof, 0 unproved, 9004 proved equal, 0 registers only in the new netlist
    eco_patch: PASS in 78.0 s

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added by the patch, copies of the new netlist's gates (70 AO32, 64
       OAI21, 17 inverters and others)
     - 234
   * - added by the repair of the new nets (``load_slew*``)
     - 3
   * - removed, left without a load: synthesis gates of the old cones
     - 231
   * - removed with them: hold buffers (58), repair buffers (6) and a
       remapped gate (1) of the old cones
     - 65
   * - released cells resized or moved
     - 0

No register is added, so the scan chains and the clock tree are the
release's. The patch was seen to fail its own verification when one new
cell's inputs were swapped (``--self-test``, 98 endpoints differ).

Layout
------

The fill and decaps were taken out and put back where no new cell landed:
19,472 of 19,735 went back in place, 263 stood under new cells, and 673
smaller fill cells closed the gaps. 598 nets were routed again, and the
router moved 308 neighbours, 906 in all; detailed routing ended with no
violation. The frozen table and the targets come from the patch before
the layout runs (``signoff/port_link_eco1.frozen.toml``, written by
``scripts/eco_frozen.py``): cells added at most 299 (the patch's 234 and as
many repair buffers as the old cones held), removed at most 296, none
resized or moved, rerouted at most 1,190 (twice the touched nets).

Before and after
----------------

Sign-off figures of the partition, release 1.0 (run 38) against the ECO
(run 43, the same layout as the clean run's):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup at SS, hold at FF
     - +57.3 / +7.2 ps
     - +57.3 / +8.7 ps
   * - transmit clock setup at SS (flow report)
     - +1,017.3 ps
     - +1,014.6 ps
   * - power at TT, full load
     - 6.68 mW
     - 6.69 mW
   * - static IR drop
     - 0.31%
     - 0.31%
   * - utilization, hold buffers
     - 64.90%, 4.44%
     - 64.82%, 4.31%
   * - cells added, removed, resized, moved; nets rerouted
     - none
     - 237, 296, 0, 0; 906

The ECO's new cells sit in two groups, each elastic buffer's read side,
in the south half of the partition (``runs/port_link_eco1_routed.png``,
drawn by ``make eco-picture``: the GDS's M4 and M5 with the 237 cells that
the release's layout lacks marked in red).

.. image:: port_link_eco1_routed.png

At the top, nothing of its own layout changed: the sign-off's frozen check
(run 47) found 0 cells added, removed, resized or moved and 0 nets
rerouted, and the netlist, placement, pins, pin order, outline and clock
tree equal to release 1.0's. The top's figures with the ECO's partition
views, release 1.0 (run 39) against ECO 1 (run 47):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup at SS, hold at FF
     - +20.1 / +7.1 ps
     - +20.1 / +7.1 ps
   * - power at TT, full load
     - 141.9 mW
     - 142.0 mW
   * - static IR drop
     - 1.42%
     - 1.42%
   * - cells added, removed, resized, moved; nets rerouted
     - none
     - 0, 0, 0, 0; 0

The top's slacks do not move because its worst paths (the bank write
data and the engines' clock-gate enables) do not reach the changed logic,
which sits on the partition's transmit clock behind its pins.

Size of the whole block
-----------------------

``make block-size`` on the layouts of runs 45 and 39, whose top release
1.1 keeps, counts 269,655 placed standard cells: eight partitions of
19,793 and the top's 111,311, of which 48,696 are buffers and 6,866 hold
delay cells. Release 1.0 had 270,127. Taps (26,134), fill and decaps
(454,391) are counted apart, and the 12 SRAMs are as required. The
requirements give about 207,000 placed instances, and the top's repair
buffers on its long wires make most of the difference.

Notes
-----

- The sign-off command's frozen check refuses a final layout that equals
  its start byte for byte. The top's DEF is the release's, so the ECO's top
  configuration gives the top as a database, its DEF read with the patched
  partition's abstract (``flow/eco_top_database.tcl``); a first top run
  with the DEF stopped at ``frozen.start is the final layout itself``
  (run 44).
- A first layout without the repair step left 36 pins of the new read
  data multiplexers at 0.3275 ns of slew against 0.32 at SS, behind one
  gate that drove the enable of 34 of them; the repair with 20% margin
  buffers it.
- The own checks ran in the ECO's copy of the project on the ECO's
  layouts; the scan chains of both levels shift as before, and the
  receive tolerance table equals release 1.0's.
