# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![Release 1.5's routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_1v5_blocks.png)

This is release 1.5: release 1.4's design with two functional repairs in
the partition's RTL, to the receive path and to the credit tracker
(`runs/release_1_5.rst`). The partition is laid out again with its own
flow, and the top, whose RTL is release 1.3's, is laid out again around
it with release 1.2's flow, on the same die, pins and floorplan.
`RELEASE_NOTES.rst` names the releases.

Release 1.5 is not signed off. Both levels pass sign-off (SIGNOFF PASS in
runs 88 and 89) and their release bars (runs 90 and 91), but the top's
hold cells take 2.10% of its area against release 1.2's own target of
2.0%, and that item stands in `signoff/pending`.

## Targets

The last column names each figure's run (`runs/runs.csv` and its
records). Runs 88 and 89 are release 1.5's sign-off of the partition and
the top, in the `make signoff` from a clean checkout of 68213d7 that laid
out both levels, ran every own check of both and wrote the hand-off
views; their figures equal those that runs 84 and 85 recorded on the
first build of the same RTL and flow. A row that names run 71 was not
measured again. Bank and regfile figures rest on typical-only models and
are estimates. `runs/link_top_1v5_routed.png` shows the routed top with
wires.

| target | limit | measured | state | run |
|---|---|---|---|---|
| functional repairs | each fault found in release 1.4 mended, with a test that fails on release 1.4's RTL | two of two mended, each with runs that fail on release 1.4's RTL; three lost-`LCRD` cases and two recovery phases are listed misses | met, with listed misses | `runs/release_1_5.rst` |
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 317.6 to 373.8 ps | met | 89, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 163.4 to 171.6 ps | met | 89, `make clock-tree` |
| core insertion inside the partition | ≤ 250 ps | 194.8 to 197.1 ps in the top; 223.2 ps alone | met | 89 and 88, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 106.4 ps in the top; 132.6 ps alone | met | 89 and 88, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 56.2 ps | met | 89, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 5.3 ps | met | 89, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | release 1.3: bank requests 66.0 to 125.5 ps early; memories 12.2 ps early; no late offset | met in release 1.3 | 71, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; at least +435.1 ps in a loop, +199.9 ps on an entry leg | met | 88, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.98% | met | 88, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area; release 1.2's target ≤ 2.0% | 2.10% (3.28% in release 1.4) | limit met, release 1.2's target missed, in `signoff/pending` | 89, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.37%, top 7.32% of its own cells, 2.48% over the whole block | met | 88 and 89, `make vt-share` |
| partition utilization | 58 to 70% | 66.86% | met | 88, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | partition alone 1.36%; whole block 4.25% | met | 88 and 89, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.30%; top 1.48% | met | 88 and 89, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 100%, top bench 100% | met | 88 and 89, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 88 ns partition, top 108 ns | met | 88 and 89, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +87.2 / +8.9 ps; top +74.6 / +3.0 ps (shift hold +3.0 ps, shift setup +4,617.8 ps) | met | 88 and 89, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +54.1 ps at SS, hold +7.1 ps at FF | met | 89, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 37.9 ps, top 49.7 ps | met | 88 and 89, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,003 um2 | met | 88 and 89, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 55,383 cells at synthesis (21,760 registers) | met | 89, sign-off `size` |
| size, whole block | about 207,000 placed instances and 12 SRAMs | 237,270 placed standard cells, 12 SRAMs; taps, fill and decaps apart | over by 15% | 88 and 89, `make block-size` |
| top's pins | pins, pin order and outline of release 1.0 | equal to release 1.0's top, rebuilt in the same run | met | 89, sign-off `frozen` |
| top's placed cells, release bound | ≤ 90,000, taps, fill and decaps apart | 72,158 | met | 89, sign-off `goals` |
| block power at TT, release bound | ≤ 142.0 mW | 136.1 mW | met | 89, sign-off `goals` |
| receive tolerance at depth 16 | no bench run asks for more | runs of N valid-low cycles on each lane with up to 11 - N words of lane skew (run plus skew up to 11 words, runs up to 10) at ±300 ppm, at every phase of both lanes' runs | met | `make skp-envelope`, `doc/plan.rst` |
| four-state outputs | none unknown after reset, also through traffic | no control output unknown on either routed netlist | met | 88 and 89, `make xcheck`, `make xcheck-traffic` |
| scan shift | every bit through every chain | partition 4 chains; top 36 chains, 57,642 scan flops | met | 88 and 89, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 98.5 / 98.5%; top 98.3 / 97.8% | met | 88 and 89, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 26 / 30 (16 / 20); top 28 / 30 (17 / 20); the white-box checkers catch every hand-written mutant but the two listed misses | met | 88 and 89, sign-off `mutants`, `make probe-mutants` |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits and design descriptions, runs both levels'
benches, coverage, mutants and white-box checkers with the directed runs
beyond the sign-off bench's twelve (`tests/cases/*.project.runs`), places
the partition, proves it equal to the RTL, holds it to its floorplan and
scan targets, and runs the early sign-off checks.

`make signoff` is release 1.5's whole sign-off. From a clean checkout it
lays out the partition (`make finish LEVEL=port_link`) and writes its
views, builds release 1.0's top for the pins and outline that the new top
keeps, and lays out the top with release 1.2's flow (`make top-1v2`: the
layout, the hold trim, two rounds of hold pads judged by setup at SS, a
threshold-swap stage and a clock stage on the routed top, the latter with
a pad round of its own). It judges `signoff/port_link_1v5.toml` and
`signoff/link_top_1v5.toml`, runs every own check of both levels and
writes the hand-off views (`doc/integration.rst`). `make release` applies
the release bars on that build. Release 1.5's layouts, sign-off and
hand-off views come from `make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8` on
a clean checkout of 68213d7 with an empty environment, in 7,991 s (runs 88
and 89), which failed only the top's own hold-cell check, and its release bars from `make release SIGNOFF_JOBS=4` on that
build (runs 90 and 91, `runs/release_1_5.rst`). The layouts are those
of d218967's RTL; the commits after it change no RTL. `make ci` passed 9
of 9 in 2,008 s on a fresh clone of 68213d7 with four flow threads,
beside that `make signoff`.
A top sign-off takes about 18 GB plus up to 7 GB a tool, so on a 47 GB
machine run top sign-offs one at a time or with swap
(`runs/eco1_signoff_clean.rst`). `make help` lists the flow's stages.
`make model` runs the protocol models outside CI.

Release 1.4 is built and judged from commit 8e5d879 with
`signoff/port_link_1v4.toml` and `signoff/link_top_1v4.toml`, and release
1.3 from commit 53924a1 with `signoff/port_link_1v3.toml` and
`signoff/link_top_1v3.toml`; these stay in the tree outside the build and
CI. Releases 1.1 and 1.2 are built and judged from commit 25a2416, where ECO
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

`signoff/pending` holds one item, so release 1.5 is not signed off: the
top's hold cells take 2.10% of its area, over release 1.2's own target of
2.0% (the limit is 10%, run 89). `RELEASE_NOTES.rst` details each
weakness.

- Five directed runs are listed misses of `make bench-probes`, marked in
  `tests/cases/port_link_tb.project.runs`. In three, the partner answers
  two `LRTY` with one `LCRD` or answers with a new index, a repeat stays
  due, and the fourth `LCRD` after three lost ones is taken for it
  (`doc/retry_credit.rst`). In two, one run beyond the depth is made up,
  the buffers restart once more, and a header in flight is damaged inside
  the window that the run holds clean (`runs/release_1_5.rst`).
- No run makes a bonded restart that skips words, so that rule of the
  elastic buffers is checked but not exercised.
- With the catch-up read, the SKP control decides drops that the clock
  offset does not need, each made up by an empty read slot.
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
- The block has 237,270 placed cells, the requirements about 207,000
  (`doc/plan.rst`).
- 1,500 of the top's 3,661 hold cells (123.7 um2, 0.92% of its area)
  delay the partitions' lane inputs for the shift mode, where the kit's
  scan flop keeps a hold check on its data pin while scan_en is held
  (`runs/release_1_5.rst`).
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
