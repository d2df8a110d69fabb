Floorplan check on a bad setting
================================

To see that ``scripts/check_floorplan.tcl`` fails on a bad input, the
partition was placed once with a configuration that includes the real one and
overrides two settings: ``OUTLINE_UTILIZATION = 75`` and
``MAX_ROUTING_LAYER = M6``. The netlist was that of run 1. The command was::

    make place check-floorplan LEVEL=port_link BUILD=build/flow/bad FLOW_CONFIG=build/flow/bad/config.mk

The check stopped the make with two failures::

    check_floorplan: FAIL signal layers are M2-M6, not M2-M5
    check_floorplan: FAIL utilization 27.6% is outside 58 to 70%
    check_floorplan: 2 failures

The layer setting is caught as intended. The utilization failure is that of
run 1: the outline is set by the north pins while the RTL is incomplete, so
the changed target did not change the outline. Pin sides, lane order, supply
layers, chains and the scan enable tree passed.
