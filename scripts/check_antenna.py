"""Checks the strict antenna deck against the kit's own, and judges the report it writes."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

# A ratio may stand up to 10% over its rule's limit (220 against Ant.b's 200)
MARGIN = 1.1

# Lines that the sed of the strict reading changes, kit text first
DECK_CHANGES = [
    ("  script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = '{decks}'"),
    ("    { var => eval(layer.to_s) },",
     '    { "d" => diode, var => eval(layer.to_s) },'),
    ("    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")",
     "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"),
]

# Cumulative ratio that each layer's rules test
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_RULES = {}
for layer, key in METAL_RATIOS.items():
    RATIO_RULES[f"Ant.b_{layer}"] = key
    RATIO_RULES[f"Ant.e_{layer}"] = key
for layer, key in VIA_RATIOS.items():
    RATIO_RULES[f"Ant.d_{layer}"] = key
    RATIO_RULES[f"Ant.f_{layer}"] = key

# Rules whose markers carry no ratio, so every marker fails
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

VALUE = re.compile(r"^\[#?([^\]]+)\]\s*float:\s*(\S+)$")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path):\s*\((.*)\)$")
LIMIT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")


class Unreadable(Exception):
    pass


def check_deck(kit_path, strict_path):
    with open(kit_path) as kit_file:
        kit = kit_file.read().splitlines()
    with open(strict_path) as strict_file:
        strict = strict_file.read().splitlines()
    decks = os.path.dirname(os.path.abspath(kit_path))
    expected = [(old, new.replace("{decks}", decks)) for old, new in DECK_CHANGES]

    if len(kit) != len(strict):
        print(f"FAIL: the strict deck has {len(strict)} lines, the kit's {len(kit)}")
        return 1
    changed = [(old, new) for old, new in zip(kit, strict) if old != new]
    if changed != expected:
        print(f"FAIL: the sed did not change exactly the expected {len(expected)} lines of the kit's antenna deck")
        for old, new in changed:
            print(f"  - {old}\n  + {new}")
        return 1
    print(f"strict deck: {len(changed)} lines changed as expected")
    return 0


def shape_box(text):
    match = SHAPE.match(text)
    if not match:
        return None
    points = []
    for point in re.split(r"[;/]", match.group(2)):
        coordinates = point.split(",")
        if len(coordinates) != 2:
            raise Unreadable(f"shape '{text[:60]}'")
        points.append((float(coordinates[0]), float(coordinates[1])))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def cell_placements(root):
    """First placement of each cell in its parent."""
    placements = {}
    for cell in root.iterfind("cells/cell"):
        reference = cell.find("references/ref")
        if reference is None:
            continue
        try:
            trans = db.DCplxTrans.from_s(reference.findtext("trans", ""))
        except RuntimeError:
            raise Unreadable(f"placement of cell {cell.findtext('name')}")
        placements[cell.findtext("name")] = (reference.findtext("parent"), trans)
    return placements


def where(cell, box, top, placements):
    place = f"cell {cell}, gate box ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"
    name, placed = cell, db.DBox(*box)
    while name != top and name in placements:
        name, trans = placements[name]
        placed = trans * placed
    if cell != top and name == top:
        place += f", first placed at ({placed.left:g}, {placed.bottom:g}) to ({placed.right:g}, {placed.top:g}) in {top}"
    return place


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"report {path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path} is not a KLayout report database")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        match = LIMIT.search(category.findtext("description", ""))
        limits[name] = float(match.group(1)) if match else None
    if not limits:
        raise Unreadable(f"{path} has no rule categories")
    missing = [name for name in list(RATIO_RULES) + PLAIN_RULES if name not in limits]
    if missing:
        raise Unreadable(f"{path} lacks the rules {' '.join(missing)}")
    unknown = [name for name in limits if name not in RATIO_RULES and name not in PLAIN_RULES]
    if unknown:
        raise Unreadable(f"{path} has rules this script does not know: {' '.join(unknown)}")
    for name in RATIO_RULES:
        if limits[name] is None:
            raise Unreadable(f"no limit in the description of {name}")

    placements = cell_placements(root)
    markers = []
    for number, item in enumerate(root.iterfind("items/item"), 1):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            raise Unreadable(f"item {number} has the unknown rule '{rule}'")
        cell = item.findtext("cell", "")
        values = {}
        box = None
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise Unreadable(f"item {number} ({rule}): value '{text}'")
                continue
            shape = shape_box(text)
            if shape is None:
                raise Unreadable(f"item {number} ({rule}): value '{text[:60]}'")
            box = shape
        if box is None:
            raise Unreadable(f"item {number} ({rule}) has no shape")
        ratio = None
        if rule in RATIO_RULES:
            if RATIO_RULES[rule] not in values:
                raise Unreadable(f"item {number} ({rule}) has no {RATIO_RULES[rule]}")
            ratio = values[RATIO_RULES[rule]]
        markers.append({"rule": rule, "ratio": ratio, "limit": limits[rule],
                        "where": where(cell, box, top, placements)})
    return limits, markers


def judge(path, top, summary_path):
    try:
        limits, markers = read_report(path, top)
    except Unreadable as error:
        message = f"FAIL: report unreadable, {error}"
        print(message)
        write_summary(summary_path, [f"report {path}", message])
        return 1

    print(f"report {path}: {len(limits)} rules, {len(markers)} markers")
    by_rule = defaultdict(list)
    for marker in markers:
        by_rule[marker["rule"]].append(marker)
    if by_rule:
        print(f"  {'rule':16} {'markers':>7} {'worst':>10} {'limit':>8}")
    for rule in sorted(by_rule):
        ratios = [marker["ratio"] for marker in by_rule[rule] if marker["ratio"] is not None]
        worst = f"{max(ratios):.2f}" if ratios else "-"
        limit = f"{limits[rule]:g}" if limits[rule] is not None else "-"
        print(f"  {rule:16} {len(by_rule[rule]):7d} {worst:>10} {limit:>8}")

    failing = []
    for marker in markers:
        if marker["ratio"] is None:
            failing.append(marker)
        elif round(marker["ratio"], 6) > marker["limit"] * MARGIN:
            failing.append(marker)

    summary = [f"report {path}", f"markers {len(markers)}"]
    rated = [marker for marker in markers if marker["ratio"] is not None]
    if rated:
        worst = max(rated, key=lambda marker: marker["ratio"] / marker["limit"])
        line = f"worst {worst['ratio']:.2f} on {worst['rule']} (limit {worst['limit']:g}), {worst['where']}"
        print(line)
        summary.append(line)
    else:
        summary.append("worst none, no ratio reached its limit")
    for marker in failing[:20]:
        ratio = "no ratio in the report" if marker["ratio"] is None else f"ratio {marker['ratio']:.2f}"
        print(f"  {marker['rule']}: {ratio}, {marker['where']}")

    if failing:
        result = f"FAIL: {len(failing)} markers above {MARGIN:g} times their limit or without a ratio"
    else:
        result = f"PASS: no marker above {MARGIN:g} times its limit"
    print(result)
    summary.append(result)
    write_summary(summary_path, summary)
    return 1 if failing else 0


def write_summary(path, lines):
    if path:
        with open(path, "w") as summary_file:
            summary_file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("kit")
    deck.add_argument("strict")
    report = commands.add_parser("report")
    report.add_argument("lyrdb")
    report.add_argument("--top", required=True)
    report.add_argument("--summary")
    arguments = parser.parse_args()

    if arguments.command == "deck":
        return check_deck(arguments.kit, arguments.strict)
    return judge(arguments.lyrdb, arguments.top, arguments.summary)


if __name__ == "__main__":
    sys.exit(main())
