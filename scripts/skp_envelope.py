#!/usr/bin/env python3
# Receive tolerance of the partition: its bench's SKP run over runs of
# valid-low cycles, lane skew and the phase of lane 1's own runs, at both
# ends of the clock offset

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Unparsed, cell_models  # noqa: E402


def say(message):
    print(f"skp_envelope: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Bench SKP runs over valid-low runs and lane skew")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and bench files, in order")
    parser.add_argument("--top", required=True, help="the bench's module")
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty of the standard cells")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--clusters", default="1,4,6,8", help="lengths of the valid-low runs")
    parser.add_argument("--skews", default="0,1,2,3,4,5,6,7", help="lane skews in words")
    parser.add_argument("--ppm", default="300,-300", help="clock offsets")
    parser.add_argument("--phase-ps", default="1700", help="lane 1's clock phases in ps")
    parser.add_argument("--run-phases", default="-1",
                        help="percent of the period by which lane 1's own runs lead lane 0's; -1 keeps lane 0's "
                             "runs on both lanes")
    parser.add_argument("--phase-steps", type=int, default=0,
                        help="also run lane 1's own runs at every 1/N of the period")
    parser.add_argument("--lane0-run-phases", default="0", help="percent of the period by which lane 0's own runs "
                                                                "move against the read slots and the ordered sets")
    parser.add_argument("--lane0-phase-steps", type=int, default=0,
                        help="also run lane 0's own runs at every 1/N of the period")
    parser.add_argument("--depth", type=int, default=16, help="ELASTIC_DEPTH of the partition")
    parser.add_argument("--seeds", default="1", help="bench seeds, which move the traffic and so lane 0's runs "
                                                         "against the ordered sets")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", default="", help="cluster:skew pairs that must pass at every offset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    clusters = [int(value) for value in args.clusters.split(",")]
    skews = [int(value) for value in args.skews.split(",")]
    offsets = [int(value) for value in args.ppm.split(",")]
    phases = [float(value) for value in args.run_phases.split(",")]
    phases += [100.0 * step / args.phase_steps for step in range(args.phase_steps)
               if 100.0 * step / args.phase_steps not in phases]
    clock_phases = [int(value) for value in args.phase_ps.split(",")]
    seeds = [int(value) for value in args.seeds.split(",")]
    lane0_phases = [float(value) for value in args.lane0_run_phases.split(",")]
    lane0_phases += [100.0 * step / args.lane0_phase_steps for step in range(args.lane0_phase_steps)
                     if 100.0 * step / args.lane0_phase_steps not in lane0_phases]
    variants = [(phase, lane0_phase, clock_phase, seed) for phase in phases for lane0_phase in lane0_phases
                for clock_phase in clock_phases for seed in seeds]
    say(f"depth {args.depth}, runs {clusters}, skews {skews}, offsets {offsets}, lane 1 run phases "
        f"{', '.join(f'{phase:g}' for phase in phases)}, lane 0 run phases "
        f"{', '.join(f'{phase:g}' for phase in lane0_phases)}, lane 1 clock phases {clock_phases} ps, seeds {seeds}")

    try:
        sources = [os.path.abspath(path) for path in args.sources]

        # Build another depth from a copy of the partition's top with that default
        if args.depth != 16:
            tops = [path for path in sources if os.path.basename(path) == "port_link.v"]
            if len(tops) != 1:
                raise Unparsed(f"{len(tops)} copies of port_link.v among the sources, expected one")
            with open(tops[0]) as text:
                top_text, count = re.subn(r"parameter ELASTIC_DEPTH = 16\b", f"parameter ELASTIC_DEPTH = {args.depth}",
                                          text.read())
            if count != 1:
                raise Unparsed(f"{tops[0]} does not set ELASTIC_DEPTH = 16 once")
            copy = os.path.abspath(os.path.join(args.out, f"port_link_depth{args.depth}.v"))
            with open(copy, "w") as text:
                text.write(top_text)
            sources[sources.index(tops[0])] = copy
        if args.libraries:
            needed = set()
            for source in args.sources:
                with open(source, errors="replace") as text:
                    needed |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", text.read()))
            models, _ = cell_models(args.libraries, os.path.join(args.out, "models"), needed)
            sources.insert(0, os.path.abspath(models))
    except Unparsed as error:
        say(f"FAIL {error}")
        return 1

    def one(point):
        cluster, skew, ppm, (phase, lane0_phase, clock_phase, seed) = point
        period = 33 * cluster
        cycles = -1 if phase < 0 else round(phase * period / 100) % period
        lane0_cycles = round(lane0_phase * period / 100) % period
        name = (f"depth{args.depth}_cluster{cluster}_skew{skew}_ppm{ppm}_runphase{cycles}_lane0{lane0_cycles}"
                f"_clock{clock_phase}_seed{seed}")
        plusargs = ["+test=skp", f"+ppm={ppm}", f"+skew={skew}", f"+phase_ps={clock_phase}",
                    f"+cluster={cluster}", f"+lane1_run_phase={cycles}", f"+lane0_run_phase={lane0_cycles}",
                    f"+seed={seed}"]
        command = shlex.split(args.simulator) + sources + ["--top", args.top] + plusargs
        result = subprocess.run(command, cwd=args.out, capture_output=True, text=True)
        with open(os.path.join(args.out, name + ".log"), "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.write(result.stdout + result.stderr)
        if "BENCH PASS" in result.stdout and result.returncode == 0:
            verdict = "pass"
        elif "BENCH FAIL" in result.stdout:
            verdict = "fail"
        else:
            verdict = "error"
        say(f"{name}: {verdict}")
        return point, verdict

    points = [(cluster, skew, ppm, variant) for cluster in clusters for skew in skews for ppm in offsets
              for variant in variants]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(one, points))

    # One row per run length, one column per skew and offset; P where every variant passed, else the
    # number of variants that failed or stopped
    def cell(cluster, skew, ppm):
        bad = sum(results[(cluster, skew, ppm, variant)] != "pass" for variant in variants)
        return "P" if bad == 0 else str(bad)

    print(f"depth {args.depth}, {len(variants)} variants in each cell "
          f"(lane 1 run phase x lane 0 run phase x clock phase x seed), by offset {', '.join(f'{ppm:+d}' for ppm in offsets)} ppm")
    print(f"{'run':>4}  " + "  ".join(f"skew {skew:<{6 * len(offsets)}}" for skew in skews))
    for cluster in clusters:
        cells = ["/".join(cell(cluster, skew, ppm) for ppm in offsets).ljust(6 * len(offsets) + 5) for skew in skews]
        print(f"{cluster:>4}  " + "  ".join(cells))

    # List the phases that failed, for the record
    for (cluster, skew, ppm, (phase, lane0_phase, clock_phase, seed)), verdict in sorted(results.items()):
        if verdict != "pass":
            cycles = "lane 0's runs on both lanes" if phase < 0 else f"lane 1 runs at {phase:g}%"
            say(f"{verdict}: run {cluster}, skew {skew}, {ppm:+d} ppm, {cycles}, lane 0 runs at {lane0_phase:g}%, "
                f"clock phase {clock_phase} ps, seed {seed}")

    # Largest skew of each run length up to which every skew passes, at every offset and variant; a run
    # length that passes the largest skew measured may take more
    limits = {}
    for cluster in clusters:
        limit = None
        for skew in sorted(skews):
            if any(results[(cluster, skew, ppm, variant)] != "pass" for ppm in offsets for variant in variants):
                break
            limit = skew
        limits[cluster] = limit
        if limit is None:
            say(f"depth {args.depth}, run {cluster}: fails at skew {min(skews)}")
        elif limit == max(skews):
            say(f"depth {args.depth}, run {cluster}: passes every skew up to {limit}, run + skew at least {cluster + limit}")
        else:
            say(f"depth {args.depth}, run {cluster}: passes up to skew {limit}, run + skew {cluster + limit}")
    bounded = [cluster + limit for limit, cluster in ((limits[c], c) for c in clusters)
               if limit is not None and limit < max(skews)]
    if all(limit is not None for limit in limits.values()) and bounded:
        say(f"depth {args.depth}: run + skew up to {min(bounded)} at every run length whose limit was found")

    errors = [point for point, result in results.items() if result == "error"]
    if errors:
        say(f"FAIL {len(errors)} runs stopped without a verdict, for example {errors[0]}")
        return 1
    missed = []
    for pair in filter(None, args.expect.split(",")):
        cluster, skew = (int(value) for value in pair.split(":"))
        for ppm in offsets:
            for variant in variants:
                if results.get((cluster, skew, ppm, variant)) != "pass":
                    phase, lane0_phase, clock_phase, seed = variant
                    missed.append(f"run {cluster}, skew {skew}, {ppm:+d} ppm, lane 1 run phase {phase:g}%, "
                                  f"lane 0 run phase {lane0_phase:g}%, clock phase {clock_phase} ps, seed {seed}")
    if missed:
        say("FAIL expected to pass: " + "; ".join(missed))
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
