#!/usr/bin/env python3
"""Compares the floorplan of two DEF files of one level.

The final revision starts from the base's frozen floorplan, so its die,
rows, tracks, pins, blockages, fixed cells (macros and taps) and, after the
grid, its supply wires must equal the base's. Exits 1 on any difference and
2 on a file that it can't read.
"""
import argparse
import re
import sys

SECTIONS = ("die", "rows", "tracks", "pins", "blockages", "fixed", "supply")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    parts = {name: [] for name in SECTIONS}
    block = None
    statement = ""
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        begin = re.match(r"^(PINS|BLOCKAGES|COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if begin:
            block = begin.group(1)
            continue
        if re.match(r"^END (PINS|BLOCKAGES|COMPONENTS|SPECIALNETS|NETS)$", line):
            block = None
            continue
        if block is None:
            if line.startswith("DIEAREA"):
                parts["die"].append(line)
            elif line.startswith("ROW "):
                parts["rows"].append(line)
            elif line.startswith("TRACKS "):
                parts["tracks"].append(line)
            continue
        # statements in a section run from '-' to ';'
        statement = line if line.startswith("-") else f"{statement} {line}"
        if not statement.rstrip().endswith(";"):
            continue
        if block == "PINS":
            parts["pins"].append(statement)
        elif block == "BLOCKAGES":
            parts["blockages"].append(statement)
        elif block == "COMPONENTS":
            if re.search(r"\+ (FIXED|FIRM|COVER)\b", statement):
                parts["fixed"].append(statement)
        elif block == "SPECIALNETS":
            parts["supply"].append(statement)
        statement = ""
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--sections", default="die,rows,tracks,pins,blockages,fixed")
    args = parser.parse_args()
    wanted = args.sections.split(",")
    for name in wanted:
        if name not in SECTIONS:
            print(f"compare floorplan: unknown section {name}")
            return 2
    try:
        base = read_def(args.base)
        revision = read_def(args.revision)
    except (OSError, ValueError) as error:
        print(f"compare floorplan: {error}")
        return 2
    differences = 0
    for name in wanted:
        old = base[name]
        new = revision[name]
        if not old and name != "blockages":
            print(f"compare floorplan: {args.base} has no {name}")
            differences += 1
            continue
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        if only_old or only_new or len(old) != len(new):
            differences += 1
            print(f"compare floorplan: {name} differs, {len(old)} against {len(new)} statements")
            for statement in only_old[:5]:
                print(f"  base only: {statement[:160]}")
            for statement in only_new[:5]:
                print(f"  revision only: {statement[:160]}")
        else:
            print(f"compare floorplan: {name} equal, {len(old)} statements")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
