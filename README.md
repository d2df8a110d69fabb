# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![The routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_blocks.png)

This is release 1.1: release 1.0's signed-off design with one ECO on its
routed partition (`eco/eco1`), which keeps the lanes aligned when one lane
loses a SKPEND. The repository holds no tags, so releases are named in
`RELEASE_NOTES.rst`, with the design commit, the ECO's patches, the sign-off
runs and their verdicts. One `make signoff` from a clean checkout of
c4a2905 ended SIGNOFF PASS on both of the ECO's configurations,
`port_link_eco1` (run 46) and `link_top_eco1` (run 47), with every own
check of both levels passing on the ECO's layouts and the hand-off views
written and read back. `make release` on that build ended SIGNOFF PASS on both (runs 51 and 52),
and `make signoff-1.0` judged release 1.0's configurations again: SIGNOFF
PASS on `port_link` (run 48) and SIGNOFF PASS on `link_top` (run 50).

The RTL was frozen at dc91b1e and changed five times after it, each for a
reason from a review finding or a failing test: the port-ready bits fall
in every port reset (e3335c2), the retry staging holds three entries
instead of four (b6122f1, 13f5115), a port in U2 wakes for transmit data
after a configuration write (a0d48da, a bug the top bench found), and a
retry latency monitor gives the bench the retry return at the partition's
pins (98ca5cc). The RTL is frozen again at 98ca5cc, and changes after
release 1.0 go as ECOs: patches in `eco/` that make applies to a copy, a
script on the released databases and a sign-off configuration of their own.

As built:

| level | die | core | area (die / core) |
|---|---|---|---|
| `port_link` | 51.408 × 102.870 um | 49.248 × 100.710 um | 5,288 / 4,960 um2 |
| `link_top` | 513.216 × 278.640 um | 511.056 × 276.480 um | 143,002 / 141,297 um2 |

## Targets

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and the `.rst` records beside it. Release 1.1's figures
come from the clean checkout of c4a2905 (`runs/eco1_signoff_clean.rst`):
run 46 is the ECO's partition and run 47 its top, with the own checks of
both levels on the ECO's layouts in the same `make signoff`. Where the ECO
leaves a figure to the top's unchanged layout, run 39 is named.
`runs/link_top_routed.png` shows the routed top with its wires. Figures on
the payload banks and regfiles rest on their typical-only models and are
estimates.

| target | limit | measured | state | run |
|---|---|---|---|---|
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 321.1 to 397.2 ps | met | 39, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 150.8 to 187.9 ps, five SLVT buffers on M6 and M7 | met | 39, `make clock-tree`, `make clock-path` |
| core insertion inside the partition | ≤ 250 ps | 189.8 to 192.3 ps in the top; 218.5 ps alone | met | 47 and 46, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 130.2 ps | met | 39, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 76.1 ps | met | 39, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 11.6 ps | met | 39, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | bank requests 91.1 to 122.3 ps early (103.0 ps on average); memories 25.6 ps early; no late offset | met | 39, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; +416.6 ps in the tightest loop, +190.4 ps on its entry leg | met | 46, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.31% | met | 46, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area | 6.00% (9.85% in run 33 by the same count) | met | 39, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.68%, top 14.43% of its own cells, 6.35% over the whole block | met | 38 and 39, `make vt-share` |
| partition utilization | 58 to 70% | 64.82% | met | 46, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | 5.34% (block: 11.16 of 208.93 mW); partition alone 1.29%, top alone 30.9% | met | 38 and 39, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.31%; top 1.42% | met | 46 and 47, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | 46 and 47, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 87 ns partition, top 108 ns | met | 46 and 47, sign-off `goals` |
| retry header return, absent contention | ≤ 7 core cycles | 4, to the edge at which the partition takes the header (`RETRY_LATENCY`, port 3 replaying alone) | met | 39, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +57.3 / +8.7 ps; top +20.1 / +7.1 ps (shift +4,494 ps setup) | met | 46 and 47, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +37.6 ps at SS, hold +7.9 ps at FF | met | 39, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 41.9 ps, top 43.8 ps | met | 46 and 47, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,002 um2 | met | 46 and 47, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 54,978 cells at synthesis (21,686 registers) | met | 39, sign-off `size` |
| size, whole block | about 207,000 placed instances and 12 SRAMs | 269,655 placed standard cells, 12 SRAMs; taps, fill and decaps apart | over by 30% | 45 and 39, `make block-size` |
| ECO 1, partition | cells added ≤ 299, removed ≤ 296, none resized or moved, nets rerouted ≤ 1,190 (set from the patch) | 237, 296, 0, 0, 906 | met | 46, sign-off `frozen`, `goals` |
| ECO 1, top | nothing of the top's layout changed | 0 cells added, removed, resized or moved; 0 nets rerouted; netlist, placement, pins, pin order, outline and clock tree equal to release 1.0's | met | 47, sign-off `frozen`, `goals` |
| receive tolerance | no bench run asks for more | run length plus lane skew up to 10 words at ±300 ppm, the same table as release 1.0 | met | 46, `make skp-envelope` |
| four-state outputs after reset | none unknown | no control output unknown on either routed netlist | met | 38 and 39, `make xcheck` |
| scan shift | every bit through every chain | partition 4 chains of 4,407 flops; top 36 chains, 56,938 scan flops, 452 lockup latches | met | 38 and 39, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 99.3 / 99.2%; top 98.8 / 98.2% | met | 46 and 47, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 29 / 30 (16 / 20); top 27 / 30 (19 / 20); every survivor caught by the white-box checkers | met | 46 and 47, sign-off `mutants`, `make probe-mutants` |

## Release 1.1

Release 1.1 is release 1.0 with ECO 1. When one lane of bonded lanes loses
its SKPEND, the deskew now ends the ordered set in that slot on both lanes
instead of holding the other lane and giving up, so no word is lost, no
buffer overflows and no replay follows (`doc/units.rst`, section
"Deskew"). The partition's run `skpend` loses a SKPEND on each lane at the
largest skew that the receive tolerance accepts, at both clock offsets and
with a valid-low run inside the set; it fails on release 1.0's RTL and
passes on the patched RTL (`runs/eco1_lost_skpend_test.rst`).

The ECO is a script on release 1.0's routed partition
(`runs/eco1_layout.rst`): it adds 237 cells in free sites, removes the 296
that the patch leaves without a load, moves and resizes no released cell
and reroutes 906 nets. The top keeps its layout and takes the partition's
new views.

| level | before (release 1.0) | after (ECO 1) |
|---|---|---|
| `port_link` | setup +57.3 ps, hold +7.2 ps, IR 0.31%, 6.68 mW | setup +57.3 ps, hold +8.7 ps, IR 0.31%, 6.69 mW |
| `link_top` | setup +20.1 ps, hold +7.1 ps, IR 1.42%, 141.9 mW | setup +20.1 ps, hold +7.1 ps, IR 1.42%, 142.0 mW; 0 cells added, removed, resized or moved, 0 nets rerouted |

The partition's cells are 19,852 placed in release 1.0 and 19,793 after
the ECO; the partition's power at TT rose by 0.01 mW and the top's by
0.1 mW (141.9 to 142.0 mW), since the top's power counts the eight
partitions' views.

| run | configuration | command | verdict |
|---|---|---|---|
| 46 | `port_link_eco1` | `make signoff` | SIGNOFF PASS, 29 passed |
| 47 | `link_top_eco1` | `make signoff` | SIGNOFF PASS, 30 passed |
| 48 | `port_link` (release 1.0) | `make signoff-1.0` | SIGNOFF PASS, 28 passed |
| 50 | `link_top` (release 1.0) | `make signoff-1.0`'s top run, alone | SIGNOFF PASS, 30 passed |
| 51 | `port_link_eco1` | `make release` | SIGNOFF PASS, 30 passed |
| 52 | `link_top_eco1` | `make release` | SIGNOFF PASS, 31 passed |

To rebuild release 1.1 from a clean checkout (the layout repeats at
`FLOW_THREADS=8`), run these one after the other:

    make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8
    make release SIGNOFF_JOBS=6
    make signoff-1.0 SIGNOFF_JOBS=6

`make signoff` took 10,330 s (2.9 hours) on this machine's 15 cores, with
the top's sign-off (9,088 s at four jobs) the longest step: its DRC waited
for cores until the one-thread timing audit ended. The target now gives the
top's run six jobs (`SIGNOFF_TOP_JOBS`), at which runs 50 and 52 took
6,231 and 6,274 s side by side; that brings `make signoff` to about 7,600 s
here and about 4.2 hours at half the speed, an estimate from those runs
that no `make signoff` has measured yet.

`make signoff` builds release 1.0's databases, the ECO on them and its
views, judges the ECO at both levels with `signoff/port_link_eco1.toml`
and `signoff/link_top_eco1.toml`, runs the project's own checks of both
levels on the ECO's layouts, and writes and reads back the hand-off views
of the ECO's design in `build/eco1/root/handoff` (the partition's and the
top's folders, each with a `MANIFEST.txt` that names every file, the
commit and the routed database it came from; `doc/integration.rst` tells
how to use them). `make release` applies
the release bars to the ECO's configurations on that build, and `make
signoff-1.0` judges release 1.0's own configurations on the same build;
their top runs took 6,274 and 6,231 s at `-j 6`, side by side with swap,
and they were run once for this release (`runs/eco1_signoff_clean.rst`). Re-judging release 1.0 inside `make
signoff` would have added a second top run of about two hours, which does
not fit beside the ECO's top run in this machine's memory, so it has its
own target. The
top's sign-off needs `patience = 10`: its timing audit runs on one thread
for about 70 minutes here, over the 60 minutes that patience 3 allowed (20
minutes a unit), and a machine at half this speed, which needs about 140,
gets 200 (`runs/link_top_timing_audit.rst`).

## Release 1.0

Release 1.0 is the design of c9eb18e (RTL frozen at 98ca5cc). One `make
signoff` from a clean checkout of it ended SIGNOFF PASS on `port_link`
(run 38) and `link_top` (run 39), and `make release` on that build ended
SIGNOFF PASS on both (runs 40 and 41, `runs/release_1_0.rst`). Its sign-off
configurations, `signoff/port_link.toml` and `signoff/link_top.toml`, now
share their checks with the ECO's through `signoff/*.common.toml`, and the
top's has `patience = 10`. Judged again on release 1.1's build by `make
signoff-1.0`, it gave SIGNOFF PASS on `port_link` (run 48, 28 passed) and
SIGNOFF PASS on `link_top` (run 50).

## Open items and known weaknesses

Nothing is open in `signoff/pending`. These weaknesses are known:

- The sign-off's DRC judges a draw of 10 um windows, not the whole die: 36
  of the partition's 66 and 292 of the top's 1,456 in each run. Three
  further draws of the partition (`--seed 1` to `3`) and two of the top
  (`--seed 1` and `2`) passed as well (`runs/release_1_0.rst`). The three
  draws of the top cover at most 876 of its windows, so at least 580 (two
  fifths of the die) have not been through the deck.
- The sign-off's `rtl` check, which compares the top's RTL as two front
  ends read it, proves 70,360 of its 70,368 compare points; the top byte of
  the APB read reply (`u_registers.core_reply[31:24]`) rests on 20,000
  random cycles instead (runs 39 and 41). The `equiv` check, which holds
  the netlist to the RTL, leaves no point to simulation.
- The top alone idles at 30.9% of its own full load at SS (3.0 mW of
  leakage and the clock trunk up to its gates, against 28.6 mW). The limit
  is the whole block's, which idles at 5.34%.
- Setup margins at SS are 57.3 ps in the partition and 20.1 ps at the
  top. The top's worst paths are the bank write data from the fabric's
  read request, which carries the hold pads of the bank selects and the
  long wires to the RAM pins and gets about 100 ps back from the early
  offset, and the engines' transmit clock-gate enables, whose gate clock
  arrives about 190 ps ahead of the registers (the partition gives the top
  150 ps more on `tx_word_ready` for them).
- With depth 16, a lane tolerates a run of valid-low cycles plus lane skew
  of up to ten words; runs of eight with three words of skew lose a payload
  at +300 ppm (`runs/receive_valid_gaps.rst`). No bench run asks for it.
- A SKPEND lost in the first ordered set after lock, before the lanes are
  bonded, still makes the deskew hold a lane and give up, as in release
  1.0. At five to seven words of skew both buffers go out of range once
  and the lanes align only after four or five give-ups, about 1.3 us after
  the link starts, so packets that the device sends in that time are lost
  and wait for the device's own timer (a probe, not a bench run;
  `runs/eco1_lost_skpend_test.rst`). Release 1.1 removes the give-up for
  bonded lanes, which the `skpend` run shows.
- The whole block has 269,655 placed standard cells in release 1.1
  (eight partitions of 19,793 and the top's 111,311, of which 48,696 are
  buffers and 6,866 hold delay cells; 270,127 in release 1.0), against
  about 207,000 placed instances in the requirements. Taps (26,134), fill
  and decaps (454,391) are counted apart, and the 12 SRAMs are as required
  (`make block-size` on the layouts of runs 45 and 39, whose top release
  1.1 keeps). The top's repair buffers on its long wires make most of the
  difference.
- The top's functional hold cells (5.74% of its cell area) mostly pad
  paths that need no padding on the routed wires: about 0.92% is still
  asked for by the repair's margin (`runs/link_top_hold_cells.rst`, which
  also bounds what moved between runs 33 and 39). Recovering the rest is
  later work.
- The sign-off bench may not look inside the design, so six mutants of the
  partition (SKP decisions, deskew and the elastic restart level) and four
  of the top (an elastic buffer's out-of-range hold, a fabric arbiter mask
  bit, an engine clock enable and the keep-alive timer) survive its draw.
  Each is caught by the white-box checkers (`make probe-mutants`, cases in
  `tests/cases/mutants`); the top's elastic-buffer mutant is caught in the
  partition's bench, since no top run drains a receive lane.
- Not covered: an APB access that starts while an abandoned access's
  acknowledge is still high (`apb_registers.v`, two branches). At the
  1 GHz core clock the acknowledge falls before the next access can start,
  so only a core clock below about 100 MHz reaches it, and no run uses one.
  The other branches left are listed in each level's coverage report:
  at the top, three receive-engine corner cases, the third retry staging
  slot, a saturated latency count, and partition branches that only the
  partition's bench reaches (LBAD during a replay, the deskew give-up,
  foreign control blocks); in the partition, five branches of the power
  and reference controllers and the framers.
- The retry staging's assertion is armed by the reset alone, so a
  simulation that starts from random register values trips it before the
  first reset reaches the header store. The own power run starts from
  zeros, as the sign-off's does.
- `RETRY_LATENCY` reads up to 8 when all eight ports replay at once; the
  goal of 7 is for a port that meets no other read.
- Packets already queued for a port when its link reset begins are
  dropped without a count, as the register page says. Beats sent against
  a high ready bit in the first one or two cycles of a reset that the line
  starts are discarded and counted (`doc/interface.rst`).
- The top's GDS holds the payload banks and regfiles as empty cells; their
  layout and their figures rest on the kit's typical-only models.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, the design descriptions, the testbenches with
their coverage and mutants for both levels, the white-box checkers and the
mutants that only they catch (`make bench-probes`, `make probe-mutants`),
takes the partition through placement, proves the placed netlist equal to
the RTL, runs the early sign-off checks on both levels, and holds the placed
partition to its floorplan and scan targets, and applies ECO 1's patches
to a copy and runs the ECO's partition bench, coverage and mutants. On a
fresh clone of 88021d6 with an empty home folder it passed its 10 steps in
1,108 s at CI's `SIGNOFF_JOBS=6 FLOW_THREADS=8`.

`make signoff` is the whole sign-off of the current release. From a clean
checkout it builds release 1.0's partition to GDS with its views and the
top's layout, applies ECO 1 to them (`make eco`), and runs the sign-off
command with `--record` on the ECO's two configurations side by side: the
top's run beside one lane that judges the partition and then runs the
project's own checks of both levels on the ECO's layouts, in the ECO's copy
of the project. At the end it writes and reads back the hand-off views of
the ECO's design (`make eco-handoff`). A failing step does not stop the
independent ones, and the target fails at the end. The partition's own
checks are `scan-shift`, `xcheck`, `utilization`, `vt-share`,
`hold-buffers`, `clock-tree`, `lock-loop`, `power-ratio`, `skp-envelope`,
`bench-probes` and `probe-mutants`; the top's are `scan-shift`, `xcheck`,
`hold-buffers`, `clock-tree`, `clock-path`, `flat-timing`, `bench-probes`,
`probe-mutants`, `vt-share` and `power-ratio`. From a clean checkout of
c4a2905 it took 10,330 s with `SIGNOFF_JOBS=4 FLOW_THREADS=8`: 588 s for
release 1.0's layouts, the ECO and its views, 9,088 s for the top's
sign-off beside the partition's (1,043 s) and the own checks (4,133
s), and 654 s for the hand-off. The layout
repeats at a fixed thread count: release 1.0's partition, rebuilt from the
clean checkout, gives every recorded figure of run 38 to the record's
rounding (run 48), and the top every figure of run 39 but its power, which
counts the ECO's partition views (run 47). `make release`
runs the sign-off's release bars on the ECO's configurations, and `make
signoff-1.0` runs release 1.0's configurations on the same build. The
sign-off command's own process peaks at about 18 GB on the top, with up to
7 GB a tool beside it: two top runs at once went past the machine's 47 GB
twice (run 49), so on a machine of this size run the top's sign-offs one at
a time, or give it swap (`runs/eco1_signoff_clean.rst`).

See `make help` for the flow's stages (`synth`, `place`, `cts`, `route`,
`finish`, `views`). `make model` runs the protocol models outside CI.

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs each step, and their
versions, is in `tools/README.rst`. The sign-off command's own checks are not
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
