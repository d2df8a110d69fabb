#!/usr/bin/env python3
# Hand-off manifest of one level

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
import time

CORNERS = {"ss": "SS (0.63 V, 100 C)", "tt": "TT (0.7 V, 25 C)", "ff": "FF (0.77 V, 0 C)"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def describe(level, name, views_sdc):
    if name == f"{level}.gds":
        return "layout, the flow's merged GDS of the routed level (6_final.gds), copied"
    if name == f"{level}.lef":
        return "abstract, write_abstract_lef -bloat_occupied_layers on 6_final.odb"
    if name == f"{level}_supply.v":
        return "routed netlist with VDD and VSS, write_verilog -include_pwr_gnd on 6_final.odb, cells without timing left out"
    if name == f"{level}.v":
        return "routed netlist without supply pins, the flow's 6_final.v, copied"
    if name == f"{level}.spef":
        return "parasitics of the platform's one extraction corner (6_final.spef), for SS, TT and FF alike"
    for corner, text in CORNERS.items():
        if name == f"{level}_{corner}.lib":
            return (f"timing model at {text}, write_timing_model in a run with this corner's libraries alone, "
                    f"from {views_sdc} and 6_final.spef")
    for mode in ("func", "shift"):
        if name == f"{level}.{mode}.sdc":
            return (f"{mode} mode, write_sdc in sta on 6_final.v and 6_final.spef at SS, after reading "
                    f"constraints/{level}.{mode}.sdc with the tree built")
    if name == f"{level}_pins.txt":
        return "signal pins by name with direction, layer, edge and centre, read from the abstract"
    if name == "readback.log":
        return "log of the read-back of every view"
    return "other"


def run_row(runs_csv, run):
    if not run:
        return "not given"
    with open(runs_csv) as handle:
        for row in csv.DictReader(handle):
            if row["run"] == run.split()[0]:
                return f"run {run} of runs/runs.csv: {row['level']}, {row['rtl']}, {row['stage']}, record runs/{row['record']}"
    return f"{run} (not in runs/runs.csv)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--routed", required=True, help="folder of the routed level's 6_final files")
    parser.add_argument("--run", default="")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--views-sdc", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.splitlines()
    state = f"{commit}, with {len(changed)} files changed in the work tree" if changed else f"{commit}, clean"

    # Routed files that the views come from
    sources = {}
    for name in ("6_final.odb", "6_final.def", "6_final.gds", "6_final.spef", "6_final.v"):
        path = os.path.join(args.routed, name)
        if os.path.exists(path):
            sources[name] = (digest(path), time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path))))
            print(f"manifest: {args.level} source {name} {sources[name][0][:16]}")

    # The sign-off run that judged this very layout, where its report names the same files
    verdict = "no sign-off report on this layout"
    if args.signoff_report and os.path.exists(args.signoff_report):
        report = json.load(open(args.signoff_report))
        inputs = {os.path.basename(path): value for path, value in report.get("inputs", {}).items()
                  if os.path.dirname(os.path.normpath(path)).endswith(os.path.join("base"))}
        if inputs and all(sources.get(name, ("",))[0] == value for name, value in inputs.items()):
            figures = report.get("figures", {})
            verdict = (f"{args.signoff_report} judged these files: {report.get('verdict')}, "
                       f"setup {figures.get('setup_slack_ns', 0) * 1000:+.1f} ps, hold {figures.get('hold_slack_ns', 0) * 1000:+.1f} ps")
        else:
            verdict = f"{args.signoff_report} judged other files"

    lines = [
        f"Hand-off views of {args.level}",
        "",
        f"written    {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} at commit {state}",
        f"layout     {run_row(args.runs, args.run)}",
        f"sign-off   {verdict}",
        f"routed     {args.routed}",
    ]
    for name, (value, stamp) in sources.items():
        lines.append(f"           {name:<13} {stamp}  sha256 {value}")
    lines += ["", f"{'file':<24} {'bytes':>11}  {'sha256':<16}  made by"]
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or name == "MANIFEST.txt":
            continue
        value = digest(path)[:16] if name != "readback.log" else ""
        lines.append(f"{name:<24} {os.path.getsize(path):>11}  {value:<16}  {describe(args.level, name, args.views_sdc)}")

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {os.path.join(args.folder, 'MANIFEST.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
