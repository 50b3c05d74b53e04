#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py    Placed DEF against floorplan and scan targets
# ======================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------

UTILIZATION = 51.0
ASPECT_RATIO = 1.6

# Outline fixed at RTL freeze, die from the origin
DIE_WIDTH = 238.086
DIE_HEIGHT = 148.770
DIE_AREA = (35420.0, 35420.1)
MESH_COLUMN = 6.0
KEEPOUT = 4.0
BANK_HEIGHT = 46.8

# Abutting macros short their supply bars to the neighbour's obstruction,
# so rows and columns keep a gap of a few tenths of a micron, no more.
MACRO_GAP = (0.2, 1.0)
M4_PITCH = 0.048
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk",
          4: "core_clk", 5: "core_clk", 6: "mesh_clk", 7: "apb_pclk"}

# The die is rounded to whole rows and sites, which moves the starting
# utilization by less than 0.3 points at this size.
STARTING_TOLERANCE = 0.5

# Scan swap adds about 2 points, taps a few tenths and repair before the
# clock tree a few more, so a placed design beyond 7 points over its start
# has grown for a reason that needs a look.
PLACED_GROWTH = 7.0

# Core chains split one domain by location, so their lengths differ by
# the size of a synchronizer pair at most, plus rounding.
CHAIN_SPREAD = 0.02

# Figures a compact plan must give
PLAN_KEYS = ("die_width", "die_height", "die_area_max", "utilization",
             "mesh_column", "center_column", "keepout")

LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_256x32.lef",
]

# Side, and for the mesh bus the layers, of every port group
PIN_SIDES = [
    (r"mesh_in_(data|ctrl)\[", "west"),
    (r"mesh_out_(data|ctrl)\[", "east"),
    (r"mesh_clk$", "west"),
    (r"s_pil_", "south"),
    (r"(m_bev_|m_idx_|apb_|scan_|test_mode$|core_clk$|core_rst_n$)", "north"),
]

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.outputs = set()
        self.inputs = set()


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master.block = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    master.outputs.add(pin)
                elif words[1] == "INPUT":
                    master.inputs.add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.net_layers = set()


def sections(text):
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|GROUPS|NETS)\s+\d+\s*;"
                             r"(.*?)^END\s+\1", text, re.S | re.M):
        yield match.group(1), [s.strip() for s in match.group(2).split(";") if s.strip()]


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units:
        design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die:
        corners = points(die.group(1))
        design.die = (corners[0][0] / scale, corners[0][1] / scale,
                      corners[1][0] / scale, corners[1][1] / scale)
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, _, step = (float(v) for v in row.groups())
        design.rows.append((x / scale, y / scale, (x + count * step) / scale))
    for name, statements in sections(text):
        for statement in statements:
            words = statement.split()
            if not words or words[0] != "-":
                continue
            if name == "COMPONENTS":
                placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                   statement)
                location = None
                if placed:
                    location = (float(placed.group(2)) / scale, float(placed.group(3)) / scale,
                                placed.group(4))
                design.components[words[1]] = (words[2], location)
            elif name == "PINS":
                layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                location = None
                if placed:
                    location = (float(placed.group(2)) / scale, float(placed.group(3)) / scale)
                design.pins[plain(words[1])] = (layer.group(1) if layer else None, location)
            elif name == "BLOCKAGES":
                if "PLACEMENT" in statement:
                    for rect in re.findall(r"RECT\s+(\([^)]*\)\s*\([^)]*\))", statement):
                        (x0, y0), (x1, y1) = points(rect)
                        design.blockages.append((x0 / scale, y0 / scale, x1 / scale, y1 / scale))
            elif name == "REGIONS":
                corners = points(statement)
                design.regions[words[1]] = (corners[0][0] / scale, corners[0][1] / scale,
                                            corners[1][0] / scale, corners[1][1] / scale)
            elif name == "GROUPS":
                region = re.search(r"\+\s+REGION\s+(\S+)", statement)
                members = statement.split("+")[0].split()[2:]
                design.groups[words[1]] = (region.group(1) if region else None, members)
            elif name == "NETS":
                head = statement.split(" + ")[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design.nets[words[1]] = connections
                design.net_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)", statement))
    return design


# ----------------------------------------------------------------------
# Compact plan
# ----------------------------------------------------------------------

def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+compact_plan\((\w+)\)\s+(\S+)\s*$", line)
            if match:
                plan[match.group(1)] = float(match.group(2))
    return plan


# ----------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------

def netlist_area(path, masters):
    cells = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) not in masters:
                continue
            master = masters[match.group(1)]
            if master.block:
                macros += master.width * master.height
            else:
                cells += master.width * master.height
    return cells, macros


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def box_of(design, masters, name):
    master_name, location = design.components[name]
    master = masters[master_name]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def read_scripts(flow_dir, scripts):
    texts = {}
    for script in scripts:
        path = os.path.join(flow_dir, script)
        with open(path) as handle:
            texts[script] = handle.read()
    return texts


def check_routing_layers(texts, scripts):
    for script in scripts:
        layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", texts[script])
        check(layers and all(pair == ("M2-M7", "M2-M7") for pair in layers),
              "flow: %s routes signals and clocks on M2-M7" % script)


def check_flow_settings(flow_dir, place_script):
    texts = read_scripts(flow_dir, ("floorplan.tcl", "macros.tcl", place_script, "grt.tcl"))

    def setting(script, name):
        match = re.search(r"^\s*set\s+%s\s+(\S+)" % name, texts[script], re.M)
        return float(match.group(1)) if match else None

    utilization = setting("floorplan.tcl", "target_utilization")
    check(utilization is not None and abs(100 * utilization - UTILIZATION) < 1e-6,
          "flow: target utilization %s, target %.0f%%" % (utilization, UTILIZATION))
    aspect = setting("floorplan.tcl", "aspect_ratio")
    check(aspect == ASPECT_RATIO, "flow: aspect ratio %s, target %.1f" % (aspect, ASPECT_RATIO))
    keepout = setting("macros.tcl", "keepout")
    check(keepout is not None and keepout >= KEEPOUT - 0.5,
          "flow: pin keep-out %s um, target about %.0f um" % (keepout, KEEPOUT))
    check_routing_layers(texts, ("floorplan.tcl", place_script, "grt.tcl"))


def check_compact_settings(flow_dir, place_script):
    try:
        texts = read_scripts(flow_dir, ("floorplan_compact.tcl", "macros_compact.tcl", place_script, "grt.tcl"))
    except OSError as error:
        check(False, "flow: cannot read %s" % error.filename)
        return
    sourced = [os.path.basename(word) for word in
               re.findall(r"^\s*source\s+(\S+)\s*$", texts["floorplan_compact.tcl"], re.M)]
    for script in ("compact_plan.tcl", "macros_compact.tcl"):
        check(script in sourced, "flow: floorplan_compact.tcl sources %s" % script)

    # Every assignment must take the plan's value, to avoid a later
    # constant overriding it.
    for name in ("mesh_column", "center_column", "keepout"):
        values = re.findall(r"^\s*set\s+%s\s+(\S+)" % name, texts["macros_compact.tcl"], re.M)
        check(values and all(value == "$compact_plan(%s)" % name for value in values),
              "flow: macros_compact.tcl sets %s from %s" % (name, ", ".join(values) or "nothing"))
    check_routing_layers(texts, ("floorplan_compact.tcl", place_script, "grt.tcl"))


def check_die(design, masters, netlist, plan):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    check(abs(aspect - ASPECT_RATIO) <= 0.01,
          "die %.3f x %.3f um, aspect %.3f" % (x1 - x0, y1 - y0, aspect))
    area = (x1 - x0) * (y1 - y0)
    if plan is None:
        utilization = UTILIZATION
        check((x0, y0) == (0.0, 0.0) and abs(x1 - DIE_WIDTH) < 5e-4 and abs(y1 - DIE_HEIGHT) < 5e-4
              and DIE_AREA[0] <= area <= DIE_AREA[1],
              "die (%.3f, %.3f) to (%.3f, %.3f) um, %.2f um2, frozen outline %.3f x %.3f um, %.1f to %.1f um2"
              % (x0, y0, x1, y1, area, DIE_WIDTH, DIE_HEIGHT, DIE_AREA[0], DIE_AREA[1]))
    else:
        utilization = plan["utilization"]
        check((x0, y0) == (0.0, 0.0) and abs(x1 - plan["die_width"]) < 5e-4
              and abs(y1 - plan["die_height"]) < 5e-4 and area <= plan["die_area_max"],
              "die (%.3f, %.3f) to (%.3f, %.3f) um, %.2f um2, plan %.3f x %.3f um, at most %.1f um2"
              % (x0, y0, x1, y1, area, plan["die_width"], plan["die_height"], plan["die_area_max"]))
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 0.0
    for name, (master_name, location) in design.components.items():
        master = masters[master_name]
        placed += master.width * master.height
    placed_utilization = 100 * placed / core_area
    if netlist:
        cells, macros = netlist_area(netlist, masters)
        starting = 100 * (cells + macros) / core_area
        check(abs(starting - utilization) <= STARTING_TOLERANCE,
              "starting utilization %.2f%% (synthesized cells and macros), target %g%%"
              % (starting, utilization))
        check(starting <= placed_utilization <= starting + PLACED_GROWTH,
              "placed utilization %.2f%%, at most %.0f points over the start"
              % (placed_utilization, PLACED_GROWTH))
    else:
        check(utilization <= placed_utilization <= utilization + PLACED_GROWTH,
              "placed utilization %.2f%%, no netlist given for the start" % placed_utilization)
    return core


def find_macros(design, masters):
    macros = {}
    for name, (master_name, location) in design.components.items():
        if masters[master_name].block:
            macros[plain(name)] = name
    return macros


def check_macros(design, masters, core, plan):
    macros = find_macros(design, masters)
    check(len(macros) == 10, "%d macros" % len(macros))
    boxes = {}
    for pattern, orientation in [
            (r"u_bank([0-3])[./]u_buf0[./]u_macro$", "FN"),
            (r"u_bank([0-3])[./]u_buf1[./]u_macro$", "N"),
            (r"u_index[./]u_list([01])[./]u_macro$", "N")]:
        for plain_name, name in macros.items():
            match = re.search(pattern, plain_name)
            if not match:
                continue
            location = design.components[name][1]
            check(location is not None and location[2] == orientation,
                  "macro %s orientation %s, target %s"
                  % (plain_name, location[2] if location else "unplaced", orientation))
            if location is None:
                continue
            box = box_of(design, masters, name)
            boxes[plain_name] = box
            on_grid = abs(box[1] / M4_PITCH - round(box[1] / M4_PITCH)) < 1e-6
            check(on_grid, "macro %s at y %.3f on the M4 track grid" % (plain_name, box[1]))
    if len(boxes) != 10:
        check(False, "every bank and list macro found by name")
        return boxes

    def bank(index, buffer):
        return boxes["u_bank%d.u_buf%d.u_macro" % (index, buffer)]

    south = bank(2, 0)[1]
    north = bank(0, 0)[1]
    for index, row in ((0, north), (1, north), (2, south), (3, south)):
        for buffer in (0, 1):
            check(abs(bank(index, buffer)[1] - row) < 1e-6,
                  "bank %d buf%d in the %s row" % (index, buffer, "north" if index < 2 else "south"))
    gap = north - south - BANK_HEIGHT
    check(MACRO_GAP[0] <= gap <= MACRO_GAP[1], "rows %.3f um apart, gap %.3f um" % (north - south, gap))
    names = sorted(boxes)
    close = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
             if overlaps(grown(boxes[a], MACRO_GAP[0] / 2), grown(boxes[b], MACRO_GAP[0] / 2))]
    check(not close, "macros at least %.1f um apart%s"
          % (MACRO_GAP[0], "" if not close else ", not %s and %s" % close[0]))
    for top, bottom, channel in ((0, 2, "A"), (1, 3, "B")):
        for buffer in (0, 1):
            check(abs(bank(top, buffer)[0] - bank(bottom, buffer)[0]) < 1e-6,
                  "channel %s buf%d column shared by banks %d and %d" % (channel, buffer, top, bottom))
        width = bank(top, 1)[0] - bank(top, 0)[2]
        check(30.0 <= width <= 45.0, "channel %s %.3f um wide between facing pin edges" % (channel, width))
    lists = boxes["u_index.u_list0.u_macro"], boxes["u_index.u_list1.u_macro"]
    for name, box in zip(("list0", "list1"), lists):
        check(bank(0, 1)[2] <= box[0] and box[2] <= bank(1, 0)[0],
              "%s in the center column" % name)
    check(lists[0][1] > lists[1][1], "list0 north of list1")
    mesh_column = MESH_COLUMN
    if plan is not None:
        mesh_column = plan["mesh_column"]
        center = bank(1, 0)[0] - bank(0, 1)[2]
        check(abs(center - plan["center_column"]) <= 0.1,
              "center column %.3f um between the bank columns, plan %.3f um" % (center, plan["center_column"]))
    west = bank(0, 0)[0] - core[0]
    east = core[2] - bank(1, 1)[2]
    check(abs(west - mesh_column) <= 0.1 and abs(east - mesh_column) <= 0.1,
          "mesh columns %.3f um west and %.3f um east" % (west, east))
    south_band = south - core[1]
    north_band = core[3] - north - BANK_HEIGHT
    check(abs(south_band - north_band) <= 2.0,
          "rows centred, bands %.3f um south and %.3f um north" % (south_band, north_band))
    return boxes


def check_keepouts(design, masters, boxes, plan):
    cells = []
    for name, (master_name, location) in design.components.items():
        if location and not masters[master_name].block:
            cells.append((plain(name), box_of(design, masters, name)))
    keepout = KEEPOUT if plan is None else plan["keepout"]
    for macro, box in sorted(boxes.items()):
        orientation = design.components[find_macros(design, masters)[macro]][1][2]
        reach = ""
        wide = True
        if orientation == "FN":
            strip = (box[2], box[1], box[2] + keepout - 0.1, box[3])
        elif plan is not None and "u_list" in macro:
            # In the compact center column the list keep-out runs on to the
            # bank macros' edge, so that no sliver of row is left between.
            edges = [other[2] for name, other in boxes.items() if "u_bank" in name
                     and other[2] <= box[0] + 1e-6 and other[1] < box[3] and box[1] < other[3]]
            left = max(edges) if edges else box[0] - keepout + 0.1
            strip = (left, box[1], box[0], box[3])
            reach = " to the bank edge, %.3f um" % (box[0] - left)
            wide = bool(edges) and box[0] - left >= keepout - 0.1
        else:
            strip = (box[0] - keepout + 0.1, box[1], box[0], box[3])
        inside = [name for name, cell in cells if overlaps(cell, strip)]
        blocked = any(b[0] <= strip[0] + 1e-6 and b[2] >= strip[2] - 1e-6
                      and b[1] <= strip[1] + 1e-6 and b[3] >= strip[3] - 1e-6
                      for b in design.blockages)
        check(wide and blocked and not inside,
              "keep-out at the pin edge of %s%s: %s, %d cells inside"
              % (macro, reach, "blocked" if blocked else "no blockage", len(inside)))


def edge_of(design, location):
    x0, y0, x1, y1 = design.die
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(design, boxes):
    rows_bottom = min(box[1] for box in boxes.values()) if boxes else None
    rows_top = max(box[3] for box in boxes.values()) if boxes else None
    wrong = {}
    counted = 0
    for name, (layer, location) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if location is None or layer is None:
            wrong.setdefault("unplaced", []).append(name)
            continue
        if layer not in SIGNAL_LAYERS:
            wrong.setdefault("above M7", []).append(name)
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                counted += 1
                if edge_of(design, location) != side:
                    wrong.setdefault("not on the " + side + " edge", []).append(name)
                if name.startswith("mesh_") and name != "mesh_clk":
                    if layer not in ("M4", "M6"):
                        wrong.setdefault("mesh pin not on M4 or M6", []).append(name)
                    if rows_bottom is not None and not rows_bottom <= location[1] <= rows_top:
                        wrong.setdefault("mesh pin outside the macro rows", []).append(name)
                break
        else:
            wrong.setdefault("in no port group", []).append(name)
    check(counted == len(design.pins) - len([p for p in design.pins if p in ("VDD", "VSS")]),
          "%d ports in their groups" % counted)
    for reason, names in sorted(wrong.items()):
        check(False, "%d ports %s, first %s" % (len(names), reason, names[0]))
    if not wrong:
        check(True, "every port on its edge and layer")


def check_layers(design):
    high = sorted(layer for layer in design.net_layers if layer not in SIGNAL_LAYERS)
    check(not high, "signal routes on %s" % (", ".join(sorted(design.net_layers)) or "no layer yet"))


def check_fences(design, masters, mesh_column):
    for region, pattern in (("mesh_west", r"u_mesh[./]west_stage_q"),
                            ("mesh_east", r"u_mesh[./]east_stage_q")):
        box = design.regions.get(region)
        flops = [name for name in design.components if re.search(pattern, plain(name))]
        outside = [name for name in flops
                   if box is None or not (box[0] - 1e-6 <= design.components[name][1][0] <= box[2]
                                          and box[1] - 1e-6 <= design.components[name][1][1] <= box[3])]
        grouped = any(group[0] == region for group in design.groups.values())
        check(box is not None and grouped and len(flops) == 544 and not outside,
              "fence %s: %d registers, %d outside" % (region, len(flops), len(outside)))
        if box is not None:
            check(abs(box[2] - box[0] - mesh_column) <= 0.1,
                  "fence %s %.3f um wide" % (region, box[2] - box[0]))


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[plain(pin)] = net
                else:
                    self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.masters[self.design.components[inst][0]]

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", plain(pin))
            if pin in self.master(inst).outputs:
                return (inst, pin)
        return None

    def single_input(self, inst):
        inputs = [pin for pin in self.master(inst).inputs if pin not in ("VDD", "VSS")]
        return inputs[0] if len(inputs) == 1 else None

    def through_buffers(self, net, depth=8):
        """Nets reached from this one through buffers and inverters."""
        reached = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in self.design.nets.get(current, []):
                    if inst == "PIN" or self.master(inst).block:
                        continue
                    if self.single_input(inst) == pin and len(self.master(inst).outputs) == 1:
                        output = next(iter(self.master(inst).outputs))
                        following_net = self.net_of.get((inst, output))
                        if following_net and following_net not in reached:
                            reached.append(following_net)
                            following.append(following_net)
            frontier = following
        return reached

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = driver[0]
            if self.master(cell).name.startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
                continue
            pin = self.single_input(cell)
            net = self.net_of.get((cell, pin)) if pin else None
        return None


def check_chains(design, masters):
    links = Connectivity(design, masters)
    flops = [name for name, (master, _) in design.components.items() if master.startswith("SDFH")]
    check(len(flops) > 0, "%d scan flops" % len(flops))
    plain_flops = [name for name, (master, _) in design.components.items()
                   if masters[master].outputs and not masters[master].block
                   and re.match(r"(DFF|DFFHQN|DFFL|DHL|DLL)", master)]
    check(not plain_flops, "%d registers without scan" % len(plain_flops))

    si_on = {}
    for flop in flops:
        net = links.net_of.get((flop, "SI"))
        if net is not None:
            si_on.setdefault(net, []).append(flop)

    seen = set()
    order = {}
    lengths = {}
    for chain, clock in sorted(CHAINS.items()):
        net = links.port_net.get("scan_in[%d]" % chain)
        members = []
        ended = False
        while net is not None and len(members) <= len(flops):
            reached = links.through_buffers(net)
            following = [flop for current in reached for flop in si_on.get(current, [])]
            port = "scan_out[%d]" % chain
            if any(inst == "PIN" and plain(pin) == port
                   for current in reached for inst, pin in design.nets[current]):
                ended = True
            if len(following) != 1 or following[0] in seen:
                break
            flop = following[0]
            seen.add(flop)
            members.append(flop)
            net = links.net_of.get((flop, "QN"))
        roots = {links.clock_root(flop) for flop in members}
        check(ended and members and roots == {clock},
              "chain %d: %d flops from scan_in to scan_out on %s"
              % (chain, len(members), ", ".join(sorted(str(r) for r in roots)) or "no clock"))
        lengths[chain] = len(members)
        for position, flop in enumerate(members):
            order[flop] = (chain, position)
    check(len(seen) == len(flops), "%d of %d scan flops on a chain" % (len(seen), len(flops)))
    core = [lengths[chain] for chain, clock in CHAINS.items() if clock == "core_clk"]
    if core and min(core) > 0:
        check((max(core) - min(core)) <= CHAIN_SPREAD * max(core) + 2,
              "core chains %d to %d flops long" % (min(core), max(core)))

    # Synchronizer stages in chain order
    groups = {}
    for flop in flops:
        match = re.match(r"^(.*u_[^./]*sync[^./]*)[./]", plain(flop))
        if match:
            groups.setdefault(match.group(1), []).append(flop)
    broken = []
    for prefix, members in sorted(groups.items()):
        pairs = 0
        for first in members:
            reached = links.through_buffers(links.net_of.get((first, "QN")), depth=2)
            for second in members:
                if second != first and links.net_of.get((second, "D")) in reached:
                    pairs += 1
                    chain, position = order.get(first, (None, None))
                    if order.get(second) != (chain, None if position is None else position + 1):
                        broken.append(plain(first))
        if 2 * pairs != len(members):
            broken.append(prefix)
    check(groups and not broken,
          "%d synchronizers, each first stage followed by its own second%s"
          % (len(groups), "" if not broken else ", broken at " + broken[0]))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--place-script", default="place.tcl", help="placement script in the flow folder")
    parser.add_argument("--plan", help="compact plan, whose figures replace the frozen outline's")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    masters = {}
    try:
        for lef in LEFS:
            read_lef(os.path.join(arguments.lef_dir, lef), masters)
        design = read_def(arguments.def_file)
        plan = read_plan(arguments.plan) if arguments.plan else None
    except (OSError, ValueError, IndexError) as error:
        print("FAIL  cannot read the inputs: %s" % error)
        return 1
    unknown = sorted({master for master, _ in design.components.values() if master not in masters})
    missing = [part for part, absent in (("die area", design.die is None), ("rows", not design.rows),
                                         ("cells of the kit", bool(unknown))) if absent]
    if missing:
        print("FAIL  DEF has no %s%s" % (", ".join(missing), ": " + ", ".join(unknown[:3]) if unknown else ""))
        return 1

    if plan is None:
        check_flow_settings(arguments.flow, arguments.place_script)
    else:
        absent = [key for key in PLAN_KEYS if key not in plan]
        if absent:
            print("FAIL  plan %s has no %s" % (arguments.plan, ", ".join(absent)))
            return 1
        print("ok    plan %s: die %.3f x %.3f um, at most %.1f um2, utilization %g%%, "
              "mesh column %g um, center column %g um, keep-out %g um"
              % (arguments.plan, plan["die_width"], plan["die_height"], plan["die_area_max"],
                 plan["utilization"], plan["mesh_column"], plan["center_column"], plan["keepout"]))
        check_compact_settings(arguments.flow, arguments.place_script)
    core = check_die(design, masters, arguments.netlist, plan)
    boxes = check_macros(design, masters, core, plan)
    check_keepouts(design, masters, boxes, plan)
    check_pins(design, boxes)
    check_layers(design)
    check_fences(design, masters, MESH_COLUMN if plan is None else plan["mesh_column"])
    check_chains(design, masters)

    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
