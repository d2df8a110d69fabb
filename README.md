# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![Release 1.3's routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_1v3_blocks.png)

This is release 1.3: release 1.2's design with ten functional repairs in
the RTL of both levels, each with a test that fails on release 1.2's RTL
(`runs/release_1_3_repairs.rst`). Both levels are laid out again, the
partition with its own flow and the top with release 1.2's, on the same
die, pins and floorplan (`runs/release_1_3.rst`). `RELEASE_NOTES.rst`
names the releases.

## Targets

The last column names each figure's run (`runs/runs.csv` and its
records). Runs 70 and 71 are release 1.3's sign-off of the partition and
the top, with the own checks of both levels in the same `make signoff`.
Bank and regfile figures rest on typical-only models and are estimates.
`runs/link_top_1v3_routed.png` shows the routed top with wires.

| target | limit | measured | state | run |
|---|---|---|---|---|
| functional repairs | each fault found in release 1.2 mended, with a test that fails on release 1.2's RTL | ten of ten; whole-block symptom of the four-state fault not reproduced, its cause is | met | `runs/release_1_3_repairs.rst` |
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 335.6 to 416.1 ps | met | 71, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 178.6 to 186.9 ps | met | 71, `make clock-tree`, `make clock-path` |
| core insertion inside the partition | ≤ 250 ps | 199.1 to 200.9 ps in the top; 227.1 ps alone | met | 71 and 70, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 103.5 ps | met | 71, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 80.5 ps | met | 71, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 5.4 ps | met | 71, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | bank requests 66.0 to 125.5 ps early (99.2 ps on average, 104 registers); memories 12.2 ps early; no late offset | met | 71, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; +415.4 ps in the tightest loop, +145.9 ps on its entry leg | met | 70, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.94% | met | 70, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area; release 1.2's target ≤ 2.0% | 2.04% (1.62% in release 1.2) | limit met, release 1.2's target missed | 71, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.32%, top 7.47% of its own cells, 2.49% over the whole block | met | 70 and 71, `make vt-share` |
| partition utilization | 58 to 70% | 66.30% | met | 70, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | 4.52% (block: 9.12 of 201.75 mW); partition alone 1.41%, top alone 29.86% | met | 70 and 71, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.31%; top 1.63% | met | 70 and 71, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | 70 and 71, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 88 ns partition, top 108 ns | met | 70 and 71, sign-off `goals` |
| retry header return, absent contention | ≤ 7 core cycles | 4, to the edge at which the partition takes the header (`RETRY_LATENCY`, port 3 replaying alone) | met | 71, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +53.1 / +9.5 ps; top +37.5 / +5.5 ps (functional hold +7.3 ps, shift setup +4,508 ps) | met | 70 and 71, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +25.9 ps at SS, hold +9.2 ps at FF | met | 71, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 39.0 ps, top 45.2 ps | met | 70 and 71, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,003 um2 | met | 70 and 71, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 55,383 cells at synthesis (21,760 registers) | met | 71, sign-off `size` |
| size, whole block | about 207,000 placed instances and 12 SRAMs | 234,511 placed standard cells, 12 SRAMs; taps, fill and decaps apart | over by 13% | 70 and 71, `make block-size` |
| top's pins | pins, pin order and outline of release 1.0 | equal to release 1.0's top, rebuilt in the same run | met | 71, sign-off `frozen` |
| top's placed cells, release bound | ≤ 90,000, taps, fill and decaps apart | 71,095 | met | 71, `make block-size` |
| top's own power at SS, release bound | full load ≤ 28.65 mW, idle ≤ 8.85 mW, idle leakage ≤ 2.4 mW | 22.08, 6.59 and 1.43 mW | met | 71, `make power-ratio` |
| receive tolerance at depth 16 | no bench run asks for more | run length plus lane skew up to 12 words at ±300 ppm with the lanes' runs at independent phases, 11 with lane 0's runs on both lanes | met | 70, `make skp-envelope`, `doc/plan.rst` |
| four-state outputs | none unknown after reset, also through traffic | no control output unknown on either routed netlist | met | 70 and 71, `make xcheck`, `make xcheck-traffic` |
| scan shift | every bit through every chain | partition 4 chains of 4,461 flops; top 36 chains, 57,442 scan flops | met | 70 and 71, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 98.1 / 98.4%; top 98.7 / 98.3% | met | 70 and 71, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 28 / 30 (15 / 20); top 28 / 30 (18 / 20); every survivor caught by the white-box checkers | met | 70 and 71, sign-off `mutants`, `make probe-mutants` |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits and design descriptions, runs both levels'
benches, coverage, mutants and white-box checkers with the directed runs
beyond the sign-off bench's twelve (`tests/cases/*.project.runs`), places
the partition, proves it equal to the RTL, holds it to its floorplan and
scan targets, and runs the early sign-off checks.

`make signoff` is release 1.3's whole sign-off. From a clean checkout it
lays out the partition (`make finish LEVEL=port_link`) and writes its
views, builds release 1.0's top for the pins and outline that the new top
keeps, and lays out the top with release 1.2's flow (`make top-1v2`). It
judges `signoff/port_link_1v3.toml` and `signoff/link_top_1v3.toml`, runs
every own check of both levels and writes the hand-off views
(`doc/integration.rst`). `make release` applies the release bars on that
build. From a clean checkout of 66d6124, `make signoff SIGNOFF_JOBS=4
FLOW_THREADS=8` took 6,059 s here and failed only the top's hold-cell
target of release 1.2, and `make release` on that build passed both
levels (runs 73 and 74, `runs/release_1_3.rst`); `make ci` took 1,593 s
on a fresh clone of 9496c8d with four flow threads.
A top sign-off takes about 18 GB plus up to 7 GB a tool, so on a 47 GB
machine run top sign-offs one at a time or with swap
(`runs/eco1_signoff_clean.rst`). `make help` lists the flow's stages.
`make model` runs the protocol models outside CI.

Releases 1.1 and 1.2 are built and judged from commit 25a2416, where ECO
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

- The top's hold cells take 2.04% of its area, over release 1.2's own
  target of 2.0%, so `make signoff` fails that own check
  (`runs/release_1_3.rst`).
- Two mutants survive as listed misses of `make probe-mutants`, and the
  whole-block symptom of the four-state fault was not reproduced
  (`runs/release_1_3_repairs.rst`).
- A transmit read whose own engine's receive write takes its pair first
  waits up to 15 urgent grants; the transmit FIFO covers it by reasoning,
  not by a run (`doc/plan.rst`).
- The DRC deck judged a draw of 292 of the top's 1,456 windows of 10 um
  (run 71, `runs/release_1_0.rst`).
- The top alone idles at 29.9% of its full load (`doc/power.rst`).
- A SKPEND lost before bonding costs about 1.3 us of alignment (E2,
  `runs/eco1_lost_skpend_test.rst`).
- The block has 234,511 placed cells, the requirements about 207,000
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
