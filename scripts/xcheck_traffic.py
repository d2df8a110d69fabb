#!/usr/bin/env python3
# Unknown outputs of the partition through its first packets

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Unparsed, cell_models  # noqa: E402


def say(message):
    print(f"xcheck_traffic: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Partition bench's four-state run from unknown state with traffic")
    parser.add_argument("--sources", nargs="+", required=True, help="design files, RTL or netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, in order")
    parser.add_argument("--top", default="port_link_tb")
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty of the standard cells")
    parser.add_argument("--simulator", required=True, help="four-state command that compiles and runs a bench")
    parser.add_argument("--seed", default="17")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Cell models for every kit cell that the design names
    try:
        sources = [os.path.abspath(path) for path in args.sources]
        needed = set()
        for source in args.sources:
            with open(source, errors="replace") as text:
                needed |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", text.read()))
        if needed:
            if not args.libraries:
                raise Unparsed(f"{len(needed)} kit cells and no Liberty to model them")
            models, _ = cell_models(args.libraries, os.path.join(args.out, "models"), needed)
            sources.insert(0, os.path.abspath(models))
    except Unparsed as error:
        say(f"FAIL {error}")
        return 1
    say(f"{len(args.sources)} design files, {len(needed)} kit cells modelled")

    # One run of the bench's unknowns test
    bench = [os.path.abspath(path) for path in args.bench]
    command = (shlex.split(args.simulator) + sources + bench +
               ["--top", args.top, "+test=unknowns", f"+seed={args.seed}", "+scan_clk"])
    say("running " + " ".join(shlex.quote(word) for word in command[:3]) + " ... +test=unknowns")
    result = subprocess.run(command, cwd=args.out, capture_output=True, text=True)
    log_path = os.path.join(args.out, "unknowns.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.write(result.stdout + result.stderr)

    # Report the outputs that went unknown, then the verdict
    for line in result.stdout.splitlines():
        if line.startswith("ERROR") or "outputs went unknown" in line or line.startswith("BENCH"):
            say(line)
    watched = "watching the outputs for unknown values" in result.stdout
    if "BENCH PASS" in result.stdout and result.returncode == 0 and watched:
        say("PASS no control output unknown after reset")
        return 0
    if "BENCH FAIL" in result.stdout:
        say(f"FAIL see {log_path}")
        return 1
    say(f"FAIL the run ended without a verdict (exit {result.returncode}); see {log_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
