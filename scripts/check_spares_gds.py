"""Spares of a level's list, found in its GDS as instances of their cells."""

import math
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Orientations of the database as KLayout's rotation and mirror (mirror first)
ORIENTATIONS = {
    "R0": (0, False),
    "R90": (1, False),
    "R180": (2, False),
    "R270": (3, False),
    "MX": (0, True),
    "MXR90": (1, True),
    "MY": (2, True),
    "MYR90": (3, True),
}

passed = 0
failed = 0


def result(ok, name, detail, cases=()):
    global passed, failed
    if ok:
        passed += 1
        print(f"ok   {name}: {detail}")
        return
    failed += 1
    print(f"FAIL {name}: {detail}")
    for case in cases[:10]:
        print(f"     {case}")
    if len(cases) > 10:
        print(f"     and {len(cases) - 10} more")


def finish(level):
    print(f"spares gds {level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def macro_sizes(paths):
    """SIZE and ORIGIN of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"size": None, "origin": (0.0, 0.0)}
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 3 and words[0] == "ORIGIN":
                    sizes[name]["origin"] = (float(words[1]), float(words[2]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_list(path):
    spares = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[4] not in ORIENTATIONS:
                raise ValueError(f"{path} line {number} is not 'name master x y orient group': {line.strip()}")
            name, master, x, y, orient, group = words
            spares.append((name, master, float(x), float(y), orient, group))
    return spares


def expected_trans(x, y, orient, width, height):
    """GDS instance of a cell placed with its box's lower-left corner at x, y.

    A flipped or rotated cell is moved by its own size, so for MX (FS) the
    instance origin lies at y + height, not at the placement point.
    """
    rotation, mirror = ORIENTATIONS[orient]
    turned = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
    return db.Trans(rotation, mirror, x - turned.left, y - turned.bottom)


def main():
    level = os.environ["SPARES_LEVEL"]
    gds_path = os.environ["SPARES_GDS"]
    list_path = os.environ["SPARES_LIST"]
    lef_paths = os.environ.get("SPARES_LEFS", "").split()
    print(f"spare gds check of {level} on {gds_path} with {list_path}")

    try:
        spares = read_list(list_path)
    except (OSError, ValueError) as error:
        result(False, "gds/list", f"cannot read the list: {error}")
        finish(level)
    if not spares:
        result(False, "gds/list", f"no spares in {list_path}")
        finish(level)

    try:
        sizes = macro_sizes(lef_paths)
    except OSError as error:
        result(False, "gds/lef", f"cannot read the LEF: {error}")
        finish(level)
    masters = sorted({spare[1] for spare in spares})
    unknown = [master for master in masters if master not in sizes or sizes[master]["size"] is None]
    shifted = [master for master in masters if master in sizes and sizes[master]["origin"] != (0.0, 0.0)]
    if unknown or shifted:
        result(False, "gds/lef", "cells without a SIZE in the LEF, or with an ORIGIN other than 0 0",
               [f"{master} {'has no SIZE' if master in unknown else 'has ORIGIN %g %g' % sizes[master]['origin']}"
                for master in unknown + shifted])
        finish(level)

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        result(False, "gds/top", f"cannot read {gds_path}: {error}")
        finish(level)
    top = layout.cell(level)
    tops = [cell.name for cell in layout.top_cells()]
    result(top is not None and tops == [level], "gds/top",
           f"top cells of {gds_path}: {', '.join(tops)}, wanted {level} alone")
    if top is None:
        finish(level)

    hollow = [master for master in masters if layout.cell(master) is None or layout.cell(master).is_empty()]
    result(not hollow, "gds/cells",
           f"{len(hollow)} spare cells have no layout" if hollow else f"{len(masters)} spare cells hold layout",
           [f"{master} {'is missing' if layout.cell(master) is None else 'is empty'}" for master in hollow])

    # Every instance of a spare cell in the top cell, by cell and transformation
    placed = {}
    by_cell = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in masters:
            continue
        array = instance.cell_inst
        for a in range(max(1, array.na)):
            for b in range(max(1, array.nb)):
                trans = db.Trans(array.trans.angle, array.trans.is_mirror(),
                                 array.trans.disp + array.a * a + array.b * b)
                key = (name, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
                placed[key] = placed.get(key, 0) + 1
                by_cell.setdefault(name, []).append(trans)

    dbu = layout.dbu
    missing = []
    for name, master, x, y, orient, group in spares:
        width, height = (round(value / dbu) for value in sizes[master]["size"])
        trans = expected_trans(round(x / dbu), round(y / dbu), orient, width, height)
        key = (master, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
        if placed.get(key, 0) > 0:
            placed[key] -= 1
            continue
        case = f"{name} ({master} at {x:.3f}, {y:.3f} {orient}, instance {trans}) is not in {level}"
        others = by_cell.get(master, [])
        if others and len(missing) < 10:
            nearest = min(others, key=lambda other: abs(other.disp.x - trans.disp.x) + abs(other.disp.y - trans.disp.y))
            case += f", the nearest {master} is at {nearest}"
        missing.append(case)
    result(not missing, "gds/instances",
           f"{len(missing)} of {len(spares)} spares missing" if missing else
           f"{len(spares)} spares of the list placed in {level} as in the database", missing)
    finish(level)


main()
