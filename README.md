# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![The routed top, with the eight partitions along the south edge as abstracts](runs/link_top_routed.png)

The design is not signed off. Both levels are routed to GDS. In the
partition's last whole sign-off run every check passed, and the run failed
only on two rows of `signoff/pending` that had nothing left under them; they
are removed, and a repeat of the run is needed for a PASS on record
(`runs/port_link_signoff_pass.rst`). Since that run, a
partition bench run with seven or more valid-low cycles in a row on the
receive lanes fails, which shows a design bug in the receive path; it is
listed as a miss. The top has had no whole sign-off run yet. Every open item is listed with its figure in `signoff/pending`, and the
RTL is not frozen yet.

## Targets

Figures come from the runs named in the last column, which are recorded in
`runs/runs.csv` and the `.rst` records beside it. Figures on the payload banks
and regfiles rest on their typical-only models and are estimates.

| target | limit | measured | state | run |
|---|---|---|---|---|
| core insertion, top's registers | ≤ 600 ps | 355 to 444 ps | met | top run 14 |
| core insertion, to each partition pin | ≤ 150 ps | 151 to 166 ps | missed by 16 ps | top run 14 |
| core insertion inside the partition | ≤ 300 ps | 197 to 218 ps | met | partition run 10 |
| lane and transmit insertion | ≤ 350 ps | at most 129 ps | met | partition run 10 |
| skew, core, flat over the block | ≤ 100 ps | top's registers 89 ps, partition 21 ps; not measured flat | open | top run 14, partition run 10 |
| skew, lane and transmit | ≤ 80 ps | at most 3.9 ps | met | partition run 10 |
| scheduled offsets | ≤ 150 ps each | bank requests 99 to 134 ps early; none else needed | met | top run 14, `doc/offsets.rst` |
| hold buffers, partition | ≤ 8% of cell area | 5.1% | met | partition run 10 |
| hold buffers, top | ≤ 10% of cell area | 9.59% with the partitions' views | met | top run 16 |
| SLVT share | ≤ 32% of cells | partition 0.8%, top 5.8% | met | partition run 10, top run 14 |
| idle power against full load | ≤ 15% | 0.88% for the partition at SS | met for the partition; whole block not measured | `runs/power_ratio_first_placement.rst` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.31%; top 2.5% by the flow's own estimate | partition met; top open | partition run 17, top run 16 |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | sign-off bench check |
| wake from U2 | ≤ 0.5 us | 88 ns partition, 106 ns top | met | sign-off bench check |
| setup at SS, hold at FF | ≥ 0 | partition +46.6 / +9.7 ps; top +98.6 / +1.1 ps with the partitions as abstracts, −110.2 / −0.2 ps with their timing views | partition met; top missed on paths across the partition pins; flat not run | partition run 17, top runs 14 and 16 |
| size, top | ≤ 45,000 cells at synthesis | 56,316 | missed | `doc/plan.rst` |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, the design descriptions, the testbenches and
their mutants for both levels, takes the partition through placement, proves
the placed netlist equal to the RTL, runs the early sign-off checks on both
levels, and holds the placed partition to its floorplan and scan targets.

`make signoff` is the whole sign-off of both levels; see `make help` for the
flow's stages (`synth`, `place`, `cts`, `route`, `finish`, `views`) and the
project's own measurements (`power-ratio`, `vt-share`, `utilization`,
`hold-buffers`, `scan-shift`, `xcheck`, `flat-timing`, `clock-tree`).
`make model` runs the protocol models outside CI.

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs each step, and their
versions, is in `tools/README.rst`. The sign-off command's own checks are not
repeated here.

| folder | contents |
|---|---|
| `rtl/` | RTL of the partition (`rtl/port_link`), the top (`rtl/link_top`), wrappers and SRAM models |
| `tb/` | testbenches and reference model |
| `doc/` | specification (`plan.rst`), interface and registers, protocol, retry and credit rules, clocking, floorplan, power, offsets, design review |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, clock and repair scripts by level |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `model/` | protocol models |
