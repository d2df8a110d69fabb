# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![Release 1.2's routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_1v2_blocks.png)

This is release 1.2: release 1.1's RTL and partition (release 1.0's design
with ECO 1, `eco/eco1`) with the top laid out again, on the same die,
pins and floorplan, with 70,176 placed cells instead of 111,311 and hold
cells on 1.62% of its area instead of 6.00% (`runs/link_top_1v2.rst`).
`RELEASE_NOTES.rst` names the releases.

## Targets

The last column names each figure's run (`runs/runs.csv` and its
records). Runs 65 and 66 are release 1.2's sign-off of the partition and
the top, with the own checks of both levels in the same `make signoff`.
Bank and regfile figures rest on typical-only models and are estimates.
`runs/link_top_1v2_routed.png` shows the routed top with wires.

| target | limit | measured | state | run |
|---|---|---|---|---|
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 326.6 to 383.8 ps | met | 66, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 170.9 to 180.5 ps, SLVT buffers on M6 and M7 | met | 66, `make clock-tree`, `make clock-path` |
| core insertion inside the partition | ≤ 250 ps | 191.6 to 192.6 ps in the top; 218.5 ps alone | met | 66 and 65, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 130.4 ps | met | 66, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 57.1 ps | met | 66, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 10.4 ps | met | 66, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | bank requests 89.8 to 119.6 ps early (104.4 ps on average), 0.03% of the top's area in hold cells; memories 1.9 ps early; no late offset | met | 66, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; +416.6 ps in the tightest loop, +190.4 ps on its entry leg | met | 65, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.31% | met | 65, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area; release 1.2 ≤ 2.0% | 1.62% (6.00% in release 1.1) | met | 66, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.68%, top 6.38% of its own cells, 2.43% over the whole block | met | 65 and 66, `make vt-share` |
| partition utilization | 58 to 70% | 64.82% | met | 65, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | 4.17% (block: 8.49 of 203.32 mW); partition alone 1.28%, top alone 26.93% | met | 65 and 66, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.31%; top 1.35% | met | 65 and 66, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | 65 and 66, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 87 ns partition, top 108 ns | met | 65 and 66, sign-off `goals` |
| retry header return, absent contention | ≤ 7 core cycles | 4, to the edge at which the partition takes the header (`RETRY_LATENCY`, port 3 replaying alone) | met | 66, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +57.3 / +8.7 ps; top +61.3 / +5.4 ps (functional hold +8.2 ps, shift setup +4,658 ps) | met | 65 and 66, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +49.9 ps at SS, hold +9.9 ps at FF | met | 66, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 41.9 ps, top 48.9 ps | met | 65 and 66, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,002 um2 | met | 65 and 66, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 54,958 cells at synthesis (21,686 registers) | met | 66, sign-off `size` |
| size, whole block | about 207,000 placed instances and 12 SRAMs | 228,520 placed standard cells, 12 SRAMs; taps, fill and decaps apart | over by 10% | 65 and 66, `make block-size` |
| ECO 1, partition | cells added ≤ 299, removed ≤ 296, none resized or moved, nets rerouted ≤ 1,190 (set from the patch) | 237, 296, 0, 0, 906 | met | 65, sign-off `frozen`, `goals` |
| release 1.2, top's pins | pins, pin order and outline of release 1.1 | equal to release 1.0's top, rebuilt in the same run | met | 66, sign-off `frozen` |
| release 1.2, top's placed cells | ≤ 90,000, taps, fill and decaps apart | 70,176 (111,311 in release 1.1) | met | 66, `make block-size` |
| release 1.2, top's own power at SS | full load ≤ 28.65 mW, idle ≤ 8.85 mW, idle leakage ≤ 2.4 mW | 22.91, 6.17 and 1.22 mW | met | 66, `make power-ratio` |
| receive tolerance | no bench run asks for more | run length plus lane skew up to 10 words at ±300 ppm, the same table as release 1.0 | met | 65, `make skp-envelope` |
| four-state outputs after reset | none unknown | no control output unknown on either routed netlist | met | 65 and 66, `make xcheck` |
| scan shift | every bit through every chain | partition 4 chains of 4,407 flops; top 36 chains, 56,938 scan flops | met | 65 and 66, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 99.3 / 99.2%; top 98.8 / 98.2% | met | 65 and 66, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 29 / 30 (16 / 20); top 27 / 30 (19 / 20); every survivor caught by the white-box checkers | met | 65 and 66, sign-off `mutants`, `make probe-mutants` |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits and design descriptions, runs both levels'
benches, coverage, mutants and white-box checkers, places the partition,
proves it equal to the RTL, holds it to its floorplan and scan targets,
and runs the early sign-off checks and ECO 1's partition bench.

`make signoff` is release 1.2's whole sign-off. From a clean checkout it
builds release 1.1's partition (release 1.0's with ECO 1) and its views,
release 1.0's top for the pins that release 1.2 keeps, and release 1.2's
top (`make top-1v2`, `runs/link_top_1v2.rst`). It judges
`signoff/port_link_eco1.toml` and `signoff/link_top_1v2.toml`, runs every
own check of both levels and writes the hand-off views
(`doc/integration.rst`). `make release` applies the release bars on that
build. From a clean checkout of 808eb78, `make signoff SIGNOFF_JOBS=4
FLOW_THREADS=8` took 5,491 s here, and `make ci` 809 s on a fresh clone
of e1d5bf5. Older releases are built from their commits
(`RELEASE_NOTES.rst`).
A top sign-off takes about 18 GB plus up to 7 GB a tool, so on a 47 GB
machine run top sign-offs one at a time or with swap
(`runs/eco1_signoff_clean.rst`). `make help` lists the flow's stages.
`make model` runs the protocol models outside CI.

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

- At least two fifths of the top's die has not been through the DRC deck
  (`runs/release_1_0.rst`).
- 8 of the top's 70,368 `rtl` compare points rest on random cycles
  (`runs/release_1_0.rst`).
- The top alone idles at 26.9% of its full load (`doc/power.rst`).
- A lane tolerates valid-low runs plus skew of up to ten words
  (`runs/receive_valid_gaps.rst`).
- A SKPEND lost before bonding costs about 1.3 us of alignment (E2,
  `runs/eco1_lost_skpend_test.rst`).
- The block has 228,520 placed cells, the requirements about 207,000
  (`doc/plan.rst`).
- About 1,000 of the top's hold pads serve the shift mode's port budgets,
  which release 1.2 left as they were (`runs/link_top_1v2.rst`).
- The repairs before routing time the shift mode's ports against another
  reference register than sign-off (`runs/link_top_1v2.rst`).
- The white-box checkers catch the ten mutants that the sign-off bench
  misses (`runs/eco1_signoff_clean.rst`).
- Two APB branches need a core clock below about 100 MHz
  (`runs/eco1_signoff_clean.rst`).
- Power runs start from zeros, or the retry staging's assertion fires
  (`doc/power.rst`).
- `RETRY_LATENCY` reads up to 11 when all ports replay at once
  (`doc/registers.rst`).
- Packets queued at a link reset are dropped uncounted
  (`doc/interface.rst`).
- The payload banks and regfiles are empty cells in the top's GDS.
