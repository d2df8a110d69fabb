Clock tree of the top
=====================

The top's tree was built from the placed top with the partitions as
floorplan abstracts, so the tree builder saw no insertion delay inside
them. Four runs decided how the tree is built. The figures come from
``top_clocks_cts.txt`` and the stage reports, at SS unless marked.

Test clock in the shift mode
----------------------------

In the first complete run the tree builder had moved the core and APB
muxes apart (to 274 and 93 um across) and cloned the APB mux. The scan_clk
net, held by case analysis in the functional mode, was never buffered.
In the shift mode it reached the core mux 324 ps after the APB mux at FF,
and hold repair put in 16,444 buffers and still ended 285 ps short on the
paths between the two domains::

   Startpoint: u_registers.request_address[6]$_DFFE_PP_ (clocked by scan_clk)
   Endpoint: u_registers.port_access[0]$_SDFF_PP0_ (clocked by scan_clk)
    439.30  467.36 ^ u_clocking.u_apb_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
    761.78  792.81 ^ u_clocking.u_core_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   -284.65   slack (VIOLATED)

Both muxes now sit side by side at the core_clk pin, fixed there, and take
scan_clk from one buffer with repeaters from the pin. The APB tree is
delayed behind its mux to the depth of the core tree (ten buffers). Hold
then closed in every mode.

Hold buffers
------------

Hold still took about 16,000 buffers at the tree and 8,700 more at global
routing, about 11% of the top's standard-cell area. Of the 24,600, 16,650 sat
on scan inputs: a scan hop from QN to the next SI has no logic, so any
hop whose capturing flop is clocked later than its launching one needs a
buffer, and at a hold margin of 15 ps that was most of them. The top now
keeps 5 ps of hold in hand and frees the HB delay cells for the repair
after the tree.

Insertion and the partitions' pins
----------------------------------

The tree builder counted the core mux as one sink of the root among the
partitions' pins and put four levels ahead of it. The mux now takes the
core_clk pin directly and those buffers are removed. With LVT buffers and
trunks on M4 and M5, the top's registers still came at 477 ps and the
partitions' pins at 223 ps at global routing, over the 150 ps budget and
too late for the partitions' flops to be balanced to them. The tree is now
built of SLVT BUFx12f, and the trunks route on M6 and M7.

.. list-table::
   :header-rows: 1

   * - figure at global routing
     - margin 15 ps, LVT, M4 trunks
     - margin 5 ps, LVT, M4 trunks
     - margin 5 ps, SLVT, M6 trunks
   * - top registers, mean (range), ps
     - not measured
     - 477 (445 to 521)
     - 409 (363 to 485)
   * - partitions' core_clk pins, mean, ps
     - not measured
     - 223
     - 163
   * - early registers against the top's, SS and FF, ps
     - not measured
     - -83 and -36
     - -111 and -64
   * - hold buffers (area, share of the top's cells)
     - about 24,600 (about 1,700 um2, about 11%)
     - 17,211 (1,237 um2, 8.6%)
     - 15,033 (1,083 um2, 7.6%)
   * - setup WNS, slow corner, ps
     - +49.0
     - +52.8
     - +105.6
   * - hold WNS, ps
     - +14.8
     - +8.6
     - +8.3

Open points: the partitions' pins are still 6 to 20 ps over the 150 ps
budget at global routing, and the top's registers spread over 122 ps, so
the flat skew of 100 ps is not met. Most hold buffers are still on scan
hops; ordering each chain along the tree's leaves after the tree would
remove most of them. The partitions' timing views were not yet built, so
their insertion delay and the paths across their pins are not in these
figures.

The stage report of the first column counted 21,850 hold buffers, since it
matched only names without a module path, and missed those that repair put
into the kept bank modules. The top's own clock report counts them all.

Gates in SLVT (run 23)
----------------------

With the partition's views loaded (runs 15 to 19), the partitions' pins
still came at 155 to 205 ps. Run 23 swapped the clock muxes and the 383
clock gates to SLVT before the tree, to take the depth of the top's tree
down and the partitions' pins with it.

.. list-table::
   :header-rows: 1

   * - figure on the routed top, SS
     - gates in RVT (run 19)
     - gates in SLVT (run 23)
   * - top registers
     - 362 to 425 ps
     - 288 to 347 ps
   * - partitions' core_clk pins
     - 159 to 207 ps
     - 179 to 195 ps
   * - partitions' flops (pin and some 200 ps inside)
     - about 359 to 407 ps
     - about 379 to 395 ps
   * - setup WNS / TNS
     - -164.7 ps / -23.5 ns
     - -181.5 ps / -19.3 ns

The top's registers came 70 ps earlier, but the partitions' pins did not:
175 to 195 ps is the trunk's own delay from the north centre to the
partitions' north edges, up to 370 um away, and no balancing on top of
it. The partitions' flops then came some 60 ps after the top's registers,
and the flat spread grew to about 107 ps. The swap was taken out. Meeting
the 150 ps share needs a faster trunk or a pin nearer the partitions, not
a shallower tree.
