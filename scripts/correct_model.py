#!/usr/bin/env python3
"""Correct a write_timing_model view so that it is never optimistic.

Each arc's tables are shifted by one offset, found from port figures of the
routed level and of the raw view, both written by scripts/port_figures.tcl
under the same constraints. The raw view's arcs are nominal, while the
routed level's figures carry the constraints' derates. Delay arcs keep the
chip's derates (set_timing_derate, read from the constraints), so an offset
on a delay arc counts with the late or early derate. Constraint arcs are not
derated by the chip, so they take the block's own variation in full.

    correct_model.py --raw RAW.lib --routed R1 [R2] --model M1 [M2]
        --sdc constraints/fec_environment.sdc --output OUT.lib
        [--side both|late|early] [--margin 0.001] [--library NAME]

With --side both one library serves both analyses; an arc whose late and
early figures cannot both be met fails. late and early write the pair of
libraries that a min/max analysis reads.
"""

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.001


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            port, other, kind, transition, value = words
            if kind not in ("setup", "hold", "max", "min") or transition not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[(port.strip("{}"), other.strip("{}"), kind, transition)] = float(value)
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def read_derates(path):
    text = open(path).read()
    derates = {}
    for side in ("early", "late"):
        match = re.search(rf"^\s*set_timing_derate\s+-{side}\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            sys.exit(f"{path}: no plain set_timing_derate -{side}")
        derates[side] = float(match.group(1))
    return derates


# Liberty arcs of the raw view
# write_timing_model writes one value list a line, so each table is found by
# the line of its values.
def read_arcs(lines):
    arcs = defaultdict(dict)
    pin = None
    timing = None
    table = None
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()"):
            timing = {"related": None, "type": "combinational"}
            continue
        if timing is None:
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
        if match:
            timing["related"] = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing["type"] = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(", text)
        if match:
            table = match.group(1)
            continue
        if text.startswith("values(") and table:
            key = (pin, timing["related"], timing["type"])
            if table in arcs[key]:
                sys.exit(f"line {index + 1}: second {table} table for {key}")
            arcs[key][table] = index
            table = None
    return arcs


def shift_values(line, offset):
    head, body = line.split("values(", 1)
    body, tail = body.rsplit(")", 1)
    rows = []
    for row in re.findall(r'"([^"]*)"', body):
        rows.append('"' + ",".join(f"{float(value) + offset:.5f}" for value in row.split(",")) + '"')
    if not rows:
        raise ValueError(f"no values in '{line.strip()}'")
    return f"{head}values({', '.join(rows)}){tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--routed", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--side", choices=("both", "late", "early"), default="both")
    parser.add_argument("--margin", type=float, default=0.001)
    parser.add_argument("--library")
    options = parser.parse_args()
    if len(options.routed) != len(options.model):
        sys.exit("give one raw view figure file for each routed one")

    derates = read_derates(options.sdc)
    lines = open(options.raw).read().split("\n")
    arcs = read_arcs(lines)

    # Bounds on each table's offset
    lower = defaultdict(list)
    upper = defaultdict(list)
    unmodelled = []
    for routed_path, model_path in zip(options.routed, options.model):
        routed = read_figures(routed_path)
        model = read_figures(model_path)
        for key, value in routed.items():
            port, other, kind, transition = key
            if key not in model:
                unmodelled.append(f"{routed_path}: {' '.join(key)}")
                continue
            gap = value - model[key]
            if other.startswith("through:"):
                arc = (other[len("through:"):], port, "combinational")
                tables = ("cell_rise", "cell_fall")
            elif kind in ("setup", "hold"):
                arc = (port, other, f"{kind}_rising")
                tables = (f"{transition}_constraint",)
            else:
                arc = (port, other, "rising_edge")
                tables = (f"cell_{transition}",)
            if arc not in arcs:
                unmodelled.append(f"{routed_path}: {' '.join(key)} (no arc {arc})")
                continue
            for table in tables:
                if table not in arcs[arc]:
                    unmodelled.append(f"{routed_path}: {' '.join(key)} (no {table} in {arc})")
                    continue
                if kind == "setup":
                    lower[(arc, table)].append(-gap)
                elif kind == "hold":
                    lower[(arc, table)].append(gap)
                elif kind == "max":
                    lower[(arc, table)].append(gap / derates["late"])
                else:
                    upper[(arc, table)].append(gap / derates["early"])
    if unmodelled:
        print("routed figures without an arc in the raw view:", file=sys.stderr)
        print("\n".join(unmodelled), file=sys.stderr)
        sys.exit(1)

    # Offsets
    offsets = {}
    conflicts = []
    margin = options.margin
    for table in set(lower) | set(upper):
        low = max(lower[table]) if lower[table] else None
        high = min(upper[table]) if upper[table] else None
        if low is not None and high is not None and options.side == "both":
            if high - low >= 2 * margin:
                offsets[table] = low + margin
            else:
                offsets[table] = (low + high) / 2
                if low - high > TOLERANCE:
                    conflicts.append((low - high, table))
        elif low is not None and (high is None or options.side != "early"):
            offsets[table] = low + margin
        else:
            offsets[table] = high - margin
    if conflicts:
        for gap, table in sorted(conflicts, reverse=True):
            print(f"conflict {gap * 1000:.1f} ps: {table}", file=sys.stderr)
        sys.exit(f"{len(conflicts)} arcs cannot meet their late and early figures in one library: write a late and an early library")

    for (arc, table), offset in offsets.items():
        index = arcs[arc][table]
        lines[index] = shift_values(lines[index], offset)

    # Name and comment
    comment = (f'comment : "Written by scripts/correct_model.py from {options.raw.split("/")[-1]}: '
               f'{len(offsets)} tables shifted to the routed level\'s port figures ({options.side})";')
    for index, line in enumerate(lines):
        if re.match(r"\s*comment\s*:", line):
            lines[index] = re.sub(r"comment\s*:.*", comment, line)
            break
    else:
        sys.exit(f"{options.raw}: no comment attribute")
    if options.library:
        lines[0] = re.sub(r"^library\s*\(\s*\S+?\s*\)", f"library ({options.library})", lines[0])
        if not lines[0].startswith(f"library ({options.library})"):
            sys.exit(f"{options.raw}: first line is not the library's")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    shifts = sorted(offsets.values())
    print(f"{options.output}: {len(offsets)} tables shifted, from {shifts[0] * 1000:+.1f} to {shifts[-1] * 1000:+.1f} ps")


if __name__ == "__main__":
    main()
