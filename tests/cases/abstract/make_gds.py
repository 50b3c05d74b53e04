#!/usr/bin/env python3
# ======================================================================
# make_gds.py    Layout of the small abstract case
# ======================================================================

import argparse

import klayout.db as db

DBU = 0.00025
NET_PROPERTY = 1
OUTLINE = (235, 0)
LAYERS = {"M4": 40, "M5": 50, "M7": 70, "M8": 80, "M9": 90}
DRAWING, LABEL, PIN = 0, 2, 251

# Signal pins: layer and box in um
PINS = [
    ("apb_paddr[0]",     "M7", (4.416, 14.93, 4.448, 15.0)),
    ("mesh_in_data[3]",  "M4", (0.0, 5.04, 0.084, 5.064)),
    ("mesh_in_data[4]",  "M4", (0.0, 5.424, 0.084, 5.448)),
    ("mesh_out_data[3]", "M4", (23.916, 5.04, 24.0, 5.064)),
    ("s_pillar_tvalid",  "M5", (6.012, 0.0, 6.036, 0.084)),
]

# Supply straps: M8 horizontal, M9 vertical, given by centre line and width
STRAPS = [
    ("VDD", "M8", (2.0, 2.84), (22.0, 2.84), 0.08),
    ("VDD", "M8", (2.0, 8.84), (22.0, 8.84), 0.08),
    ("VDD", "M8", (14.506, 5.04), (14.694, 5.04), 0.04),
    ("VSS", "M8", (2.0, 5.84), (22.0, 5.84), 0.08),
    ("VSS", "M8", (2.0, 11.84), (22.0, 11.84), 0.08),
    ("VDD", "M9", (2.6, 1.0), (2.6, 14.0), 1.2),
    ("VDD", "M9", (14.6, 1.0), (14.6, 14.0), 1.2),
    ("VSS", "M9", (8.6, 1.0), (8.6, 14.0), 1.2),
    ("VSS", "M9", (20.6, 1.0), (20.6, 14.0), 1.2),
]


def units(value):
    return int(round(value / DBU))


def main():
    parser = argparse.ArgumentParser(description="writes the GDS of the abstract case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rename", nargs=2, metavar=("LABEL", "NEW"), help="label to rename")
    parser.add_argument("--die", nargs=2, type=float, default=(24.0, 15.0), metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    renamed = dict([args.rename]) if args.rename else {}

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("abstract_case")

    def shapes(layer, datatype):
        return top.shapes(layout.layer(layer, datatype))

    def net(name):
        return layout.properties_id([[NET_PROPERTY, name]])

    shapes(*OUTLINE).insert(db.Box(0, 0, units(args.die[0]), units(args.die[1])))

    # Signal pins as the stream-out writes them
    for name, layer, box in PINS:
        pin = db.Box(*[units(value) for value in box])
        number = LAYERS[layer]
        shapes(number, DRAWING).insert(pin, net(name))
        shapes(number, PIN).insert(pin, net(name))
        shapes(number, LABEL).insert(db.Text(renamed.get(name, name), db.Trans(pin.center())))

    # Supply straps, with pin shapes and one label per net on M9 only
    labelled = set()
    for name, layer, start, end, width in STRAPS:
        number = LAYERS[layer]
        path = db.Path([db.Point(units(start[0]), units(start[1])),
                        db.Point(units(end[0]), units(end[1]))], units(width))
        shapes(number, DRAWING).insert(path, net(name))
        if layer != "M9":
            continue
        shapes(number, PIN).insert(path.polygon().bbox(), net(name))
        if name not in labelled:
            labelled.add(name)
            centre = path.polygon().bbox().center()
            shapes(number, LABEL).insert(db.Text(renamed.get(name, name), db.Trans(centre)))

    layout.write(args.out)


if __name__ == "__main__":
    main()
