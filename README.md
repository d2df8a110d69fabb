# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![The routed top without its wires: the eight partitions along the south edge, the eight payload banks in the north band and the four header-store regfiles in pairs at its west and east ends](runs/link_top_blocks.png)

Both levels are signed off, and this is release 1.0 (tag `v1.0`). One
`make signoff` from a clean checkout of c9eb18e built the partition and the
top to GDS and ended SIGNOFF PASS on `port_link` (run 38) and on `link_top`
(run 39), and every one of the project's own checks passed on both routed
levels (`runs/signoff_clean_c9eb18e.rst`; figures in `runs/signoff.csv`).
`make release` then applied the sign-off's release bars to that build and
ended SIGNOFF PASS on both levels (runs 40 and 41, `runs/release_1_0.rst`).
`signoff/pending` is empty. The same build wrote the hand-off views of both
levels and read each back (`make handoff`), and `doc/integration.rst` tells
the SoC team how to use them.

The RTL was frozen at dc91b1e and changed five times after it, each for a
reason from a review finding or a failing test: the port-ready bits fall
in every port reset (e3335c2), the retry staging holds three entries
instead of four (b6122f1, 13f5115), a port in U2 wakes for transmit data
after a configuration write (a0d48da, a bug the top bench found), and a
retry latency monitor gives the bench the retry return at the partition's
pins (98ca5cc). The RTL is frozen again at 98ca5cc.

As built:

| level | die | core | area (die / core) |
|---|---|---|---|
| `port_link` | 51.408 × 102.870 um | 49.248 × 100.710 um | 5,288 / 4,960 um2 |
| `link_top` | 513.216 × 278.640 um | 511.056 × 276.480 um | 143,002 / 141,297 um2 |

## Targets

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and the `.rst` records beside it. Run 38 is the partition
and run 39 the top of one `make signoff` from a clean checkout of c9eb18e
(`runs/signoff_clean_c9eb18e.rst`); `runs/link_top_routed.png` shows the
routed top with its wires. Figures on the payload banks and
regfiles rest on their typical-only models and are estimates.

| target | limit | measured | state | run |
|---|---|---|---|---|
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 321.1 to 397.2 ps | met | 39, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 200 ps | 150.8 to 187.9 ps, five SLVT buffers on M6 and M7 | met | 39, `make clock-tree`, `make clock-path` |
| core insertion inside the partition | ≤ 250 ps | 189.8 to 192.3 ps in the top; 218.5 ps alone | met | 39 and 38, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 130.2 ps | met | 39, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 76.1 ps | met | 39, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 11.6 ps | met | 39, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | bank requests 91.1 to 122.3 ps early (103.0 ps on average); memories 25.6 ps early; no late offset | met | 39, `doc/offsets.rst` |
| framer lock loop | one cycle at SS, offsets only on its legs | no offset; +438.5 ps in the loop, +190.4 ps on its entry leg | met | 38, `make lock-loop` |
| hold buffers, partition | ≤ 8% of cell area | 4.44% | met | 38, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area | 6.00% (9.85% in run 33 by the same count) | met | 39, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.68%, top 14.43% of its own cells, 6.35% over the whole block | met | 38 and 39, `make vt-share` |
| partition utilization | 58 to 70% | 64.90% | met | 38, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | 5.34% (block: 11.16 of 208.93 mW); partition alone 1.29%, top alone 30.9% | met | 38 and 39, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.31%; top 1.42% | met | 38 and 39, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | 38 and 39, sign-off `bench` |
| wake from U2 | ≤ 500 ns | 87 ns partition, 108 ns top | met | 38 and 39, sign-off `goals` |
| retry header return, absent contention | ≤ 7 core cycles | 4, to the edge at which the partition takes the header (`RETRY_LATENCY`, port 3 replaying alone) | met | 39, sign-off `goals` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +57.3 / +7.2 ps; top +20.1 ps / +7.1 ps (shift: +4,494 ps setup) | met | 38 and 39, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +37.6 ps at SS, hold +7.9 ps at FF | met | 39, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | partition 41.2 ps, top 43.8 ps | met | 38 and 39, sign-off `clocks` |
| outline | partition ≤ 5,300 um2, top ≤ 143,100 um2 | 5,288 and 143,002 um2 | met | 38 and 39, sign-off `goals` |
| size, top | ≤ 56,000 cells planned | 54,978 cells at synthesis (21,686 registers) | met | 39, sign-off `size` |
| receive tolerance | no bench run asks for more | run length plus lane skew up to 10 words at ±300 ppm | met | 38, `make skp-envelope` |
| four-state outputs after reset | none unknown | no control output unknown on either routed netlist | met | 38 and 39, `make xcheck` |
| scan shift | every bit through every chain | partition 4 chains of 4,407 flops; top 36 chains, 56,938 scan flops, 452 lockup latches | met | 38 and 39, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 99.3 / 99.2%; top 98.8 / 98.2% | met | 38 and 39, sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 29 / 30 (15 / 20); top 27 / 30 (19 / 20); every survivor caught by the white-box checkers | met | 38 and 39, sign-off `mutants`, `make probe-mutants` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is that of c9eb18e,
the commit that runs 38 and 39 built from a clean checkout: the commits
after it change only the documents, the run records and pictures, the
picture script and the names of two mutant cases, and each file that the
sign-off command reads hashes the same in the release run as in runs 38
and 39 (the `inputs` of each report).

| level | `make signoff`, clean checkout of c9eb18e | `make release` on that build |
|---|---|---|
| `port_link` | SIGNOFF PASS, 27 checks passed (run 38) | SIGNOFF PASS, 28 checks passed: the 27 and the record (run 40) |
| `link_top` | SIGNOFF PASS, 29 checks passed (run 39) | SIGNOFF PASS, 30 checks passed: the 29 and the record (run 41) |

Checks that had nothing to judge, at both levels: `frozen` (no ECO has
frozen a database yet), `antenna` (the kit has no antenna rules),
`rebuilt` (no committed view is compared), `faults` (no fault of the
project's own is listed); and in the partition `macros` (it holds none)
and `levels` (no hardened block inside). Nothing is open in
`signoff/pending`; the known weaknesses are listed below.

To rebuild the release, from a clean checkout of `v1.0` (about 2.5 hours
for the first command and 2 for the second on 15 cores; the layout repeats
exactly at `FLOW_THREADS=8`):

    make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8
    make release SIGNOFF_JOBS=4

The hand-off views are then in `build/handoff/port_link` and
`build/handoff/link_top`, each with a `MANIFEST.txt` that names every file,
the commit and the routed database it came from. A change to the released
design goes as an ECO on the frozen databases, with a sign-off
configuration of its own.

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
- When the deskew gives up on a missing SKPEND, the lanes are left eight
  words apart, more than the seven that depth 16 holds. Lane 0 overflows
  at the next ordered set and the lanes realign at the third, about 1.1 us
  later, and the link recovers through a replay (partition run `crc`).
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
partition to its floorplan and scan targets. It took 733 s on this
machine.

`make signoff` is the whole sign-off. From a clean checkout it builds the
partition to GDS and runs the sign-off command on it with `--record`, side
by side with the partition's own checks, its views (`make views`) and the
top's layout; then it runs the sign-off command on the top, side by side
with the top's own checks, and at the end writes and reads back the
hand-off views (`make handoff`). A failing step does not stop the
independent ones, and the target fails at the end. The partition's own
checks are `scan-shift`, `xcheck`, `utilization`, `vt-share`,
`hold-buffers`, `clock-tree`, `lock-loop`, `power-ratio`, `skp-envelope`,
`bench-probes` and `probe-mutants`; the top's are `scan-shift`, `xcheck`,
`hold-buffers`, `clock-tree`, `clock-path`, `flat-timing`, `bench-probes`,
`probe-mutants`, `vt-share` and `power-ratio`. Runs 38 and 39 used
`make signoff SIGNOFF_JOBS=4 FLOW_THREADS=8`, which took 9,017 s (2.5 hours, the top's DRC on 292 windows the longest step, and part of it beside another run);
the layout repeats exactly at a fixed thread count. `make release` runs
the sign-off's release bars on both routed levels.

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
