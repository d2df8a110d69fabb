#!/usr/bin/env python3
# Level bench with white-box checkers bound

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Unparsed, cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = re.compile(r"\b(\w+_ASAP7_75t_[A-Z]+)\b")
BOUND = re.compile(r"^(\d+) checkers bound inside the (partition|top)", re.M)
FAILED = re.compile(r"^BENCH FAIL|^ERROR at |^%Error: .*Assertion failed", re.M)


def say(message):
    print(f"bench_probes: {message}", flush=True)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_runs(path):
    with open(path) as text:
        return [line.strip() for line in text if line.strip() and not line.lstrip().startswith("#")]


def read_misses(path):
    """Runs marked by a '# listed miss: REASON' line just above them"""
    misses, reason = {}, None
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("# listed miss:"):
                reason = line[len("# listed miss:"):].strip()
                if not reason:
                    raise Unparsed(f"{path}: a listed miss without its reason")
            elif line and not line.startswith("#"):
                if reason:
                    misses[run_name(line)] = reason
                reason = None
    return misses


def bench_setup(design_path, runs_path):
    with open(design_path) as text:
        design = json.load(text)
    runs = read_runs(runs_path)

    # Keep the run list and the design's plusargs in step
    if runs != design["bench"]["plusargs"]:
        raise Unparsed(f"{runs_path} differs from the plusargs of {design_path}")

    # The sign-off bench takes twelve runs; the directed runs beyond them
    # stand beside the list and run only here
    project_path = runs_path[:-len(".runs")] + ".project.runs" if runs_path.endswith(".runs") else ""
    misses = {}
    if project_path and os.path.exists(project_path):
        extra = read_runs(project_path)
        if not extra or set(extra) & set(runs) or len(set(extra)) != len(extra):
            raise Unparsed(f"{project_path} is empty, repeats a run or repeats a run of {runs_path}")
        runs = runs + extra
        misses = read_misses(project_path)
    period = design["clocks"][0]["period_ns"]
    return design, runs, period, misses


def models_for(sources, libraries, folder):
    needed = set()
    for source in sources:
        with open(source, errors="replace") as text:
            needed |= set(CELL.findall(text.read()))
    stamp = os.path.join(folder, "cells.needed")
    models = os.path.join(folder, "cells.v")

    # Reuse the cell models when the same cells were asked for before
    wanted = "\n".join(sorted(needed) + libraries)
    if os.path.exists(models) and os.path.exists(stamp) and open(stamp).read() == wanted:
        return models
    models, _ = cell_models(libraries, folder, needed)
    with open(stamp, "w") as text:
        text.write(wanted)
    return os.path.abspath(models)


def verdict(output, returncode, expect_bound):
    lines = [line for line in output.splitlines() if line.strip()]
    failure = FAILED.search(output)
    bound = BOUND.search(output)
    if failure:
        line = output[output.rfind("\n", 0, failure.start()) + 1:].split("\n", 1)[0]
        return "fail", line[:200]
    if not any(line.startswith("BENCH PASS") for line in lines) or returncode != 0:
        tail = lines[-1][:200] if lines else "no output"
        return "error", f"no verdict (exit {returncode}): {tail}"
    if expect_bound and (not bound or int(bound.group(1)) < expect_bound):
        found = bound.group(1) if bound else "no"
        return "error", f"{found} checkers bound, expected {expect_bound}"
    return "pass", ""


def run_bench(design_path, runs_path, probes, libraries, simulator, out, rtl_root=ROOT,
              jobs=2, only=(), expect_bound=0, tag="", skip_misses=False):
    """Run every selected run; returns {run name: (result, detail)} and the listed misses"""
    design, runs, period, misses = bench_setup(design_path, runs_path)
    os.makedirs(out, exist_ok=True)
    rtl = [os.path.join(rtl_root, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    probes = [os.path.abspath(path) for path in probes]
    missing = [path for path in rtl + bench + probes if not os.path.exists(path)]
    if missing:
        raise Unparsed(f"missing sources: {' '.join(missing)}")
    models = models_for(rtl, libraries, os.path.join(os.path.dirname(os.path.abspath(out)), "models"))
    sources = [models] + rtl + bench + probes
    if only:
        runs = [run for run in runs if run_name(run) in only]
        if len(runs) != len(set(only)):
            raise Unparsed(f"unknown runs among {' '.join(only)}")

    # A listed miss fails on the RTL as it stands, so it catches no mutant
    if skip_misses:
        runs = [run for run in runs if run_name(run) not in misses]

    def one(plusargs):
        name = run_name(plusargs)
        command = (shlex.split(simulator) + sources + ["--top", design["bench"]["top"]]
                   + plusargs.split() + [f"+period_ns={period:g}"])
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
            output, returncode = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as stopped:
            output, returncode = f"{stopped.stdout or ''}\nstopped after {stopped.timeout} s", -1
        with open(os.path.join(out, name + ".log"), "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.write(output)
        result = verdict(output, returncode, expect_bound)
        state = {"pass": "pass", "fail": "FAIL", "error": "ERROR"}[result[0]]
        say(f"{tag}{name}: {state} {result[1]}".rstrip())
        return name, result

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, runs)), misses


def main():
    parser = argparse.ArgumentParser(description="Run a level's bench with its white-box checkers bound")
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--runs", required=True, help="the bench's run list")
    parser.add_argument("--probes", nargs="+", required=True, help="checker files, bound by module name")
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty of the standard cells")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--only", nargs="*", default=[], help="names of the runs to make, else all")
    parser.add_argument("--expect-bound", type=int, default=1, help="fewest checkers a run must report")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        results, misses = run_bench(args.design, args.runs, args.probes, args.libraries, args.simulator, args.out,
                                    jobs=args.jobs, only=args.only, expect_bound=args.expect_bound)
    except Unparsed as error:
        say(f"FAIL {error}")
        return 2

    # Sort the listed misses out. One that passes is no longer a miss and
    # must leave the list.
    listed = [name for name, (result, _) in results.items() if name in misses and result == "fail"]
    stale = [name for name, (result, _) in results.items() if name in misses and result == "pass"]
    for name in listed:
        say(f"{name}: listed miss, {misses[name]}")
    for name in stale:
        say(f"{name}: passes, but is listed as a miss")

    # Report every run; a run without a verdict fails like a failing one
    counts = {kind: sum(1 for name, (result, _) in results.items() if result == kind and name not in misses)
              for kind in ("pass", "fail", "error")}
    counts["error"] += sum(1 for name, (result, _) in results.items() if result == "error" and name in misses)
    say(f"{counts['pass']} passed, {counts['fail']} failed, {counts['error']} without a verdict, "
        f"{len(listed)} listed misses failing as listed, of {len(results)} runs")
    if counts["error"]:
        say("FAIL runs without a verdict")
        return 2
    if counts["fail"] or stale:
        say("FAIL")
        return 1
    if not results:
        say("FAIL no run made")
        return 2
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
