Threshold voltages, utilization and hold buffers of the first placed partition
==============================================================================

The three targets were measured on the same copy of the partition's first
placed database as the idle power (``power_ratio_first_placement.rst``)::

    make vt-share utilization hold-buffers LEVEL=port_link MEASURE_DEF=build/measure/port_link/placed_first.def

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - figure
     - verdict
   * - SLVT share of cells
     - 32% (planned below 15%)
     - 0.80%
     - pass
   * - utilization
     - 58% at the floorplan, 58 to 70% once placement repair has added
       its buffers
     - 60.53%
     - pass
   * - hold-buffer area
     - 8% of the standard-cell area
     - 0.00%
     - not checked, since hold repair has not run without a clock tree

Cells are counted without taps, fill and decap. Utilization counts the
taps, against the core less any blocks, as the floorplan check does.

::

    vt        cells    share   area (um2)    share
    RVT       16034   96.93%      2798.08   97.59%
    LVT         375    2.27%        52.20    1.82%
    SLVT        133    0.80%        16.91    0.59%
    all       16542               2867.19
    vt_share: PASS SLVT is 0.80% of cells, limit 32%

    utilization: core 4781.31 um2, blocks 0.00 um2, 17458 cells (916 taps) of 2893.90 um2
    FIGURE port_link_utilization_pct 60.53
    utilization: PASS utilization 60.53%, target 58 to 70%

    hold_buffers: 0 hold* buffers of 0.00 um2, 0 other delay cells of 0.00 um2, standard cells 2867.19 um2
    FIGURE port_link_hold_buffer_pct 0.00
    hold_buffers: FAIL no clock tree in build/measure/port_link/placed_first.def, so hold repair has not run and the target is not checked yet

Hold buffers are found by the repair's instance names (``hold*``). Delay
cells (``HB*``) under other names would be counted too, but the flow's
dont-use list bars them. A clock tree is taken to exist when a buffer or
inverter drives a register's clock pin. On a routed trial of the partition
the same script found 1,078 hold buffers of 87.13 um2, 2.90% of
3,001.76 um2, which passes.

The top's first placed database (``build/link_top/placed.def``, with the
partition abstract ``build/port_link/port_link.lef``) was measured the same
way, with ``LEVEL=link_top``.

.. list-table::
   :header-rows: 1

   * - figure
     - top's own cells
     - whole block
   * - cells without taps
     - 81,588
     - 213,924
   * - SLVT
     - 5.82%
     - 2.72%
   * - LVT
     - 11.19%
     -
   * - utilization outside the partitions and SRAMs
     - 23.80% (no target)
     -
   * - hold-buffer area
     - not checked, no clock tree
     -

The whole block counts the eight placed partitions with the cells above.

Failure on bad input
--------------------

Each script was run on a DEF that does not exist, and the SLVT and idle-power
scripts also on one cut off after 300 kB. Each failed, and so did its make
target::

    vt_share: FAIL missing input build/measure/bad/missing.def
    vt_share: FAIL could not read build/measure/bad/truncated.def: ODB-0421
    utilization: FAIL missing input build/measure/bad/missing.def
    hold_buffers: FAIL missing input build/measure/bad/missing.def
    power_ratio: FAIL missing input: build/measure/bad/missing.def
    power_ratio: FAIL the power analysis did not finish, see build/measure/bad/power/power.log
    make: *** [mk/measure.mk:23: power-ratio] Error 1

The last two lines are the idle-power script on the cut-off DEF, which the
analysis could not read (``ODB-0421``).
