#!/usr/bin/env python3
# Placed instances of the whole block

import argparse
import gzip
import re
import sys


def say(message):
    print(f"block_size: {message}", flush=True)


def lef_classes(paths):
    # Class of every macro in the LEF files
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as text:
            name = None
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return classes


def kind_of(cell_class):
    if cell_class == "CORE WELLTAP":
        return "taps"
    if cell_class == "CORE SPACER":
        return "fill and decaps"
    if cell_class.startswith("BLOCK"):
        return "macros"
    if cell_class.startswith("CORE"):
        return "standard cells"
    raise ValueError(f"class {cell_class}")


def count(def_path, classes):
    # Components of the DEF by kind; a component is '- NAME MASTER ... ;'
    counts = {"standard cells": 0, "taps": 0, "fill and decaps": 0, "macros": 0}
    masters = {}
    declared = None
    seen = 0
    with open(def_path, errors="replace") as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            if master not in classes:
                raise ValueError(f"{def_path}: no LEF class for {master}")
            kind = kind_of(classes[master])
            counts[kind] += 1
            if kind == "macros":
                masters[master] = masters.get(master, 0) + 1
            seen += 1
    if declared is None or seen != declared:
        raise ValueError(f"{def_path}: {seen} components read, the DEF declares {declared}")
    return counts, masters


def main():
    parser = argparse.ArgumentParser(description="Placed instances of the partition, the top and the whole block")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-name", default="port_link")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--top-max", type=int, help="most placed standard cells of the top that a release allows")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lefs)
        partition, _ = count(args.partition_def, classes)
        top, macros = count(args.top_def, classes)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    copies = macros.get(args.partition_name, 0)
    if copies == 0:
        say(f"FAIL the top places no {args.partition_name}")
        return 1
    memories = sum(number for master, number in macros.items() if master != args.partition_name)

    # One row per level, then the block with every partition copy
    print(f"{'':<24} {'standard cells':>15} {'taps':>8} {'fill and decaps':>16} {'macros':>7}")
    for name, figures in ((args.partition_name, partition), ("top", top)):
        print(f"{name:<24} {figures['standard cells']:>15,} {figures['taps']:>8,} "
              f"{figures['fill and decaps']:>16,} {figures['macros']:>7,}")
    whole = {kind: copies * partition[kind] + top[kind] for kind in partition}
    print(f"{f'block ({copies} partitions)':<24} {whole['standard cells']:>15,} {whole['taps']:>8,} "
          f"{whole['fill and decaps']:>16,} {memories:>7,}")
    for master, number in sorted(macros.items()):
        print(f"  {master}: {number}")
    print(f"FIGURE top_standard_cells {top['standard cells']}")
    print(f"FIGURE block_standard_cells {whole['standard cells']}")
    if args.top_max is not None:
        if top["standard cells"] > args.top_max:
            say(f"FAIL the top has {top['standard cells']:,} placed standard cells, above the release's {args.top_max:,}")
            return 1
        say(f"the top's {top['standard cells']:,} placed standard cells are within the release's {args.top_max:,}")
    say(f"PASS {whole['standard cells']:,} placed standard cells and {memories} SRAM macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
