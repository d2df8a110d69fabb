#!/usr/bin/env python3
# Receive tolerance of the partition over runs of valid-low cycles, lane
# skew and the phases of both lanes' runs, at both ends of the clock offset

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


def lane0_phases(period, count):
    # Spread lane 0's runs over the period and, by the extra 33 cycles, over the read slots' own period
    return sorted({round(step * (period + 33) / count) % period for step in range(count)})


def lane1_phases(period, lane0, steps):
    # Lane 1's runs at every cycle of the period after lane 0's, or at every 1/steps of it
    if steps <= 0 or steps >= period:
        offsets = range(period)
    else:
        offsets = sorted({round(step * period / steps) % period for step in range(steps)})
    return [(lane0 - offset) % period for offset in offsets]


def main():
    parser = argparse.ArgumentParser(description="SKP runs over valid-low runs, lane skew and run phases")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and bench files, in order")
    parser.add_argument("--top", required=True, help="the bench's or the harness's module")
    parser.add_argument("--harness", action="store_true",
                        help="the top is the receive path harness, which takes its depth as a parameter")
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty of the standard cells")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--clusters", default="1,2,4,6,8", help="lengths of the valid-low runs")
    parser.add_argument("--skews", default="0,1,2,3,4,5,6,7,8,9,10,11", help="lane skews in words")
    parser.add_argument("--ppm", default="300,-300", help="clock offsets")
    parser.add_argument("--phase-ps", default="1700", help="lane 1's clock phases in ps")
    parser.add_argument("--lane1-steps", type=int, default=0,
                        help="lane 1's runs at every 1/N of the period after lane 0's; 0 is every cycle")
    parser.add_argument("--lane0-count", type=int, default=4,
                        help="phases of lane 0's runs against the link start, the read slots and the ordered sets")
    parser.add_argument("--stop-above", action="store_true",
                        help="run the skews of a run length upward and stop after the first that fails")
    parser.add_argument("--from", dest="start", default="",
                        help="cluster:skew pairs, the skew at which a run length starts; lower skews are not run")
    parser.add_argument("--run-us", type=int, default=40, help="length of a harness run")
    parser.add_argument("--depth", type=int, default=16, help="ELASTIC_DEPTH of the partition")
    parser.add_argument("--seeds", default="1", help="bench seeds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", default="", help="cluster:skew pairs that must pass at every offset and phase")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    clusters = [int(value) for value in args.clusters.split(",")]
    skews = sorted(int(value) for value in args.skews.split(","))
    offsets = [int(value) for value in args.ppm.split(",")]
    clock_phases = [int(value) for value in args.phase_ps.split(",")]
    start = {int(cluster): int(skew) for cluster, skew in (pair.split(":") for pair in filter(None, args.start.split(",")))}
    seeds = [int(value) for value in args.seeds.split(",")]
    variants = {}
    for cluster in clusters:
        period = 33 * cluster
        variants[cluster] = [(lane1, lane0, clock_phase, seed)
                             for lane0 in lane0_phases(period, args.lane0_count)
                             for lane1 in lane1_phases(period, lane0, args.lane1_steps)
                             for clock_phase in clock_phases for seed in seeds]
    say(f"depth {args.depth}, runs {clusters}, skews {skews}, offsets {offsets}, "
        f"{'the receive path harness' if args.harness else 'the partition bench'}, lane 1's runs at "
        f"{'every cycle' if args.lane1_steps <= 0 else f'every 1/{args.lane1_steps}'} of the period after lane 0's, "
        f"lane 0's at {args.lane0_count} phases, lane 1 clock phases {clock_phases} ps, seeds {seeds}")
    say("variants by run length: " + ", ".join(f"{cluster}: {len(variants[cluster])}" for cluster in clusters))

    try:
        sources = [os.path.abspath(path) for path in args.sources]

        # Build another depth of the bench from a copy of the partition's top with that default
        if args.depth != 16 and not args.harness:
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
            if needed:
                models, _ = cell_models(args.libraries, os.path.join(args.out, "models"), needed)
                sources.insert(0, os.path.abspath(models))
    except Unparsed as error:
        say(f"FAIL {error}")
        return 1

    def one(point):
        cluster, skew, ppm, (lane1, lane0, clock_phase, seed) = point
        name = (f"depth{args.depth}_cluster{cluster}_skew{skew}_ppm{ppm}_lane1{lane1}_lane0{lane0}"
                f"_clock{clock_phase}_seed{seed}")
        plusargs = ["+test=skp", f"+ppm={ppm}", f"+skew={skew}", f"+phase_ps={clock_phase}",
                    f"+cluster={cluster}", f"+lane1_run_phase={lane1}", f"+lane0_run_phase={lane0}",
                    f"+seed={seed}"]
        command = shlex.split(args.simulator) + sources + ["--top", args.top] + plusargs
        if args.harness:
            command += ["-G", f"DEPTH={args.depth}", f"+run_us={args.run_us}"]
        else:
            command += ["+clean"]
        result = subprocess.run(command, cwd=args.out, capture_output=True, text=True)
        passed = "HARNESS PASS" if args.harness else "BENCH PASS"
        failed = "HARNESS FAIL" if args.harness else "BENCH FAIL"
        if passed in result.stdout and result.returncode == 0:
            verdict = "pass"
        elif failed in result.stdout:
            verdict = "fail"
        else:
            verdict = "error"
        if verdict != "pass":
            with open(os.path.join(args.out, name + ".log"), "w") as log:
                log.write(" ".join(shlex.quote(word) for word in command) + "\n")
                log.write(result.stdout + result.stderr)
        return point, verdict

    # Run the skews upward, one level for every run length at a time
    results = {}
    open_clusters = list(clusters)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for skew in skews:
            running = [cluster for cluster in open_clusters if skew >= start.get(cluster, 0)]
            points = [(cluster, skew, ppm, variant) for cluster in running for ppm in offsets
                      for variant in variants[cluster]]
            if not open_clusters:
                break
            level = dict(pool.map(one, points))
            results.update(level)
            for cluster in running:
                bad = sum(verdict != "pass" for (c, _, _, _), verdict in level.items() if c == cluster)
                say(f"run {cluster}, skew {skew}: {'pass' if bad == 0 else f'{bad} of {len(offsets) * len(variants[cluster])} fail'}")
                if bad and args.stop_above:
                    open_clusters.remove(cluster)

    # One row per run length, one column per skew and offset; P where every variant passed, else the
    # number of variants that failed or stopped, a dash where the skew was not run
    def cell(cluster, skew, ppm):
        if (cluster, skew, ppm, variants[cluster][0]) not in results:
            return "-"
        bad = sum(results[(cluster, skew, ppm, variant)] != "pass" for variant in variants[cluster])
        return "P" if bad == 0 else str(bad)

    print(f"depth {args.depth}, by offset {', '.join(f'{ppm:+d}' for ppm in offsets)} ppm")
    print(f"{'run':>4}  " + "  ".join(f"skew {skew:<{6 * len(offsets)}}" for skew in skews))
    for cluster in clusters:
        cells = ["/".join(cell(cluster, skew, ppm) for ppm in offsets).ljust(6 * len(offsets) + 5) for skew in skews]
        print(f"{cluster:>4}  " + "  ".join(cells))

    # List the first failing phases of each run length and skew, for the record
    listed = {}
    for (cluster, skew, ppm, (lane1, lane0, clock_phase, seed)), verdict in sorted(results.items()):
        if verdict != "pass" and listed.get((cluster, skew), 0) < 6:
            listed[(cluster, skew)] = listed.get((cluster, skew), 0) + 1
            say(f"{verdict}: run {cluster}, skew {skew}, {ppm:+d} ppm, lane 1's runs {(lane0 - lane1) % (33 * cluster)} "
                f"cycles after lane 0's, lane 0 at phase {lane0}, clock phase {clock_phase} ps, seed {seed}")

    # Largest skew of each run length up to which every skew run passes at every offset and phase
    for cluster in clusters:
        first = max(start.get(cluster, 0), skews[0])
        limit = None
        for skew in skews:
            if skew < first:
                continue
            if any(results.get((cluster, skew, ppm, variant)) != "pass" for ppm in offsets
                   for variant in variants[cluster]):
                break
            limit = skew
        above = f" from skew {first}" if first > skews[0] else ""
        if limit is None:
            say(f"depth {args.depth}, run {cluster}: fails at skew {first}")
        elif limit == skews[-1]:
            say(f"depth {args.depth}, run {cluster}: passes every skew{above} up to {limit}, run + skew at least "
                f"{cluster + limit}")
        else:
            say(f"depth {args.depth}, run {cluster}: passes{above} up to skew {limit}, run + skew {cluster + limit}")

    errors = [point for point, result in results.items() if result == "error"]
    if errors:
        say(f"FAIL {len(errors)} runs stopped without a verdict, for example {errors[0]}")
        return 1
    missed = []
    for pair in filter(None, args.expect.split(",")):
        cluster, skew = (int(value) for value in pair.split(":"))
        if cluster not in variants:
            say(f"FAIL run {cluster} is expected but not swept")
            return 1
        for ppm in offsets:
            for variant in variants[cluster]:
                if results.get((cluster, skew, ppm, variant)) != "pass":
                    lane1, lane0, clock_phase, seed = variant
                    missed.append(f"run {cluster}, skew {skew}, {ppm:+d} ppm, lane 1 phase {lane1}, "
                                  f"lane 0 phase {lane0}, clock phase {clock_phase} ps, seed {seed}")
    if missed:
        say(f"FAIL {len(missed)} expected runs did not pass, for example: " + "; ".join(missed[:10]))
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
