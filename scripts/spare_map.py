#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_map.py    Picture of placed cells with the spares marked
# ----------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import zlib

WIDTH_PX = 1000
BACKGROUND = (255, 255, 255)
CELL = (170, 170, 170)
MACRO = (60, 60, 90)
SPARE = (220, 20, 20)
USED = (20, 120, 220)
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not cells:
        raise ValueError(f"{path}: no placed component")
    return [v / units for v in die], cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--used", help="ECO change record; its spares are drawn apart")
    parser.add_argument("--lef", action="append",
                        default=[os.path.join(platform, name) for name in (
                            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                            "fakeram7_64x256.lef", "fakeram7_256x32.lef")])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    try:
        die, cells = read_def(args.def_file)
    except (ValueError, AttributeError) as error:
        print(f"spare_map: cannot read {args.def_file}: {error}")
        return 2
    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) == 3 and words[0] == "spare":
                used.add(words[1])

    scale = WIDTH_PX / (die[2] - die[0])
    width = WIDTH_PX
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        bottom = max(0, int((y0 - die[1]) * scale))
        top = min(height - 1, max(bottom, int((y1 - die[1]) * scale)))
        for row in range(bottom, top + 1):
            start = ((height - 1 - row) * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    spares = []
    counts = {"cells": 0, "spares": 0, "used": 0}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            print(f"spare_map: no LEF size for {master}")
            return 2
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram"):
            fill(x, y, x + w, y + h, MACRO)
        elif name.startswith("spare_"):
            spares.append((name, x, y, w, h))
        else:
            fill(x, y, x + w, y + h, CELL)
            counts["cells"] += 1
    # Spares are drawn last and a little larger, so that a cluster shows.
    for name, x, y, w, h in spares:
        colour = USED if name in used else SPARE
        fill(x - 0.4, y - 0.4, x + w + 0.4, y + h + 0.4, colour)
        counts["used" if name in used else "spares"] += 1
    write_png(args.image, width, height, pixels)
    print(f"spare_map: {counts['cells']} cells, {counts['spares']} spare and tie cells, "
          f"{counts['used']} spares in use, {width}x{height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
