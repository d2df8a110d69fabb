#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Unparsed, cell_models, read_verilog  # noqa: E402

# Clock periods in ns, by port name
PERIODS = [
    (r"core_clk", 1.0),
    (r"pipe\d*_rx\d_clk", 3.199),
    (r"pipe\d*_tx_clk", 3.2),
    (r"ref_clk", 41.667),
    (r"apb_clk", 10.0),
    (r"scan_clk", 10.0),
]

# Data outputs and the output that qualifies them, beyond the rule that
# PREFIX_valid qualifies every other PREFIX_* output
QUALIFIERS = {"apb_prdata": "apb_pready"}

# Test outputs, which nothing reads in functional mode
TEST_OUTPUTS = ("scan_out",)

RESET_REFERENCE_CYCLES = 8
SETTLE_REFERENCE_CYCLES = 16
WINDOW_NS = 1000.0


def say(message):
    print(f"xcheck: {message}", flush=True)


def classify(outputs):
    """Return {output: qualifier or None or 'test'}."""
    names = set(outputs)
    kinds = {}
    for name in outputs:
        if name in TEST_OUTPUTS:
            kinds[name] = "test"
            continue
        if name in QUALIFIERS and QUALIFIERS[name] in names:
            kinds[name] = QUALIFIERS[name]
            continue
        kinds[name] = None
        for position in [match.start() for match in re.finditer("_", name)]:
            valid = name[:position] + "_valid"
            if valid != name and valid in names:
                kinds[name] = valid
    return kinds


def input_value(name, width):
    if name.endswith("ready"):
        return f"{width}'b" + "1" * width
    return f"{width}'b0"


def write_bench(path, top, ports, kinds):
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    clocks = []
    resets = []
    for name, (direction, bits) in ports.items():
        if direction != "input":
            continue
        period = next((value for pattern, value in PERIODS if re.fullmatch(pattern, name)), None)
        if period is not None:
            clocks.append((name, period))
        elif name.endswith("_clk"):
            raise Unparsed(f"no period for the clock input {name}")
        elif name.endswith("_rst_n"):
            resets.append(name)
    if not any(name == "ref_clk" for name, _ in clocks):
        raise Unparsed(f"{top} has no ref_clk, which times the reset")

    # Clocks, each with its own phase
    for index, (name, period) in enumerate(clocks):
        lines += [f"  reg {name} = 1'b0;",
                  "  initial begin",
                  f"    #{0.137 * (index + 1):.3f};",
                  "    forever begin",
                  f"      #{period / 2:.4f} {name} = ~{name};",
                  "    end",
                  "  end"]
    for name in resets:
        lines.append(f"  reg {name} = 1'b0;")

    # Outputs
    for name, (direction, bits) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{len(bits) - 1}:0] {name};")
    lines += ["", f"  {top} dut ("]
    connections = []
    for name, (direction, bits) in ports.items():
        if direction == "input" and (name in resets or any(name == clock for clock, _ in clocks)):
            value = name
        elif direction == "input":
            value = input_value(name, len(bits))
        else:
            value = name
        connections.append(f"    .{name}({value})")
    lines += [",\n".join(connections), "  );", ""]

    # Count the samples in which each output holds X or Z
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    for name in outputs:
        lines += [f"  integer unknown_{name} = 0;",
                  f"  integer qualified_{name} = 0;",
                  f"  real first_{name} = -1.0;"]
    lines += ["  reg sampling = 1'b0;", "",
              "  always @(negedge core_clk) begin",
              "    if (sampling) begin"]
    for name in outputs:
        qualifier = kinds[name]
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f"        unknown_{name} = unknown_{name} + 1;",
                  f"        if (first_{name} < 0.0)",
                  f"          first_{name} = $realtime;"]
        if qualifier not in (None, "test"):
            lines += [f"        if ({qualifier} !== 1'b0)",
                      f"          qualified_{name} = qualified_{name} + 1;"]
        lines.append("      end")
    lines += ["    end", "  end", ""]

    # Reset with every clock running, then release and sample
    lines += ["  initial begin",
              f"    repeat ({RESET_REFERENCE_CYCLES}) @(posedge ref_clk);",
              '    $display("xcheck: resets released at %0.3f ns", $realtime);']
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [f"    repeat ({SETTLE_REFERENCE_CYCLES}) @(posedge ref_clk);",
              "    sampling = 1'b1;",
              '    $display("xcheck: sampling from %0.3f ns", $realtime);',
              f"    #{WINDOW_NS};",
              "    sampling = 1'b0;"]
    for name in outputs:
        lines.append(f'    $display("output {name} %0d %0d %0.3f %b", unknown_{name}, qualified_{name}, '
                     f"first_{name}, {name});")
    lines += ['    $display("xcheck: done at %0.3f ns", $realtime);', "    $finish;", "  end", "",
              "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def write_monitor(path, top, ports, kinds):
    """Checker bound into the level under a project bench: it samples every output
    from the settle time after the last reset release to the end of the run."""
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    resets = [name for name in inputs if name.endswith("_rst_n")]
    if "core_clk" not in inputs or "ref_clk" not in inputs:
        raise Unparsed(f"{top} has no core_clk or ref_clk to time the samples")
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    lines = ["`timescale 1ns/1ps", "", "module xcheck_monitor ("]
    connections = [f"  input wire [{len(ports[name][1]) - 1}:0] {name}" for name in inputs + outputs]
    lines += [",\n".join(connections), ");", ""]
    for name in outputs:
        lines += [f"  integer unknown_{name} = 0;",
                  f"  integer qualified_{name} = 0;",
                  f"  real first_{name} = -1.0;"]
    released = " && ".join(f"{name} === 1'b1" for name in resets) or "1'b1"
    lines += ["  integer settled = 0;", "  reg sampling = 1'b0;", "",
              "  // Start after every reset has been released for the settle time",
              "  always @(posedge ref_clk) begin",
              f"    if (!({released}))",
              "      settled = 0;",
              f"    else if (settled < {SETTLE_REFERENCE_CYCLES})",
              "      settled = settled + 1;",
              f"    if (settled == {SETTLE_REFERENCE_CYCLES} && !sampling) begin",
              "      sampling = 1'b1;",
              '      $display("xcheck: sampling from %0.3f ns", $realtime);',
              "    end",
              "  end", "",
              "  always @(negedge core_clk) begin",
              "    if (sampling) begin"]
    for name in outputs:
        qualifier = kinds[name]
        width = len(ports[name][1])
        count = name[:-len("_data")] + "_bytes" if name.endswith("_data") else None
        # Judge only the bytes that PREFIX_bytes counts as valid (count minus one) in a qualified beat
        if qualifier not in (None, "test") and count in ports and width % 8 == 0:
            lines += [f"      if ({qualifier} !== 1'b0 && (^({name} & ~({{{width}{{1'b1}}}} << (8 * ({count} + 1))))) === 1'bx)",
                      f"        qualified_{name} = qualified_{name} + 1;",
                      f"      if ((^{name}) === 1'bx) begin",
                      f"        unknown_{name} = unknown_{name} + 1;",
                      f"        if (first_{name} < 0.0)",
                      f"          first_{name} = $realtime;",
                      "      end"]
            continue
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f"        unknown_{name} = unknown_{name} + 1;",
                  f"        if (first_{name} < 0.0)",
                  f"          first_{name} = $realtime;"]
        if qualifier not in (None, "test"):
            lines += [f"        if ({qualifier} !== 1'b0)",
                      f"          qualified_{name} = qualified_{name} + 1;"]
        lines.append("      end")
    lines += ["    end", "  end", "", "  final begin"]
    for name in outputs:
        lines.append(f'    $display("output {name} %0d %0d %0.3f %b", unknown_{name}, qualified_{name}, '
                     f"first_{name}, {name});")
    lines += ['    $display("xcheck: done at %0.3f ns", $realtime);', "  end", "", "endmodule", "",
              f"bind {top} xcheck_monitor u_xcheck_monitor ("]
    lines += [",\n".join(f"  .{name}({name})" for name in inputs + outputs), ");", ""]
    with open(path, "w") as monitor:
        monitor.write("\n".join(lines))


def simulate(command, out, name, may_fail=False):
    """Run one bench; returns its output lines and the parsed output records. A
    bench that may fail must still reach the monitor's report."""
    with open(os.path.join(out, f"{name}_command.txt"), "w") as text:
        text.write(" ".join(shlex.quote(word) for word in command) + "\n")
    result = subprocess.run(command, cwd=out, capture_output=True, text=True)
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("xcheck: "):
            print(line, flush=True)
    if (result.returncode and not may_fail) or "xcheck: done" not in result.stdout:
        raise Unparsed(f"the simulation stopped (exit {result.returncode}); see {out}/{name}.log")
    seen = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"output (\S+) (\d+) (\d+) (\S+) (\S+)", line.strip())
        if match:
            output, unknown, qualified, first, value = match.groups()
            seen[output] = (int(unknown), int(qualified), float(first), value)
    return result.stdout.splitlines(), seen


def judge(phase, outputs, kinds, seen):
    """Print every output that was ever unknown; returns the failing and reported names."""
    failed = []
    reported = []
    print(f"{phase}:")
    print(f"{'output':<24} {'kind':<22} {'unknown':>8} {'while valid':>11} {'first ns':>10}  result")
    for name in outputs:
        unknown, qualified, first, value = seen[name]
        kind = kinds[name]
        if kind is None:
            label = "control"
            bad = unknown > 0
        elif kind == "test":
            label = "test"
            bad = False
        else:
            label = f"data ({kind})"
            bad = qualified > 0
        if unknown == 0:
            continue
        result = "FAIL" if bad else "reported"
        print(f"{name:<24} {label:<22} {unknown:>8} {qualified if kind not in (None, 'test') else '-':>11} "
              f"{first:>10.3f}  {result}")
        (failed if bad else reported).append(name)
    return failed, reported


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level after reset")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ports", required=True, help="file that holds the level's module")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL or netlists, macro models")
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty of the standard cells")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--bench", nargs="*", default=[],
                        help="testbench files that run traffic after the reset sequence")
    parser.add_argument("--bench-top", help="top module of the traffic bench")
    parser.add_argument("--plusargs", default="", help="plusargs of the traffic run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.bench and not args.bench_top:
        parser.error("--bench needs --bench-top")
    os.makedirs(args.out, exist_ok=True)

    try:
        # Port list and the role of each output
        module = read_verilog(args.ports, {}, header_only=True).get(args.level)
        if module is None:
            raise Unparsed(f"{args.ports} has no module {args.level}")
        ports = {name: (direction, bits) for name, direction, bits in module.port_bits()}
        if not ports:
            raise Unparsed(f"{args.level} has no ports")
        outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
        kinds = classify(outputs)
        sources = list(args.sources)

        # Cell models for the kit's cells that the RTL places itself, or a netlist
        if args.libraries:
            needed = set()
            for source in args.sources:
                with open(source, errors="replace") as text:
                    needed |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", text.read()))
            say(f"building cell models from {len(args.libraries)} Liberty files")
            models, _ = cell_models(args.libraries, os.path.join(args.out, "models"), needed)
            sources.append(models)

        # Reset alone, with the inputs held
        bench = os.path.join(args.out, "xcheck_tb.v")
        write_bench(bench, args.level, ports, kinds)
        files = [os.path.abspath(path) for path in [bench] + sources]
        command = shlex.split(args.simulator) + files + ["--top", "xcheck_tb"]
        say(f"simulating {args.level} from {len(args.sources)} files in four states, reset alone")
        _, seen = simulate(command, args.out, "simulation")
        missing = sorted(set(outputs) - set(seen))
        if missing:
            raise Unparsed(f"no result for {len(missing)} outputs, for example {missing[0]}")
        phases = [("after reset, inputs held", seen)]

        # Reset sequence and traffic from the project's bench
        if args.bench:
            monitor = os.path.join(args.out, "xcheck_monitor.sv")
            write_monitor(monitor, args.level, ports, kinds)
            files = [os.path.abspath(path) for path in sources + args.bench + [monitor]]
            command = (shlex.split(args.simulator) + files + ["--top", args.bench_top]
                       + shlex.split(args.plusargs))
            say(f"simulating {args.level} under {args.bench_top} {args.plusargs} in four states")
            lines, seen = simulate(command, args.out, "traffic", may_fail=True)
            missing = sorted(set(outputs) - set(seen))
            if missing:
                raise Unparsed(f"no result for {len(missing)} outputs in the traffic run, for example {missing[0]}")
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            for line in lines:
                if line.startswith("ERROR at ") or line.startswith("BENCH "):
                    print(f"traffic run: {line}", flush=True)
            if not any(line.startswith("BENCH PASS") for line in verdicts):
                say(f"the traffic run ended {verdicts[-1] if verdicts else 'without a verdict'}")
            phases.append((f"after reset, with traffic ({args.plusargs})", seen))
            traffic_passed = any(line.startswith("BENCH PASS") for line in verdicts)
        else:
            traffic_passed = True
    except Unparsed as error:
        say(f"FAIL {error}")
        print("FIGURE xcheck_unknown_control unparsed")
        return 1

    # Report every output that was ever unknown, and judge the control outputs
    failed = []
    reported = []
    for phase, seen in phases:
        phase_failed, phase_reported = judge(phase, outputs, kinds, seen)
        failed += [name for name in phase_failed if name not in failed]
        reported += [name for name in phase_reported if name not in reported and name not in failed]
    reported = [name for name in reported if name not in failed]
    control = [name for name in outputs if kinds[name] is None]
    say(f"{len(outputs)} outputs, {len(control)} of them control; "
        f"{len(failed)} fail, {len(reported)} reported without failing")
    print(f"FIGURE xcheck_unknown_control {len(failed)}")
    print(f"FIGURE xcheck_unknown_reported {len(reported)}")
    if failed:
        say(f"FAIL unknown after reset: {' '.join(failed)}")
        return 1
    if not traffic_passed:
        say("FAIL the traffic run did not pass, so its outputs are not judged")
        return 1
    say(f"PASS no control output of {args.level} is unknown after reset"
        + (" or through the traffic run" if args.bench else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
