# Ijolite-LL link layer

Ijolite-LL is the SuperSpeedPlus x2 link layer of an eight-port USB 3.2 Gen 2x2
host controller, built in the ASAP7 kit with a 1.0 GHz core clock. One hardened
partition, `port_link`, serves one USB port and its two lanes and is placed
eight times. The top, `link_top`, holds what the ports share: the header stores,
the 32 KB payload pool with its bank arbiters, the 256-bit fabric link and the
APB registers.

![The routed top, with the eight partitions along the south edge as abstracts](runs/link_top_routed.png)

The partition is signed off: `make signoff` rebuilt it from a clean checkout
of 494ce0a to GDS and its whole sign-off run ended SIGNOFF PASS
(`runs/port_link_signoff_cbbdf15.rst`; figures in `runs/signoff.csv`). The
top is routed to GDS on the partition's views and has been through whole
sign-off runs in both modes; its verdict and what stays open are below and
in `signoff/pending`, each open item with its figure. The RTL is frozen at
dc91b1e: from there on an RTL change needs a reason from a report, a review
or a failing test, and CI runs coverage on both levels.

As built at the freeze:

| level | die | core | area (die / core) |
|---|---|---|---|
| `port_link` | 51.408 × 102.870 um | 49.248 × 100.710 um | 5,288 / 4,960 um2 |
| `link_top` | 513.216 × 278.640 um | 511.056 × 276.480 um | 143,002 / 141,297 um2 |

The top's whole sign-off run from that `make signoff` ended SIGNOFF OPEN:
28 checks passed in both modes at SS, TT and FF, and only the size check
failed, on its listed row (`runs/signoff_clean_494ce0a.rst`). By the time
this was written, that `make signoff` had also passed all of the
partition's own checks and was still running the top's. The top's own
figures in the table come from the same make targets run separately on
that run's build: all pass except the partitions' share of the clock
insertion.

## Targets

Figures come from the runs named in the last column, which are recorded in
`runs/runs.csv` and the `.rst` records beside it. Run 32 is the partition
and run 33 the top of one `make signoff` from a clean checkout of 494ce0a.
Figures on the payload banks and regfiles rest on their typical-only models
and are estimates.

| target | limit | measured | state | run |
|---|---|---|---|---|
| core insertion, flat, from the `core_clk` pin to every core register and memory | ≤ 600 ps | 336 to 408 ps | met | 33, `make clock-tree` |
| core insertion, to each partition's `core_clk` pin | ≤ 150 ps | 182 to 196 ps | missed by up to 46 ps | 33, `make clock-tree` |
| core insertion inside the partition | ≤ 300 ps | 190 to 201 ps | met | 33, `make clock-tree` |
| lane and transmit insertion | ≤ 350 ps | at most 99 ps | met | 33, `make clock-tree` |
| skew, core, flat over the block | ≤ 100 ps | 71.0 ps | met | 33, `make clock-tree` |
| skew, lane and transmit | ≤ 80 ps | at most 5.8 ps | met | 33, `make clock-tree` |
| scheduled offsets | ≤ 150 ps each | bank requests 50 to 150 ps early (76.5 ps on average); memories 23.8 ps early; no late offset | met | 33, `doc/offsets.rst` |
| hold buffers, partition | ≤ 8% of cell area | 5.13% | met | 32, `make hold-buffers` |
| hold buffers, top | ≤ 10% of cell area | 9.78% | met | 33, `make hold-buffers` |
| SLVT share | ≤ 32% of cells | partition 0.39%, top 13.3% of its own cells, 5.92% over the whole block | met | 32 and 33, `make vt-share` |
| partition utilization | 58 to 70% | 65.23% | met | 32, `make utilization` |
| idle power against full load, at SS | ≤ 15% of the whole block | 5.75% (block: 12.27 of 213.3 mW); partition alone 1.59%, top alone 32.0% | met | 31 (the same routed netlist as 33) and 32, `make power-ratio` |
| static IR drop | ≤ 1% partition, ≤ 2% top | partition 0.36%; top 1.32% | met | 32 and 33, sign-off `ir` |
| line rate | ≥ 99.5% | partition bench 99.83%, top bench 100% | met | sign-off `bench` |
| wake from U2 | ≤ 0.5 us | 87 ns partition, 108 ns top | met | sign-off `bench` |
| setup at SS, hold at FF, both modes | ≥ 0 | partition +64.3 / +8.2 ps; top +22.8 / +5.5 ps (shift: +4,061 ps setup) | met | 32 and 33, sign-off `slack` |
| setup and hold, flat over the block | ≥ 0 | setup +10.8 ps at SS, hold +6.5 ps at FF | met | 33, `make flat-timing` |
| register clock slew at TT | ≤ 60 ps | top 51.2 ps | met | 33, sign-off `clocks` |
| receive tolerance | no bench run asks for more | run length plus lane skew up to 10 words at ±300 ppm | met | `make skp-envelope` |
| four-state outputs after reset | none unknown | no control output unknown on either routed netlist | met | 32 and 33, `make xcheck` |
| scan shift | every bit through every chain | partition 4 chains, top 36 chains (57,778 scan flops, 33 lockup latches) | met | 32 and 33, `make scan-shift` |
| coverage, lines and branches | ≥ 90% | partition 98.9 / 98.5%; top 99.0 / 98.4% | met | sign-off `coverage` |
| mutants caught | ≥ 85% (control ≥ 70%) | partition 26 / 30 (15 / 20); top 26 / 30 (18 / 20) | met | sign-off `mutants` |
| size, top | ≤ 45,000 cells at synthesis | 55,595 (sign-off's count; 55,745 from synthesis) | missed | 33, sign-off `size` |

## Open items and known weaknesses

- The top's own logic synthesizes to 55,745 cells against the size check's
  45,000 (1.5 times the 30,000 planned). Most are registers of the line
  buffers and staging that the line rate needs (`doc/plan.rst`, section
  "Size of the top"). Listed in `signoff/pending`.
- The partitions' `core_clk` pins arrive 182 to 196 ps after the top's pin,
  against the 150 ps share of the insertion budget. The pin sits at the
  north centre and the farthest partition pin about 365 um away; the whole
  budget of 600 ps and the 100 ps flat skew are met. Listed in
  `signoff/pending` under `clock_tree`.
- The top alone idles at 32% of its own full load at SS (3.4 mW of leakage
  and 3.6 mW in the clock trunk up to its gates, against 29.2 mW). The
  limit is the whole block's, which idles at 5.75%.
- With depth 16, a lane tolerates a run of valid-low cycles plus lane skew
  of up to ten words; runs of eight with three words of skew lose a payload
  at +300 ppm (`runs/receive_valid_gaps.rst`). No bench run asks for it.
- Surviving mutants: four of 30 at the top (an elastic buffer's
  out-of-range hold, a clock mux select stuck at 1 that only matters with
  `scan_clk` running in functional mode, an engine clock enable that the
  bench shows no difference for, and a fabric arbiter mask bit) and four
  of 30 in the partition (`runs/port_link_signoff_cbbdf15.rst`). Since an
  empty elastic buffer only skips a slot, too many SKP drops cost no data
  in either bench, and the drop mutants go unseen.
- Uncovered at the top: an APB access that starts while an abandoned
  access's acknowledge is still high, an APB reset while a configuration
  write waits, control blocks other than SKP from the device, an LBAD
  during a replay, and deskew giving up on a missing SKPEND.
- `fab_tx_port_ready` stays high while a port is in link reset, and the
  port discards and counts the beats, as the plan says a port in link reset
  does. A stricter reading of "no port accepts a transfer while the logic
  behind it is in reset" would drop the bit during link reset.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, the design descriptions, the testbenches with
their coverage and mutants for both levels, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early
sign-off checks on both levels, and holds the placed partition to its
floorplan and scan targets. It took 814 s on this machine.

`make signoff` is the whole sign-off. From a clean checkout it builds the
partition to GDS, runs the sign-off command on it with `--record`, writes
its LEF, Liberty at SS, TT and FF and GDS (`make views`), builds the top to
GDS on those views and runs the sign-off command on it, and then runs the
project's own checks on both routed levels: `scan-shift`, `xcheck`,
`utilization`, `vt-share`, `hold-buffers`, `power-ratio` and `skp-envelope`
on the partition, and `scan-shift`, `xcheck`, `vt-share`, `hold-buffers`,
`clock-tree`, `flat-timing` and `power-ratio` on the top. A failing step does
not stop the later ones, and the target fails at the end. It reached the
top's verdict two hours after it started on this machine, and the top's own
checks take about an hour more. See `make
help` for the flow's stages (`synth`, `place`, `cts`, `route`, `finish`,
`views`). `make model` runs the protocol models outside CI.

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
