Clock taps and bank pair regions
================================

Two runs of the top with the partition's unpublished views (see the record
of the top with the partition's timing views) tried to close the clock
spread and the arbiter path.

Clock taps (run 19)
-------------------

After runs 16 and 18 the top's registers spread from 364 to 460 ps at SS, and the
5,500 registers above 420 ps were nearly all in the header stores. Moving
the regfiles' clock gates up the tree had hung their long wires on the
tree's own nets, which slowed every register below those nets. The same
held for the early groups' buffers, which sat at their registers. Both now
take a buffer at the tap, where the tree's net is driven, and the long
wire hangs on that buffer.

.. list-table::
   :header-rows: 1

   * - figure after the tree, before repair
     - gates moved on the tree's nets
     - gates moved through a tap buffer
   * - header-store registers, mean and worst, ps at SS
     - 455 and 473
     - 397 and 413
   * - top registers at SS, range
     - 373 to 473 ps
     - 363 to 413 ps
   * - memory clock pins against the top's registers, SS
     - +8 ps
     - +4 ps

On the routed top the registers spread from 362 to 425 ps, the memories
came 8 ps ahead of them and the early registers 98 ps. Setup got worse
than in run 18 (WNS -164.7 ps and TNS -23.5 ns, against -106.2 ps and
-5.8 ns). Besides the paths through the partitions' reset arc, 122 retry
returns from the header stores missed the partitions' inputs by up to
73 ps, and 58 write-data bits missed the
banks by up to 91 ps. On those the last gate of the bank's multiplexer sat
far from the bank's pin and reached it through a dozen buffers::

   902.37 v u_pool.g_pair[0].u_pair.u_east/_0976_/Y (AO332x1_ASAP7_75t_R)
   ... 12 buffers (rebuffer, load_slew, max_length) ...
  1360.50 v u_pool.g_pair[0].u_pair.u_east/u_bank.u_ram/wd_in[85] (fakeram_256x128)

Bank pair regions (run 20, stopped)
-----------------------------------

The placed top showed each bank's multiplexer cells spread over 270 um of
the pool row. Each pair's logic was then held in its channel by a region
(the channel between the banks' pin edges and 10 um past the banks' ends,
some 1,150 cells a pair). Placement kept them there, but the engines'
write data then all converged on the four 20 um channels, and global
routing failed: the first routes overflowed by 493,610 tracks, and after
the extra iterations 36,068 gcell edges were still over their adjusted
capacity by 41,354 tracks.

The regions were taken out again. The multiplexer's place is a trade
between its 1,024 inputs from the engines and its 137 outputs to the bank,
and the placer, left free, routes the top without overflow.

A narrower region was tried next (run 21): only the 277 gates of each pair
that drive its banks' pins, in the same channel. Global routing failed
again, with 15,000 gcell edges over their adjusted capacity after its extra
iterations, on the horizontal layers in the columns of pairs 1 and 2, as
in the first routes of the 124 um band. Each last gate takes three inputs
from the multiplexer's other gates, so the channel drew three wires for
each one it saved. The pool's multiplexing is the RTL's.

Run 22 held only the retry header return register (128 flops) in a
region in the middle of the partitions' row, 450 um from u_port7 at its
regfiles' end. The return bus then ran from there as one chain of buffers
past the partitions, 43 buffers to u_port7, and missed by 128 ps instead
of 73. That region was taken out too. In run 19 the
last gates of pair 0's east bank stood at x = 376 um, 265 um east of the
bank, and engine 0's request registers at x = 306 um, far from its
partition at the west end: the placer keeps the engines near the middle of
the pool row, which all their buses reach.

Layout handed to sign-off
-------------------------

The flow was run once more from the floorplan with the settings of run 19,
and gave the same layout to the last figure, so the flow is repeatable
from its inputs. That layout stands in ``build/link_top`` for the top's
sign-off. It was built with the partition's views of commit 185a094,
copied before their publication; once the partition's own views stand in
``build/port_link/views``, the top must be built again with them (``make
finish LEVEL=link_top``), since sign-off reads those.
