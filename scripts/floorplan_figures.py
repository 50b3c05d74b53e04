#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_figures.py    Cell area, density and tracks by region
# ----------------------------------------------------------------------

import argparse
import re
import collections
import sys
from collections import defaultdict

BANK = "fakeram7_64x256"
LIST = "fakeram7_256x32"
ROW_HEIGHT = 0.27

# Vertical routing layers and their pitches in um
VERTICAL = {"M3": 0.036, "M5": 0.048, "M7": 0.064}

REGIONS = ["mesh west", "channel A", "center", "channel B", "mesh east", "south band", "north band"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise InputError("no MACRO sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        raise InputError("%s has no UNITS, DIEAREA or COMPONENTS section" % path)
    scale = float(units.group(1))
    cells = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not placed:
            raise InputError("component %s is not placed" % words[1])
        if words[2] not in sizes:
            raise InputError("no LEF size for %s" % words[2])
        width, height = sizes[words[2]]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(placed.group(1)) / scale, float(placed.group(2)) / scale
        cells.append((words[1].replace("\\", ""), words[2], (x, y, x + width, y + height), placed.group(3)))
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, step = (float(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + ROW_HEIGHT))
    if not rows:
        raise InputError("%s has no rows" % path)
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             statement):
                blockages.append(tuple(float(v) / scale for v in (x0, y0, x1, y1)))
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            head = statement.split(" + ")[0]
            nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return [float(v) / scale for v in die.groups()], cells, rows, blockages, nets


# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def find_regions(cells, rows):
    banks = {}
    for name, master, box, orientation in cells:
        match = re.search(r"u_bank([0-3])[./]u_buf([01])[./]u_macro$", name)
        if master == BANK and match:
            banks[(int(match.group(1)), int(match.group(2)))] = box
    if len(banks) != 8:
        raise InputError("%d bank macros found, not 8" % len(banks))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    bottom = min(box[1] for box in banks.values())
    top = max(box[3] for box in banks.values())
    edges = [core[0], banks[(0, 0)][0], banks[(0, 0)][2], banks[(0, 1)][0], banks[(0, 1)][2],
             banks[(1, 0)][0], banks[(1, 0)][2], banks[(1, 1)][0], banks[(1, 1)][2], core[2]]
    regions = {
        "mesh west": (edges[0], bottom, edges[1], top),
        "channel A": (edges[2], bottom, edges[3], top),
        "center": (edges[4], bottom, edges[5], top),
        "channel B": (edges[6], bottom, edges[7], top),
        "mesh east": (edges[8], bottom, edges[9], top),
        "south band": (core[0], core[1], core[2], bottom),
        "north band": (core[0], top, core[2], core[3]),
    }
    return core, regions


def region_of(regions, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name in REGIONS:
        region = regions[name]
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            return name
    return None


def unit_of(name):
    head = re.split(r"[./\[]", name)[0]
    if head.startswith("u_"):
        return re.sub(r"\d+$", "", head) if head.startswith("u_bank") else head
    if head.startswith("TAP") or head.startswith("PHY"):
        return "taps"
    if head.startswith("hold"):
        return "hold cells"
    if head.startswith("clk") or "clkbuf" in name or head.startswith("cts"):
        return "clock tree"
    return "repair and ports"


# ----------------------------------------------------------------------
# Global-route guides
# ----------------------------------------------------------------------

def read_guides(path):
    crossings = []
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
            elif len(words) == 5 and words[4] in VERTICAL:
                crossings.append((float(words[0]), float(words[1]), float(words[2]), float(words[3]), words[4],
                                  net))
    if not crossings:
        raise InputError("%s has no guides on %s" % (path, ", ".join(VERTICAL)))
    return crossings


def net_kind(connections):
    pins = {pin for inst, pin in connections}
    insts = [inst for inst, pin in connections]
    if pins & {"wd_in", "addr_in", "we_in", "ce_in"} or any(
            re.search(r"u_macro$", inst) and pin != "rd_out" and pin != "clk" for inst, pin in connections):
        return "macro inputs"
    if any(re.search(r"u_macro$", inst) for inst in insts):
        return "macro read words"
    if any(re.search(r"read_data_q", inst) for inst in insts):
        return "read registers onward"
    if "CLK" in pins or "clk" in pins:
        return "clock"
    if pins & {"SE", "SI"}:
        return "scan"
    units = {re.split(r"[./\[]", inst)[0] for inst in insts if inst != "PIN"}
    if any(unit.startswith("u_pool") for unit in units):
        return "pooling"
    if "PIN" in insts or any(re.match(r"(input|output)\d", unit) for unit in units):
        return "ports"
    if units and all(unit.startswith("u_bank") for unit in units):
        return "bank datapath"
    if any(re.match(r"(rebuffer|remap|load_slew|hold)", unit) for unit in units):
        return "repair buffers"
    return "logic"


def cut_nets(guides, scale, region, cut_y, nets):
    x0, _, x1, _ = region
    crossing = {g[5] for g in guides
                if g[1] / scale < cut_y < g[3] / scale and x0 <= (g[0] + g[2]) / 2 / scale < x1}
    kinds = collections.Counter(net_kind(nets.get(name, [])) for name in crossing)
    return len(crossing), kinds


def track_use(guides, scale, regions, cut_y, names):
    use = {}
    for name in names:
        x0, _, x1, _ = regions[name]
        for layer, pitch in VERTICAL.items():
            tracks = int((x1 - x0) / pitch)
            # A guide that spans the cut line in y carries a vertical wire
            # across it; its width in gcells is not a count of wires, so
            # each guide counts once.
            count = sum(1 for g in guides
                        if g[4] == layer and g[1] / scale < cut_y < g[3] / scale
                        and x0 <= (g[0] + g[2]) / 2 / scale < x1)
            use[(name, layer)] = (count, tracks)
    return use


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="cell area, density and vertical tracks of a placed DEF by region")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--guides", help="global-route guides of the same layout")
    parser.add_argument("--units", type=int, default=1000, help="database units per um of the guides")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        die, cells, rows, blockages, nets = read_def(args.def_file, sizes)
        core, regions = find_regions(cells, rows)
        guides = read_guides(args.guides) if args.guides else None
    except (InputError, OSError) as error:
        print("floorplan_figures: ERROR %s" % error)
        sys.exit(2)

    macros = [c[2] for c in cells if c[1] in (BANK, LIST)]
    area = defaultdict(float)
    unit_area = defaultdict(lambda: defaultdict(float))
    outside = 0
    for name, master, box, _ in cells:
        if master in (BANK, LIST) or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        region = region_of(regions, box)
        if region is None:
            outside += 1
            continue
        cell_area = (box[2] - box[0]) * (box[3] - box[1])
        area[region] += cell_area
        unit_area[unit_of(name)][region] += cell_area

    width, height = die[2] - die[0], die[3] - die[1]
    print("floorplan_figures: %s" % args.def_file)
    print("die   %8.3f x %7.3f um, %9.1f um2, %.3f:1" % (width, height, width * height, width / height))
    print("core  %8.3f x %7.3f um, %9.1f um2" % (core[2] - core[0], core[3] - core[1],
                                                 (core[2] - core[0]) * (core[3] - core[1])))
    total_cells = sum(area.values())
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("utilization %.2f %% (cells %.1f um2, macros %.1f um2)"
          % (100 * (total_cells + macro_area) / core_area, total_cells, macro_area))
    print()
    print("%-11s %8s %8s %9s %9s %9s %8s" % ("region", "width", "height", "area", "free", "cells", "density"))
    for name in REGIONS:
        box = regions[name]
        # Rows are already cut under the macros and their keep-outs.
        free = sum(overlap(box, row) for row in rows)
        box_area = (box[2] - box[0]) * (box[3] - box[1])
        print("%-11s %8.3f %8.3f %9.1f %9.1f %9.1f %8.2f"
              % (name, box[2] - box[0], box[3] - box[1], box_area, free, area[name],
                 area[name] / free if free > 0 else 0.0))
    print()
    print("%-17s" % "unit" + "".join("%11s" % name.split()[-1] if name.startswith("mesh")
                                     else "%11s" % name.replace("channel ", "ch ")
                                     for name in REGIONS) + "%10s" % "total")
    for unit in sorted(unit_area, key=lambda u: -sum(unit_area[u].values())):
        print("%-17s" % unit + "".join("%11.1f" % unit_area[unit][name] for name in REGIONS)
              + "%10.1f" % sum(unit_area[unit].values()))
    if outside:
        print("cells outside every region: %d" % outside)

    if guides is not None:
        banks_bottom, banks_top = regions["channel A"][1], regions["channel A"][3]
        cuts = [("between the rows", (banks_bottom + banks_top) / 2),
                ("south row", banks_bottom + (banks_top - banks_bottom) / 4),
                ("north row", banks_top - (banks_top - banks_bottom) / 4)]
        print()
        print("vertical guides across a cut / tracks in the region")
        print("%-17s %-10s" % ("cut", "region") + "".join("%16s" % layer for layer in VERTICAL))
        for label, y in cuts:
            use = track_use(guides, args.units, regions, y, ["channel A", "center", "channel B"])
            for name in ["channel A", "center", "channel B"]:
                print("%-17s %-10s" % (label, name)
                      + "".join("%8d/%-4d%3.0f%%" % (use[(name, layer)][0], use[(name, layer)][1],
                                                    100.0 * use[(name, layer)][0] / max(use[(name, layer)][1], 1))
                                for layer in VERTICAL))
        print()
        print("nets across the cut between the rows, any vertical layer, by kind")
        for name in ["channel A", "channel B"]:
            count, kinds = cut_nets(guides, args.units, regions[name], cuts[0][1], nets)
            print("%-10s %5d  %s" % (name, count, ", ".join("%s %d" % item for item in kinds.most_common())))


if __name__ == "__main__":
    main()
