#!/usr/bin/env python3
# Idle against full-load power

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

WINDOWS = {
    "full": ("load_start_ns", "load_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}


def say(message):
    print(f"power_ratio: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def newest(paths):
    return max(os.path.getmtime(path) for path in paths)


# Bench build and runs

def build_bench(args, folder):
    binary = os.path.join(folder, "obj", "Vbench")
    sources = args.rtl + args.bench + args.cell_libraries + [args.cell_models, args.harness]
    listing = os.path.join(folder, "sources.txt")
    same = os.path.exists(listing) and open(listing).read() == "\n".join(sources)
    if same and os.path.exists(binary) and os.path.getmtime(binary) > newest(sources):
        say(f"bench binary {binary} is up to date")
        return binary
    if os.path.exists(listing):
        os.remove(listing)
    say(f"building the bench {args.bench_top} with tracing in {folder}")

    # Leave the netlist's blocks out of the trace
    settings = os.path.join(folder, "trace.vlt")
    with open(settings, "w") as text:
        text.write("`verilator_config\n")
        for scope in args.trace_off:
            text.write(f'tracing_off -scope "{scope}"\n')
    command = [
        "verilator", "--cc", "--exe", "--build", "--timing", "--trace",
        "--timescale", "1ns/1ps", "-j", "2", "-O2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", args.bench_top, "--prefix", "Vbench",
        "-Mdir", os.path.join(folder, "obj"), "-o", "Vbench",
        settings, args.cell_models, *args.rtl, *args.bench, args.harness,
    ]
    for library in args.cell_libraries:
        command += ["-v", library]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        fail(f"the bench did not build, see {log}")
    with open(listing, "w") as text:
        text.write("\n".join(sources))
    return binary


def run_bench(binary, plusargs, log, extra=()):
    command = [os.path.abspath(binary), *plusargs, *extra]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                cwd=os.path.dirname(log))
    with open(log) as text:
        lines = text.read().splitlines()
    return result.returncode, lines


def bench_marks(lines):
    marks = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            marks[match.group(1)] = float(match.group(2))
    return marks


# Activity of each traced bit

class Trace:
    def __init__(self):
        self.start = None
        self.end = None
        self.bits = {}


# Hand the router's VCD reader the design's nets alone, since it takes no
# real values: it reads the code after a bench's real value as a time mark
# where the code begins with #. A design variable of another kind fails.
DESIGN_VARIABLES = ("wire", "reg")


def read_vcd(path, scope, design_path):
    trace = Trace()
    variables = {}
    scopes = []
    written = []
    inside = scope.split(".")
    with open(path) as vcd, open(design_path, "w") as design:

        # Read the design's declarations
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
                depth = min(len(scopes), len(inside))
                written.append(scopes[:depth] == inside[:depth])
                if written[-1]:
                    design.write(line)
            elif words[0] == "$upscope":
                scopes.pop()
                if written.pop():
                    design.write(line)
            elif words[0] == "$var" and scopes[:len(inside)] == inside:
                if words[1] not in DESIGN_VARIABLES:
                    fail(f"{path}: the design's {'.'.join(scopes + [words[4]])} is a {words[1]} variable, "
                         f"which the power analysis cannot read")
                design.write(line)
                width = int(words[2])
                name = ".".join(scopes[len(inside):] + [words[4]])
                lsb = 0
                if len(words) > 6 and re.match(r"\[\d+:\d+\]", words[5]):
                    msb, lsb = (int(value) for value in words[5][1:-1].split(":"))
                    lsb = min(msb, lsb)
                variables.setdefault(words[3], []).append((name, width, lsb))
            elif words[0] == "$enddefinitions":
                design.write(line)
                break
            elif not scopes and words[0] != "$var":
                design.write(line)

        # Value, toggles, high time, last rise
        state = {}
        for code, names in variables.items():
            width = names[0][1]
            state[code] = [0, [0] * width, [0] * width, [None] * width]

        # Count toggles after the first dump, which only sets the values
        now = 0
        for line in vcd:
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                if trace.start is None:
                    trace.start = now
                trace.end = now
                design.write(line)
                continue
            if first in ("0", "1", "x", "z", "X", "Z"):
                code = line[1:].strip()
                value = 1 if first == "1" else 0
            elif first == "b":
                digits, code = line[1:].split()
                value = int(re.sub("[xzXZ]", "0", digits), 2)
            else:
                continue
            entry = state.get(code)
            if entry is None:
                continue
            design.write(line)
            toggles, high, rose = entry[1], entry[2], entry[3]
            difference = entry[0] ^ value
            if now == trace.start:
                difference = value
            while difference:
                lowest = difference & -difference
                bit = lowest.bit_length() - 1
                if value & lowest:
                    rose[bit] = now
                elif rose[bit] is not None:
                    high[bit] += now - rose[bit]
                    rose[bit] = None
                if now != trace.start:
                    toggles[bit] += 1
                difference ^= lowest
            entry[0] = value

    if trace.start is None or trace.end <= trace.start:
        fail(f"{path} holds no time span")
    for code, entry in state.items():
        toggles, high, rose = entry[1], entry[2], entry[3]
        for bit, since in enumerate(rose):
            if since is not None:
                high[bit] += trace.end - since
        for name, width, lsb in variables[code]:
            for bit in range(width):
                key = f"{name}[{bit + lsb}]" if width > 1 else name
                trace.bits[key] = (toggles[bit], high[bit])
    return trace


def write_activity(trace, path, seconds_per_unit):
    span = (trace.end - trace.start) * seconds_per_unit
    with open(path, "w") as table:
        for key, (toggles, high) in trace.bits.items():
            table.write(f"{key} {toggles / span:.6e} {high / (trace.end - trace.start):.6f}\n")
    return span


# Command line

def arguments():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--run", default="+test=workload")
    parser.add_argument("--revision", help="commit to take the RTL and bench from")
    parser.add_argument("--initial", type=int, default=2, choices=(0, 1, 2),
                        help="initial register values: zeros, ones or random")
    parser.add_argument("--allow-failing-bench", action="store_true",
                        help="give estimates from a failing bench run, and fail")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--trace-off", nargs="*", default=[], help="scopes left out of the trace")
    parser.add_argument("--cell-models", required=True, help="models of the sequential kit cells")
    parser.add_argument("--cell-libraries", nargs="*", default=[], help="kit models of the other cells")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rc", required=True, help="parasitics settings of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--max-full-mw", type=float, help="the level's own full-load power that a release allows")
    parser.add_argument("--max-idle-mw", type=float, help="the level's own idle power that a release allows")
    parser.add_argument("--max-idle-leakage-mw", type=float, help="the level's own idle leakage that a release allows")
    parser.add_argument("--partition-result", help="the partition's result, for the whole block")
    parser.add_argument("--partitions", type=int, default=8)
    return parser.parse_args()


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)

    # Take the RTL and the bench from a commit, so that edits in progress stay out
    if args.revision:
        source = os.path.join(args.out, "source")
        commit = subprocess.run(["git", "rev-parse", "--short", args.revision], capture_output=True,
                                text=True).stdout.strip()
        if not commit:
            fail(f"no commit {args.revision}")
        subprocess.run(f"rm -rf {source} && mkdir -p {source} && git archive {commit} rtl tb | tar -x -C {source}",
                       shell=True, check=True)
        args.rtl = [os.path.join(source, path) for path in args.rtl]
        args.bench = [os.path.join(source, path) for path in args.bench]
        say(f"RTL and bench from commit {commit}")

    # Check the inputs
    inputs = [args.def_file, args.sdc, args.cell_models, args.harness, args.power_script, args.rc,
              *args.lefs, *args.libs, *args.rtl, *args.bench, *args.cell_libraries]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + " ".join(missing))
    say(f"{args.level}: placed design {args.def_file}")

    # Find the windows
    binary = build_bench(args, args.out)
    plusargs = args.run.split() + [f"+verilator+rand+reset+{args.initial}"]
    say(f"running the bench with {args.run} for the window marks")
    started = time.time()
    status, lines = run_bench(binary, plusargs, os.path.join(args.out, "marks.log"))
    marks = bench_marks(lines)
    verdict = next((line for line in lines if line.startswith("BENCH ")), "no verdict")
    say(f"bench ended with exit {status} after {time.time() - started:.0f} s: {verdict}")
    if verdict != "BENCH PASS":
        errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line][:3]
        for line in errors:
            say(f"  {line}")
        if not args.allow_failing_bench:
            fail(f"the bench run did not pass ({verdict}), so its activity is not a workload")
        say(f"WARNING the bench run did not pass ({verdict}): the figures below are estimates and the check fails")
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in marks or end not in marks:
            fail(f"the bench printed no FIGURE {start} / {end}")
        windows[name] = (int(marks[start] * 1000), int(marks[end] * 1000))
        say(f"window {name}: {marks[start]:.0f} to {marks[end]:.0f} ns")

    # Trace each window in a run of its own
    def trace_window(name):
        start, end = windows[name]
        vcd = os.path.join(os.path.abspath(args.out), f"{name}.vcd")
        status, lines = run_bench(binary, plusargs, os.path.join(args.out, f"{name}.log"),
                                  (f"+trace_file={vcd}", f"+trace_from={start}", f"+trace_to={end}"))
        if not any(line.startswith("trace: window closed") for line in lines):
            fail(f"the {name} window was not traced, see {args.out}/{name}.log")
        return vcd

    say("tracing both windows")
    with ThreadPoolExecutor(max_workers=2) as pool:
        vcds = dict(zip(WINDOWS, pool.map(trace_window, WINDOWS)))

    # Write activity tables
    setup = {}
    for name, vcd in vcds.items():
        say(f"reading {vcd} ({os.path.getsize(vcd) / 1e6:.1f} MB)")
        design_vcd = os.path.join(os.path.abspath(args.out), f"{name}.design.vcd")
        trace = read_vcd(vcd, args.scope, design_vcd)
        table = os.path.join(args.out, f"{name}.activity")
        span = write_activity(trace, table, 1e-12)
        say(f"window {name}: {span * 1e9:.0f} ns traced, {len(trace.bits)} bits, "
            f"the design's nets alone in {design_vcd}")
        setup[name] = {"vcd": design_vcd, "activity": table}

    # Analyse power at the slow corner
    result = os.path.join(args.out, "power.json")
    environment = dict(os.environ)
    environment.update({
        "MEASURE_LEFS": " ".join(args.lefs),
        "MEASURE_LIBS": " ".join(args.libs),
        "MEASURE_DEF": args.def_file,
        "MEASURE_SDC": args.sdc,
        "MEASURE_SCOPE": args.scope.replace(".", "/"),
        "MEASURE_WINDOWS": json.dumps(setup),
        "MEASURE_RESULT": result,
        "MEASURE_RC": args.rc,
        "PLATFORM_DIR": args.platform,
    })
    if os.path.exists(result):
        os.remove(result)
    log = os.path.join(args.out, "power.log")
    say(f"power analysis in openroad, log in {log}")
    with open(log, "w") as output:
        analysis = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "2", args.power_script],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    env=environment)
        for line in analysis.stdout:
            output.write(line)
            if line.startswith("power_ratio:"):
                print(line, end="", flush=True)
        analysis.wait()
    if analysis.returncode != 0 or not os.path.exists(result):
        fail(f"the power analysis did not finish, see {log}")
    with open(result) as text:
        power = json.load(text)

    # Report annotation and figures
    for name in WINDOWS:
        counts = power[name]
        say(f"{name}: {counts['annotated']} of {counts['registers']} registers carry the trace's activity, "
            f"{counts['renamed']} whose name is not in the trace (renamed by synthesis, or RTL changed since) "
            f"and {counts['inserted']} inserted by the flow do not; "
            f"ports come from read_vcd, all other nets are propagated from these")
    if not power["full"]["tree"]:
        say("clock nets are taken as ideal: the tree is not built, so its buffers are in neither window")
    print()
    print(f"{'standard cells (mW)':<22}{'total':>10}{'leakage':>10}{'internal':>10}{'switching':>10}")
    for name in WINDOWS:
        cells = power[name]["cells"]
        print(f"{name:<22}" + "".join(f"{cells[key] * 1e3:>10.3f}"
                                      for key in ("total", "leakage", "internal", "switching")))
    print()
    full = power["full"]["cells"]["total"]
    idle = power["idle"]["cells"]["total"]
    if full <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * idle / full
    print(f"FIGURE {args.level}_full_mw {full * 1e3:.3f}")
    print(f"FIGURE {args.level}_idle_mw {idle * 1e3:.3f}")
    print(f"FIGURE {args.level}_idle_leakage_mw {power['idle']['cells']['leakage'] * 1e3:.3f}")
    print(f"FIGURE {args.level}_idle_ratio_pct {ratio:.2f}")
    with open(os.path.join(args.out, "figures.json"), "w") as text:
        json.dump({"level": args.level, "full_w": full, "idle_w": idle, "ratio_pct": ratio,
                   "power": power}, text, indent=1)

    # Scale to the whole block
    block_ratio = None
    if args.partition_result:
        if not os.path.isfile(args.partition_result):
            fail(f"missing partition result {args.partition_result} for the whole block")
        with open(args.partition_result) as text:
            partition = json.load(text)
        block_full = args.partitions * partition["full_w"] + full
        block_idle = args.partitions * partition["idle_w"] + idle
        block_ratio = 100.0 * block_idle / block_full
        print(f"FIGURE block_full_mw {block_full * 1e3:.3f}")
        print(f"FIGURE block_idle_mw {block_idle * 1e3:.3f}")
        print(f"FIGURE block_idle_ratio_pct {block_ratio:.2f}")

    if verdict != "BENCH PASS":
        fail("the figures rest on a bench run that did not pass")
    # The limit is the whole block's; a level alone is judged only where no block figure exists
    judged = ratio if block_ratio is None else block_ratio
    scope = args.level if block_ratio is None else "the whole block"
    if block_ratio is not None:
        say(f"{args.level} alone idles at {ratio:.2f}% of its own full load, which the limit does not bind")
    release_bounds = (("full-load power", full, args.max_full_mw),
                      ("idle power", idle, args.max_idle_mw),
                      ("idle leakage", power["idle"]["cells"]["leakage"], args.max_idle_leakage_mw))
    for name, value, bound in release_bounds:
        if bound is None:
            continue
        if value * 1e3 > bound:
            fail(f"{args.level}'s own {name} is {value * 1e3:.3f} mW, above the release's {bound:.3f} mW")
        say(f"{args.level}'s own {name} of {value * 1e3:.3f} mW is within the release's {bound:.3f} mW")
    if judged > args.limit_pct:
        fail(f"idle of {scope} is {judged:.2f}% of full load, above the specification's {args.limit_pct:.0f}%")
    say(f"PASS idle of {scope} is {judged:.2f}% of full load, limit {args.limit_pct:.0f}%")


if __name__ == "__main__":
    main()
