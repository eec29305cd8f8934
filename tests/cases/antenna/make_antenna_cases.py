"""Writes the antenna cases, one top cell each, into one GDS file."""

import sys

import klayout.db as db

# Layer numbers of the kit's layers_def.drc
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Gate of 0.4 x 1.0 um, so 0.4 um2, and its contact on a poly pad above the Activ
GATE = {
    ACTIV: [(0, 0, 2, 1)],
    GATPOLY: [(0.8, -0.5, 1.2, 1.2), (0.6, 1.2, 1.4, 2.0)],
    CONT: [(0.92, 1.52, 1.08, 1.68)],
    METAL1: [(-1, 1.2, 3, 6.2)],
    VIA1: [(0.905, 5.005, 1.095, 5.195)],
}

# Metal2 plates over the gate's Metal1 pad, with the ratios they give
PLATE_420 = (-4, 4, 6, 18.8)
PLATE_210 = (-4, 4, 6, 10.4)

# Diffusion of 1 um2 with its own contact stack, joined to the gate's plate only by Metal3
DIODE = {
    ACTIV: [(10, 0, 11, 1)],
    CONT: [(10.42, 0.42, 10.58, 0.58)],
    METAL1: [(10, 0, 11, 1)],
    VIA1: [(10.405, 0.405, 10.595, 0.595)],
    METAL2: [(10, 0, 11, 1)],
    VIA2: [(10.405, 0.405, 10.595, 0.595), (5.405, 4.405, 5.595, 4.595)],
    METAL3: [(5, 0, 11, 5)],
}

CASES = {
    "plate_420": [GATE, {METAL2: [PLATE_420]}],
    "upper_diode": [GATE, {METAL2: [PLATE_420]}, DIODE],
    "plate_210": [GATE, {METAL2: [PLATE_210]}],
}


def main():
    layout = db.Layout()
    layout.dbu = 0.001

    for name, groups in CASES.items():
        cell = layout.create_cell(name)
        for group in groups:
            for layer, boxes in group.items():
                shapes = cell.shapes(layout.layer(*layer))
                for box in boxes:
                    shapes.insert(db.DBox(*box))

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
