# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

The design is not signed off. The state of each target is in the table below,
and every open item is listed in `signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core insertion from block pin | ≤ 600 ps | not measured yet | |
| lane and transmit insertion from partition pin | ≤ 350 ps | not measured yet | |
| skew, core | ≤ 100 ps | not measured yet | |
| skew, lane and transmit | ≤ 80 ps | not measured yet | |
| hold buffers, partition | ≤ 8% of cell area | not measured yet | |
| hold buffers, top | ≤ 10% of cell area | not measured yet | |
| SLVT share | ≤ 32% of cells | not measured yet | |
| idle power | ≤ 15% of full load | not measured yet | |
| static IR drop | ≤ 1% partition, 2% top | not measured yet | |
| line rate | ≥ 99.5% | not measured yet | |
| wake from U2 | ≤ 0.5 us | not measured yet | |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, the design descriptions and the testbenches of
both levels, takes the partition through global placement, proves the placed
netlist equal to the RTL, and runs the early sign-off checks on both levels.

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs each step, and their
versions, is in `tools/README.rst`.

| folder | contents |
|---|---|
| `rtl/` | RTL of the partition (`rtl/port_link`), the top (`rtl/link_top`), wrappers and SRAM models |
| `tb/` | testbenches and reference model |
| `doc/` | specification, interface, protocol, design review |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, clock and repair scripts by level |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `model/` | protocol models (`make model`) |
