# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![Release 1.4's routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_1v4_blocks.png)

This is release 1.4: release 1.3's design with six functional repairs in
the partition's RTL (`runs/release_1_4_repairs.rst`). The partition is
laid out again with its own flow, and the top, whose RTL is release
1.3's, is laid out again around it with release 1.2's flow, on the same
die, pins and floorplan (`runs/release_1_4.rst`). `RELEASE_NOTES.rst`
names the releases.

## Targets

The last column names each figure's run (`runs/runs.csv` and its
records). Runs 78 and 79 are release 1.4's sign-off of the partition and
the top, with the own checks of both levels in the same `make signoff`.
A row that names run 70 or 71 was not measured again. Bank and regfile
figures rest on typical-only models and are estimates.
`runs/link_top_1v4_routed.png` shows the routed top with wires.

| target | limit | measured | state | run |
|---|---|---|---|---|
| functional repairs | each fault found in release 1.3 mended, with a test that fails on release 1.3's RTL | six of six mended; five with a failing test, none found for fault 1 | test of fault 1 missed | `runs/release_1_4_repairs.rst` |
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 307.6 to 396.2 ps | met | 79, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 172.5 to 196.7 ps | met | 79, `make clock-tree` |
| core insertion inside the partition | ≤ 250 ps | 198.7 to 199.7 ps in the top; 227.4 ps alone | met | 79 and 78, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 110.2 ps | met | 79, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 88.6 ps | met | 79, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 5.8 ps | met | 79, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | release 1.3: bank requests 66.0 to 125.5 ps early; memories 12.2 ps early; no late offset | met in release 1.3 | 71, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; at least +454.9 ps in a loop, +299.5 ps on an entry leg | met | 78, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.89% | met | 78, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area; release 1.2's target ≤ 2.0% | 3.28% (2.04% in release 1.3) | limit met, release 1.2's target missed | 79, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.20%, top 8.44% of its own cells, 2.76% over the whole block | met | 78 and 79, `make vt-share` |
| partition utilization | 58 to 70% | 66.62% | met | 78, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | partition alone 1.29%; the top's run stopped (`make power-ratio`, see below) | not measured for the block | 78 and 79, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.34%; top 1.31% | met | 78 and 79, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | 78 and 79, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 88 ns partition, top 108 ns | met | 78 and 79, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +85.1 / +10.0 ps; top +21.6 / +1.4 ps (functional hold +6.8 ps, shift setup +4,609 ps) | met | 78 and 79, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +13.9 ps at SS, hold +9.9 ps at FF | met | 79, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 39.2 ps, top 41.5 ps | met | 78 and 79, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,003 um2 | met | 78 and 79, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 55,383 cells at synthesis (21,760 registers) | met | 79, sign-off `size` |
| size, whole block | about 207,000 placed instances and 12 SRAMs | 238,554 placed standard cells, 12 SRAMs; taps, fill and decaps apart | over by 15% | 78 and 79, `make block-size` |
| top's pins | pins, pin order and outline of release 1.0 | equal to release 1.0's top, rebuilt in the same run | met | 79, sign-off `frozen` |
| top's placed cells, release bound | ≤ 90,000, taps, fill and decaps apart | 73,922 | met | 79, sign-off `goals` |
| block power at TT, release bound | ≤ 142.0 mW | 136.3 mW | met | 79, sign-off `goals` |
| receive tolerance at depth 16 | no bench run asks for more | run length plus lane skew up to 11 words at ±300 ppm at every grid point of both lanes' run phases, 12 for runs of 2 to 8 at independent phases | met at the grid's points | `make skp-envelope`, `doc/plan.rst` |
| four-state outputs | none unknown after reset, also through traffic | no control output unknown on either routed netlist | met | 78 and 79, `make xcheck`, `make xcheck-traffic` |
| scan shift | every bit through every chain | partition 4 chains; top 36 chains, 57,562 scan flops | met | 78 and 79, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 98.4 / 98.6%; top 98.5 / 98.1% | met | 78 and 79, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 28 / 30 (17 / 20); top 28 / 30 (17 / 20); every survivor caught by the white-box checkers but the two listed misses | met | 78 and 79, sign-off `mutants`, `make probe-mutants` |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits and design descriptions, runs both levels'
benches, coverage, mutants and white-box checkers with the directed runs
beyond the sign-off bench's twelve (`tests/cases/*.project.runs`), places
the partition, proves it equal to the RTL, holds it to its floorplan and
scan targets, and runs the early sign-off checks.

`make signoff` is release 1.4's whole sign-off. From a clean checkout it
lays out the partition (`make finish LEVEL=port_link`) and writes its
views, builds release 1.0's top for the pins and outline that the new top
keeps, and lays out the top with release 1.2's flow (`make top-1v2`: the
layout, the hold trim, two rounds of hold pads judged by setup at SS, and
a threshold-swap stage on the routed top). It judges
`signoff/port_link_1v4.toml` and `signoff/link_top_1v4.toml`, runs every
own check of both levels and writes the hand-off views
(`doc/integration.rst`). `make release` applies the release bars on that
build. On a clean checkout of 8e5d879, `make signoff SIGNOFF_JOBS=4
FLOW_THREADS=8` took 5,680 s here: both levels SIGNOFF PASS (runs 78 and
79), and two own checks of the top failed, its hold-cell target and its
power run. The release bars on that build passed both levels (runs 80 and
81, `runs/release_1_4.rst`). `make ci` passed 9 of 9 in 1,686 s on a fresh
clone of da66173 with four flow threads.
A top sign-off takes about 18 GB plus up to 7 GB a tool, so on a 47 GB
machine run top sign-offs one at a time or with swap
(`runs/eco1_signoff_clean.rst`). `make help` lists the flow's stages.
`make model` runs the protocol models outside CI.

Release 1.3 is built and judged from commit 53924a1 with
`signoff/port_link_1v3.toml` and `signoff/link_top_1v3.toml`, which stay
in the tree. Releases 1.1 and 1.2 are built and judged from commit 25a2416, where ECO
1's patches (`eco/eco1`), its make rules (now `eco/eco.mk`), its scripts
(`scripts/eco_patch.py`, `scripts/eco_frozen.py`,
`flow/eco_partition.tcl`, `flow/eco_top_database.tcl`) and the
configurations `signoff/port_link_eco1.toml`, `signoff/link_top_eco1.toml`
and `signoff/link_top_1v2.toml` run. Release 1.3's RTL holds ECO 1's
change, so these stay in the tree outside the build and CI.

## Tools

You need OpenROAD-flow-scripts with the ASAP7 platform, Verilator and the
tools that `tools/README.rst` names with their versions and steps. The
machine's `signoff` command is the sign-off, and its checks are not
repeated here.

| folder | contents |
|---|---|
| `rtl/` | RTL of the partition (`rtl/port_link`), the top (`rtl/link_top`), wrappers and SRAM models |
| `tb/` | testbenches, reference model, and the white-box checkers that only the project's own checks bind |
| `tests/cases/` | run lists of both benches and the hand-written mutants that the checkers must catch |
| `doc/` | specification (`plan.rst`), interface and registers, protocol, retry and credit rules, clocking, floorplan, power, offsets, integration, design review |
| `constraints/` | SDC by level and mode, and the views' constraints |
| `flow/` | floorplan, pin, power-grid, scan, clock, repair and hand-off scripts by level |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `model/` | protocol models |

## Open items and known weaknesses

Nothing is open in `signoff/pending`. `RELEASE_NOTES.rst` details each
weakness.

- No run fails on release 1.3's RTL for fault 1 (received packets damaged
  inside the lane tolerance): neither bench reproduces the report, so its
  repair rests on the cause reasoned from the RTL
  (`runs/release_1_4_repairs.rst`).
- The top's own power run (`make power-ratio LEVEL=link_top`) stopped in
  the power analysis with `stoll` after reading the layout, so the top's
  own power and the block's idle ratio were not measured for release
  1.4; `make signoff` fails that own check. Block power at TT comes from
  sign-off (136.3 mW, run 79).
- The top's hold cells take 3.28% of its area, over release 1.2's own
  target of 2.0% (the limit is 10%): the trim took out 1,935 hold cells
  and the pads put back 2,255 (`runs/release_1_4.rst`).
- The receive tolerance is measured on a grid of phases, and phases between
  the points can fail at less skew; at depth 8 runs of 2 with 1 word of
  skew fail at some phases (`doc/plan.rst`).
- Three lost class 0 `LCRD` and the fourth inside the repeat window leave
  class 0 four credits short until link reset (`doc/retry_credit.rst`).
- The partition bench's partner sends one SKP ordered set before its first
  packet where Interface asks for two, and replays on its pending timer
  only in the runs that ask for it.
- Two mutants survive as listed misses of `make probe-mutants`.
- A transmit read whose own engine's receive write takes its pair first
  waits up to 15 urgent grants; the transmit FIFO covers it by reasoning,
  not by a run (`doc/plan.rst`).
- The DRC deck judged a draw of the top's windows of 10 um, not all of
  them (`runs/release_1_0.rst`).
- A SKPEND lost before bonding costs about 1.3 us of alignment (E2,
  `runs/eco1_lost_skpend_test.rst`).
- The block has 238,554 placed cells, the requirements about 207,000
  (`doc/plan.rst`).
- About 1,000 of the top's hold pads serve the shift mode's port budgets
  (`runs/link_top_1v2.rst`).
- The repairs before routing time the shift mode's ports against another
  reference register than sign-off (`runs/link_top_1v2.rst`).
- Two APB branches need a core clock below about 100 MHz
  (`runs/eco1_signoff_clean.rst`).
- Power runs start from zeros, or the retry staging's assertion fires
  (`doc/power.rst`).
- `RETRY_LATENCY` reads up to 11 when all ports replay at once
  (`doc/registers.rst`).
- Packets queued at a link reset are dropped uncounted
  (`doc/interface.rst`).
- The payload banks and regfiles are empty cells in the top's GDS.
