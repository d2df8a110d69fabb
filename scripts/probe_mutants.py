#!/usr/bin/env python3
# Hand-written mutants against the bench with its checkers bound

import argparse
import glob
import os
import shutil
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench_probes import ROOT, run_bench  # noqa: E402
from scan_shift import Unparsed  # noqa: E402


def say(message):
    print(f"probe_mutants: {message}", flush=True)


def read_mutant(path):
    with open(path, "rb") as text:
        mutant = tomllib.load(text)
    for key in ("level", "signoff_id", "description", "edit"):
        if key not in mutant:
            raise Unparsed(f"{path}: no {key}")
    for edit in mutant["edit"]:
        if not {"file", "old", "new"} <= set(edit):
            raise Unparsed(f"{path}: an edit needs file, old and new")
    return mutant


def apply_mutant(mutant, name, folder):
    # Copy the RTL and replace each old text, which must occur exactly once
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for edit in mutant["edit"]:
        path = os.path.join(folder, edit["file"])
        if not edit["file"].startswith("rtl/") or not os.path.exists(path):
            raise Unparsed(f"{name}: no file {edit['file']} in the RTL")
        with open(path) as text:
            source = text.read()
        count = source.count(edit["old"])
        if count != 1:
            raise Unparsed(f"{name}: old text found {count} times in {edit['file']}: {edit['old'][:60]!r}")
        with open(path, "w") as text:
            text.write(source.replace(edit["old"], edit["new"]))


def main():
    parser = argparse.ArgumentParser(description="Expect the checker bench to fail on each mutant")
    parser.add_argument("--level", required=True)
    parser.add_argument("--cases", required=True, help="folder of mutant files")
    parser.add_argument("--design", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--probes", nargs="+", required=True)
    parser.add_argument("--libraries", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--only", nargs="*", default=[], help="names of the runs to make, else all")
    parser.add_argument("--expect-bound", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.cases, f"{args.level}_*.toml")))
    if not paths:
        say(f"FAIL no mutant of {args.level} in {args.cases}")
        return 1

    # Run every mutant through every run, so each row shows where it is caught
    rows = []
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        start = time.time()
        try:
            mutant = read_mutant(path)
            if mutant["level"] != args.level:
                raise Unparsed(f"{name}: level {mutant['level']}, expected {args.level}")
            say(f"{name}: signoff mutant {mutant['signoff_id']}, {mutant['description']}")
            folder = os.path.abspath(os.path.join(args.out, name))
            apply_mutant(mutant, name, folder)
            results, _ = run_bench(args.design, args.runs, args.probes, args.libraries, args.simulator,
                                   os.path.join(folder, "runs"), rtl_root=folder, jobs=args.jobs,
                                   only=args.only, expect_bound=args.expect_bound, tag=f"{name}: ",
                                   skip_misses=True)
        except Unparsed as error:
            say(f"{name}: ERROR {error}")
            rows.append((name, "?", "error", str(error), time.time() - start))
            continue
        failed = [run for run, (result, _) in results.items() if result == "fail"]
        broken = [run for run, (result, _) in results.items() if result == "error"]
        if broken:
            verdict, detail = "error", f"{len(broken)} runs without a verdict, first {broken[0]}"
        elif failed:
            first = results[failed[0]][1]
            verdict, detail = "caught", f"{len(failed)} of {len(results)} runs fail; {failed[0]}: {first}"
        else:
            verdict, detail = "survived", f"all {len(results)} runs pass"
            if "note" in mutant:
                detail += f"; {mutant['note']}"

        # A survivor that no run reaches yet stays listed as a miss, with its reason
        if "listed_miss" in mutant:
            if verdict == "survived":
                verdict, detail = "listed", f"{detail}; listed miss: {mutant['listed_miss']}"
            elif verdict == "caught":
                verdict, detail = "stale", f"{detail}; caught, but listed as a miss"
        rows.append((name, mutant["signoff_id"], verdict, detail, time.time() - start))

    # Print one row a mutant
    say("results:")
    for name, number, verdict, detail, seconds in rows:
        print(f"  {name:<20} {str(number):>4}  {verdict:<8} {seconds:5.0f} s  {detail}", flush=True)
    listed = [row[0] for row in rows if row[2] == "listed"]
    missed = [row[0] for row in rows if row[2] not in ("caught", "listed")]
    if missed:
        say(f"FAIL not caught, or caught and still listed as a miss: {' '.join(missed)}")
        return 1
    if listed:
        say(f"listed misses, which no run catches: {' '.join(listed)}")
    say(f"done, {len(rows) - len(listed)} mutants caught, {len(listed)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
