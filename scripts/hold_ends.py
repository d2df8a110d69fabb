#!/usr/bin/env python3
"""Hold ends of every mode and corner, merged into one list of pads."""

import argparse
import sys


def say(message):
    print(f"hold_ends: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold to reach at every end, ps")
    parser.add_argument("--out", required=True, help="list of ends with their need, one a line")
    parser.add_argument("--pad-below", type=float,
                        help="list only the ends under this much hold, each with its need up to the margin")
    parser.add_argument("--expect-none", action="store_true", help="fail when any end is short")
    args = parser.parse_args()

    # Worst need of each end over the modes and corners, and its least setup slack
    ends = {}
    for path in args.tables:
        try:
            with open(path) as table:
                lines = table.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or lines[0].split("\t") != ["pin", "hold_slack", "setup_slack", "scene"]:
            fail(f"{path} has no header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line}")
            pin, hold, setup, scene = fields
            need = args.margin - float(hold)
            setup = float(setup)
            worst = ends.get(pin, (float("-inf"), float("inf"), ""))
            ends[pin] = (max(worst[0], need), min(worst[1], setup), scene if need > worst[0] else worst[2])

    # Least setup slack of each end over every mode and corner, also where its hold is met; an end under
    # none of the setup bounds keeps the slack of the tables above
    for path in args.tables:
        setup_path = path + ".setup"
        try:
            with open(setup_path) as table:
                lines = table.read().splitlines()
        except OSError as error:
            fail(f"cannot read {setup_path}: {error}")
        if not lines or lines[0].split("\t") != ["pin", "setup_slack", "scene"]:
            fail(f"{setup_path} has no header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {setup_path}: {line}")
            pin, setup, _ = fields
            if pin in ends:
                need, least, scene = ends[pin]
                ends[pin] = (need, min(least, float(setup)), scene)

    # Leave out the ends that keep enough hold to pass the check after other ends' pads
    if args.pad_below is not None:
        kept = {pin: end for pin, end in ends.items() if end[0] > args.margin - args.pad_below}
        say(f"{len(ends) - len(kept)} ends keep {args.pad_below:g} ps of hold or more and get no pad")
        ends = kept

    with open(args.out, "w") as output:
        for pin, (need, setup, scene) in sorted(ends.items()):
            output.write(f"{pin}\t{need:.2f}\t{setup:.2f}\t{scene}\n")
    for pin, (need, setup, scene) in sorted(ends.items(), key=lambda item: -item[1][0])[:10]:
        say(f"{pin} needs {need:.1f} ps ({scene}), setup slack {setup:.1f} ps")
    say(f"{len(ends)} ends short of {args.margin:g} ps of hold in {len(args.tables)} modes and corners, "
        f"listed in {args.out}")
    if args.expect_none and ends:
        fail(f"{len(ends)} ends still short of hold")


if __name__ == "__main__":
    main()
