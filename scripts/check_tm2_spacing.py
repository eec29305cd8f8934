"""TopMetal2 spacing between wide lines on a long parallel run (the kit's TM2.bR)."""

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's KLayout layer map
TOPMETAL2 = (134, 0)

SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def parallel_run(pair):
    """Length over which the two edges of a pair face each other."""
    first = pair.first
    second = pair.second
    length = first.length()
    if length == 0:
        return 0.0

    def along(point):
        return ((point.x - first.p1.x) * first.dx() + (point.y - first.p1.y) * first.dy()) / length

    start, end = sorted((along(second.p1), along(second.p2)))
    return max(0.0, min(length, end) - max(0.0, start))


def edge_key(edge):
    return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--report", help="file for every pair found")
    arguments = parser.parse_args()

    # Only TopMetal2 is read, which keeps a full chip GDS small in memory
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(arguments.gds, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL: no cell {arguments.top} in {arguments.gds}")
        return 2
    layer = layout.find_layer(*TOPMETAL2)
    dbu = layout.dbu

    metal = db.Region()
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL: no TopMetal2 shapes under {arguments.top}, so there is nothing to measure")
        return 2

    # Wide parts by opening: shrinking by half the width and growing back
    # leaves only what is wider than WIDTH_UM.
    half_width = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width) & metal

    # The run must exceed RUN_UM, so the projection limit starts one grid step
    # above it. Shielding is off because the metal overlaps its own wide parts
    # and would hide every pair. With TM2.a and TM2.b met no line fits inside a
    # 5 um gap, so nothing is measured through another line.
    pairs = wide.separation_check(
        metal,
        round(SPACING_UM / dbu),
        False,
        db.Metrics.Projection,
        None,
        round(RUN_UM / dbu) + 1,
        None,
        False,
    )

    # Two wide lines give each pair twice, once from either side
    found = {}
    for pair in pairs.each():
        key = tuple(sorted((edge_key(pair.first), edge_key(pair.second))))
        if key not in found:
            found[key] = pair

    lines = []
    for pair in sorted(found.values(), key=lambda item: (item.bbox().left, item.bbox().bottom)):
        box = pair.bbox()
        lines.append(
            f"spacing {pair.distance() * dbu:.3f} um, parallel run {parallel_run(pair) * dbu:.3f} um, "
            f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
        )

    print(f"{arguments.top}: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts")
    for line in lines:
        print("  " + line)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))

    rule = f"TopMetal2 closer than {SPACING_UM} um to a line wider than {WIDTH_UM} um over more than {RUN_UM} um"
    if lines:
        print(f"FAIL: {len(lines)} TM2.bR {'violation' if len(lines) == 1 else 'violations'}, {rule}")
        return 1
    print(f"PASS: no {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
