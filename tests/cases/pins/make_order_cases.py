#!/usr/bin/env python3
# ======================================================================
# make_order_cases.py    Small abstracts for the pin order comparison
# ======================================================================

import argparse
import os

WIDTH = 20.0
HEIGHT = 12.0
PIN_WIDTH = 0.024
PIN_DEPTH = 0.084

# Name, direction, edge, layer and centre along the edge, in um
PINS = [
    ("mesh_in_data[0]", "INPUT", "west", "M4", 3.024),
    ("mesh_in_data[1]", "INPUT", "west", "M6", 4.032),
    ("mesh_in_data[2]", "INPUT", "west", "M4", 5.040),
    ("mesh_in_data[3]", "INPUT", "west", "M6", 6.048),
    ("mesh_out_data[0]", "OUTPUT", "east", "M4", 3.024),
    ("mesh_out_data[1]", "OUTPUT", "east", "M6", 4.032),
    ("mesh_out_data[2]", "OUTPUT", "east", "M4", 5.040),
    ("mesh_out_data[3]", "OUTPUT", "east", "M6", 6.048),
    ("s_pil_tdata[0]", "INPUT", "south", "M5", 4.416),
    ("s_pil_tdata[1]", "INPUT", "south", "M7", 5.376),
    ("s_pil_tdata[2]", "INPUT", "south", "M5", 6.336),
    ("s_pil_tvalid", "INPUT", "south", "M7", 7.296),
    ("apb_pclk", "INPUT", "north", "M5", 2.496),
    ("apb_paddr[0]", "INPUT", "north", "M7", 3.456),
    ("m_bev_tdata[0]", "OUTPUT", "north", "M5", 8.256),
    ("m_bev_tdata[1]", "OUTPUT", "north", "M7", 9.216),
]


def rect(edge, along, width, height):
    low, high = along - PIN_WIDTH / 2, along + PIN_WIDTH / 2
    if edge == "west":
        return (0.0, low, PIN_DEPTH, high)
    if edge == "east":
        return (width - PIN_DEPTH, low, width, high)
    if edge == "south":
        return (low, 0.0, high, PIN_DEPTH)
    return (low, height - PIN_DEPTH, high, height)


def replaced(pins, name, **fields):
    keys = ("name", "direction", "edge", "layer", "along")
    result = []
    for pin in pins:
        values = dict(zip(keys, pin))
        if values["name"] == name:
            values.update(fields)
        result.append(tuple(values[key] for key in keys))
    return result


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def write_lef(path, pins, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "    DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        "MACRO order_case",
        "  FOREIGN order_case 0 0 ;",
        "  CLASS BLOCK ;",
        "  SIZE %s BY %s ;" % (number(width), number(height)),
    ]
    for name, direction, edge, layer, along in pins:
        box = rect(edge, along, width, height)
        lines += [
            "  PIN %s" % name,
            "    DIRECTION %s ;" % direction,
            "    USE SIGNAL ;",
            "    PORT",
            "      LAYER %s ;" % layer,
            "        RECT  %s ;" % " ".join(number(value) for value in box),
            "    END",
            "  END %s" % name,
        ]
    for name, use, x in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 8.0)):
        lines += [
            "  PIN %s" % name,
            "    DIRECTION INOUT ;",
            "    USE %s ;" % use,
            "    PORT",
            "      LAYER M9 ;",
            "        RECT  %s %s %s %s ;" % (number(x), "1", number(x + 1.2), number(height - 1)),
            "    END",
            "  END %s" % name,
        ]
    lines += [
        "  OBS",
        "    LAYER M1 ;",
        "     RECT  0 0 %s %s ;" % (number(width), number(height)),
        "  END",
        "END order_case",
        "",
        "END LIBRARY",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the pin order cases")
    parser.add_argument("--out", required=True, help="folder for the abstracts")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    write_lef(os.path.join(args.out, "reference.lef"), PINS, WIDTH, HEIGHT)

    # Smaller outline, and every edge's pins shifted and scaled by their
    # own amounts, which keeps the order along each edge
    width, height = 16.0, 10.0
    stretch = {"west": (0.5, 0.8), "east": (-1.2, 1.3), "south": (1.0, 0.5), "north": (-0.8, 1.1)}
    scaled = [(name, direction, edge, layer, stretch[edge][0] + stretch[edge][1] * along)
              for name, direction, edge, layer, along in PINS]
    write_lef(os.path.join(args.out, "scaled.lef"), scaled, width, height)

    # Two neighbours on the south edge trade places
    places = {pin[0]: pin[4] for pin in PINS}
    swapped = replaced(PINS, "s_pil_tdata[1]", along=places["s_pil_tdata[2]"])
    swapped = replaced(swapped, "s_pil_tdata[2]", along=places["s_pil_tdata[1]"])
    write_lef(os.path.join(args.out, "swapped.lef"), swapped, WIDTH, HEIGHT)

    # One pin on the other horizontal layer, and one moved to another edge
    write_lef(os.path.join(args.out, "layer.lef"), replaced(PINS, "mesh_in_data[1]", layer="M4"),
              WIDTH, HEIGHT)
    write_lef(os.path.join(args.out, "edge.lef"), replaced(PINS, "apb_pclk", edge="west", along=9.024),
              WIDTH, HEIGHT)

if __name__ == "__main__":
    main()
