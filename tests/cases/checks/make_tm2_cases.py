"""Writes the TopMetal2 spacing cases, one top cell each, into one GDS file."""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# Boxes in um: left, bottom, right, top
STRAP = [(0, 0, 60, 10)]
CASES = {
    # closer than 5 um over a run above 50 um
    "close_60": STRAP + [(0, 14, 60, 24)],
    "mixed_60": STRAP + [(0, 14, 60, 16)],
    "split_60": [(0, 0, 30, 10), (30, 0, 60, 10), (0, 14, 60, 24)],
    "notch_60": STRAP + [(0, 14, 60, 24), (60, 0, 70, 24)],
    # within the rule
    "apart_60": STRAP + [(0, 15.2, 60, 25.2)],
    "gap_5": STRAP + [(0, 15, 60, 25)],
    "close_40": [(0, 0, 40, 10), (0, 14, 40, 24)],
    "run_50": [(0, 0, 50, 10), (0, 14, 50, 24)],
    "offset_60": STRAP + [(20, 14, 80, 24)],
    "narrow_60": [(0, 0, 60, 4), (0, 8, 60, 12)],
    "width_5": [(0, 0, 60, 5), (0, 9, 60, 14)],
}


def add_boxes(cell, layer, boxes, dbu):
    for left, bottom, right, top in boxes:
        cell.shapes(layer).insert(db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu)))


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)

    for name, boxes in CASES.items():
        add_boxes(layout.create_cell(name), layer, boxes, layout.dbu)

    # A 10 um ring, and a strap from a child cell 4 um inside it over 120 um
    um = round(1 / layout.dbu)
    ring = db.Region(db.Box(0, 0, 200 * um, 200 * um)) - db.Region(db.Box(10 * um, 10 * um, 190 * um, 190 * um))
    top = layout.create_cell("ring_120")
    top.shapes(layer).insert(ring)
    strap = layout.create_cell("ring_strap")
    add_boxes(strap, layer, [(0, 0, 10, 120)], layout.dbu)
    top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(14 * um, 40 * um))))

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
