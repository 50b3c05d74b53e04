#!/usr/bin/env python3
# ======================================================================
# check_grid.py    Supply grid of a DEF against the grid plan
# ======================================================================

import argparse
import bisect
import os
import re
import sys

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "M9"
STACK_BOTTOM = "M2"

# Faults of one kind beyond this many are counted, not listed
LISTED = 12

PLAN_KEYS = {
    "m9_width": "length",
    "m9_pitch": "length",
    "m9_first": "length",
    "m9_count": "count",
    "m9_first_net": "net",
    "stack_cuts": "count",
    "rail_reach": "length",
}
PLAN_OPTIONAL = {
    "m8_width": "length",
    "m8_pitch": "length",
}

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


class ParseError(Exception):
    pass


faults = []


def fault(kind, message):
    faults.append((kind, message))


def figure(name, value):
    print("FIGURE %s %s" % (name, value))


def um(value, units):
    return "%.3f" % (value / units)


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def read_plan(path):
    pattern = re.compile(r"^set\s+grid_plan\(([A-Za-z0-9_]+)\)\s+([A-Za-z0-9_.+-]+)$")
    kinds = dict(PLAN_KEYS)
    kinds.update(PLAN_OPTIONAL)
    plan = {}
    errors = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read the plan %s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = pattern.match(text)
        if not match:
            errors.append("plan line %d is not 'set grid_plan(KEY) VALUE': %s" % (number, text))
            continue
        key, value = match.groups()
        if key not in kinds:
            errors.append("plan line %d sets an unknown key %s" % (number, key))
            continue
        if key in plan:
            errors.append("plan line %d sets %s a second time" % (number, key))
            continue
        kind = kinds[key]
        try:
            if kind == "length":
                plan[key] = float(value)
                if plan[key] < 0 or (key != "m9_first" and plan[key] == 0):
                    raise ValueError
            elif kind == "count":
                plan[key] = int(value)
                if plan[key] < 1:
                    raise ValueError
            else:
                if value not in SUPPLY_NETS:
                    raise ValueError
                plan[key] = value
        except ValueError:
            errors.append("plan line %d: %s %s is not a valid %s" % (number, key, value, kind))
    for key in PLAN_KEYS:
        if key not in plan:
            errors.append("plan lacks grid_plan(%s)" % key)
    if errors:
        raise InputError("; ".join(errors))
    return plan


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

class Via:
    def __init__(self, name):
        self.name = name
        self.shapes = {}
        self.cuts = 0
        self.bottom = self.cut = self.top = None

    def add(self, layer, box, cut_layer):
        x0, y0, x1, y1 = box
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        old = self.shapes.get(layer)
        if old:
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        self.shapes[layer] = box
        if cut_layer:
            self.cuts += 1

    def reach(self):
        return max(max(abs(v) for v in box) for box in self.shapes.values())


def read_tech(path):
    layers = []
    kinds_so_far = {}
    vias = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read the technology LEF %s: %s" % (path, error.strerror))
    block_end = None
    layer = via = None
    via_layer = None
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if layer is not None:
            if words == ["END", layer[0]]:
                layers.append(tuple(layer))
                kinds_so_far[layer[0]] = layer[1]
                layer = None
            elif words[0] == "TYPE" and len(words) >= 2:
                layer[1] = words[1]
            continue
        if via is not None:
            if words == ["END", via.name]:
                vias[via.name] = via
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer:
                values = [float(word) for word in words[1:5]]
                via.add(via_layer, values, kinds_so_far.get(via_layer) == "CUT")
            elif words[0] not in ("RESISTANCE", "FOREIGN"):
                raise InputError("technology LEF via %s: cannot read '%s'" % (via.name, line.strip()))
            continue
        if block_end is not None:
            if words == ["END", block_end]:
                block_end = None
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = [words[1], None]
        elif words[0] == "VIA" and len(words) in (2, 3):
            via = Via(words[1])
            via_layer = None
        elif words[-1].endswith(";") or words[0] == "END":
            continue
        else:
            block_end = words[1] if len(words) >= 2 else words[0]
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = {name: index for index, (name, kind) in enumerate(layers) if kind in ("ROUTING", "CUT")}
    kinds = dict(layers)
    if not routing:
        raise InputError("technology LEF %s defines no routing layers" % path)
    return order, kinds, vias


def classify_via(via, order, kinds):
    metals = [name for name in via.shapes if kinds.get(name) == "ROUTING"]
    cuts = [name for name in via.shapes if kinds.get(name) == "CUT"]
    if len(metals) != 2 or len(cuts) != 1:
        raise ParseError("via %s does not join two metal layers through one cut layer" % via.name)
    metals.sort(key=lambda name: order[name])
    via.bottom, via.top = metals
    via.cut = cuts[0]


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.nets = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.strap_shapes = []
        self.rails = []
        self.vias = []


def point(tokens, i, previous):
    if tokens[i] != "(":
        raise ParseError("expected '(' at '%s'" % tokens[i])
    values = []
    j = i + 1
    while j < len(tokens) and tokens[j] != ")":
        values.append(tokens[j])
        j += 1
    if j == len(tokens) or len(values) not in (2, 3):
        raise ParseError("a point needs two coordinates and an optional extension")
    coordinates = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError("'*' with no earlier point")
            coordinates.append(previous[index])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else 0
    return coordinates[0], coordinates[1], extension, j + 1


def read_via_definition(tokens, design, order, kinds):
    name = tokens[1]
    via = Via(name)
    rule = {}
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            raise ParseError("unexpected '%s'" % tokens[i])
        key = tokens[i + 1]
        i += 2
        if key == "VIARULE":
            i += 1
        elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            rule[key] = (int(tokens[i]), int(tokens[i + 1]))
            i += 2
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = tuple(int(word) for word in tokens[i:i + 4])
            i += 4
        elif key == "LAYERS":
            rule[key] = tuple(tokens[i:i + 3])
            i += 3
        elif key == "ROWCOL":
            rule[key] = (int(tokens[i]), int(tokens[i + 1]))
            i += 2
        elif key in ("RECT", "POLYGON"):
            layer = tokens[i]
            i += 1
            if tokens[i] == "+" and tokens[i + 1] == "MASK":
                i += 3
            points = []
            while i < len(tokens) and tokens[i] == "(":
                x, y, _, i = point(tokens, i, points[-1] if points else None)
                points.append((x, y))
            if len(points) < 2 or (key == "RECT" and len(points) != 2):
                raise ParseError("%s on %s has %d points" % (key, layer, len(points)))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            via.add(layer, (min(xs), min(ys), max(xs), max(ys)), kinds.get(layer) == "CUT")
        else:
            raise ParseError("via attribute %s is not read by this check" % key)
    if "LAYERS" in rule:
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"):
            if key not in rule:
                raise ParseError("generated via lacks %s" % key)
        bottom, cut, top = rule["LAYERS"]
        rows, columns = rule.get("ROWCOL", (1, 1))
        width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
        height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
        ox, oy = rule.get("ORIGIN", (0, 0))
        offset = rule.get("OFFSET", (0, 0, 0, 0))
        enclosure = rule["ENCLOSURE"]
        array = (ox - width / 2, oy - height / 2, ox + width / 2, oy + height / 2)
        via.add(cut, array, False)
        for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                      (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            via.add(layer, (array[0] - ex + dx, array[1] - ey + dy,
                            array[2] + ex + dx, array[3] + ey + dy), False)
        via.cuts = rows * columns
    for layer in via.shapes:
        if layer not in order:
            raise ParseError("via %s uses layer %s, which the technology LEF lacks" % (name, layer))
    classify_via(via, order, kinds)
    design.vias[name] = via


def oriented(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orient == "N":
        moved = corners
    elif orient == "S":
        moved = [(-x, -y) for x, y in corners]
    elif orient == "W":
        moved = [(-y, x) for x, y in corners]
    elif orient == "E":
        moved = [(y, -x) for x, y in corners]
    elif orient == "FN":
        moved = [(-x, y) for x, y in corners]
    elif orient == "FS":
        moved = [(x, -y) for x, y in corners]
    elif orient == "FW":
        moved = [(-y, -x) for x, y in corners]
    else:
        moved = [(y, x) for x, y in corners]
    xs = [p[0] for p in moved]
    ys = [p[1] for p in moved]
    return (min(xs), min(ys), max(xs), max(ys))


class Placement:
    __slots__ = ("x", "y", "via", "orient", "line")

    def __init__(self, x, y, via, orient, line):
        self.x, self.y, self.via, self.orient, self.line = x, y, via, orient, line

    def box(self, layer):
        shape = self.via.shapes[layer]
        if self.orient != "N":
            shape = oriented(shape, self.orient)
        return (self.x + shape[0], self.y + shape[1], self.x + shape[2], self.y + shape[3])


def keep_wire(net, layer, shape, box, line):
    if layer == STRAP_LAYER:
        net.strap_shapes.append((box, line))
    if shape == "FOLLOWPIN":
        net.rails.append((layer, box, line))


# Special wires end flush at their points unless an extension is written.
def segment_box(x0, y0, e0, x1, y1, e1, width):
    half = width / 2
    if y0 == y1:
        if x0 > x1:
            x0, x1, e0, e1 = x1, x0, e1, e0
        return (x0 - e0, y0 - half, x1 + e1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, e0, e1 = y1, y0, e1, e0
        return (x0 - half, y0 - e0, x0 + half, y1 + e1)
    raise ParseError("a diagonal segment is not a grid shape")


def read_path(tokens, i, net, design, line_of):
    layer = tokens[i]
    width = int(tokens[i + 1])
    i += 2
    shape = None
    while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
        if tokens[i + 1] == "SHAPE":
            shape = tokens[i + 2]
        i += 3
    current = layer
    previous = None
    while True:
        word = tokens[i]
        if word == "(":
            x, y, extension, after = point(tokens, i, previous)
            if previous is not None:
                box = segment_box(previous[0], previous[1], previous[2], x, y, extension, width)
                keep_wire(net, current, shape, box, line_of(i))
            previous = (x, y, extension)
            i = after
        elif word == "MASK":
            i += 2
        elif word in ("NEW", "+", ";"):
            break
        elif word in design.vias:
            if previous is None:
                raise ParseError("via %s before any point" % word)
            via = design.vias[word]
            i += 1
            columns = rows = 1
            step_x = step_y = 0
            if tokens[i] == "DO":
                if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                    raise ParseError("via array of %s is not 'DO n BY m STEP dx dy'" % word)
                columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                i += 7
            for column in range(columns):
                for row in range(rows):
                    net.vias.append(Placement(previous[0] + column * step_x,
                                              previous[1] + row * step_y, via, "N", line_of(i - 1)))
            if current == via.bottom:
                current = via.top
            elif current == via.top:
                current = via.bottom
            else:
                raise ParseError("via %s does not touch %s" % (word, current))
        else:
            raise ParseError("'%s' is neither a point nor a known via" % word)
    if previous is None:
        raise ParseError("wire on %s has no points" % layer)
    return i


def read_wiring(tokens, i, net, design, line_of):
    # A path that cannot be read is a fault of its own, and reading goes
    # on at the next path, so one bad line does not hide the rest.
    while True:
        start = i
        try:
            i = read_path(tokens, i, net, design, line_of)
        except (ParseError, ValueError, IndexError) as error:
            fault("unparsed", "%s: DEF line %d not read (%s)" % (net.name, line_of(start), error))
            i = start + 1
            while i < len(tokens) and tokens[i] not in ("NEW", ";") and not (
                    tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] not in ("SHAPE", "STYLE", "MASK")):
                i += 1
        if i >= len(tokens) or tokens[i] != "NEW":
            return i
        i += 1


# Every statement of a supply net is read. One that cannot be read is a
# fault, since a shape left out could hide a missing strap or stack.
def read_special_net(tokens, lines, first_line, design, supply):
    starts = [start for start, _ in lines]

    def line_of(index):
        return first_line + bisect.bisect_right(starts, index) - 1

    name = tokens[1]
    if name not in supply:
        return
    net = design.nets.setdefault(name, Net(name))
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        while i < len(tokens) and tokens[i] != ")":
            i += 1
        i += 1
    while i < len(tokens):
        start = i
        try:
            if tokens[i] == ";":
                return
            if tokens[i] != "+":
                raise ParseError("expected '+' at '%s'" % tokens[i])
            key = tokens[i + 1]
            i += 2
            if key in ("ROUTED", "FIXED", "COVER"):
                i = read_wiring(tokens, i, net, design, line_of)
            elif key == "SHIELD":
                i = read_wiring(tokens, i + 1, net, design, line_of)
            elif key in ("RECT", "POLYGON"):
                layer = tokens[i]
                i += 1
                if tokens[i] == "+" and tokens[i + 1] == "MASK":
                    i += 3
                points = []
                while tokens[i] == "(":
                    x, y, _, i = point(tokens, i, points[-1] if points else None)
                    points.append((x, y))
                if key == "RECT" and len(points) != 2:
                    raise ParseError("RECT has %d points" % len(points))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
                rectangle = key == "RECT" or (
                    len(points) == 4 and all(points[k][0] == points[k - 1][0] or points[k][1] == points[k - 1][1]
                                             for k in range(4)))
                if layer == STRAP_LAYER and not rectangle:
                    raise ParseError("POLYGON on %s is not a rectangle" % layer)
                keep_wire(net, layer, None, box, line_of(start))
            elif key == "VIA":
                via = design.vias.get(tokens[i])
                if via is None:
                    raise ParseError("unknown via %s" % tokens[i])
                i += 1
                orient = "N"
                if tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                previous = None
                while tokens[i] == "(":
                    x, y, _, i = point(tokens, i, previous)
                    previous = (x, y)
                    net.vias.append(Placement(x, y, via, orient, line_of(start)))
                if previous is None:
                    raise ParseError("VIA %s has no points" % via.name)
            elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                         "FIXEDBUMP", "PROPERTY"):
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                raise ParseError("'+ %s' is not read by this check" % key)
        except (ParseError, ValueError, IndexError) as error:
            line = line_of(min(start, len(tokens) - 1))
            fault("unparsed", "%s: DEF line %d not read (%s)" % (name, line, error))
            i = start + 1
            while i < len(tokens) and tokens[i] not in ("+", ";"):
                i += 1


def read_def(path, order, kinds, tech_vias):
    design = Design()
    supply = set(SUPPLY_NETS)
    section = None
    statement = []
    statement_lines = []
    first_line = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read the DEF %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if head == "UNITS":
                    design.units = int(words[3])
                    for via in tech_vias.values():
                        design.vias[via.name] = in_units(via, design.units, order, kinds)
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append((words, number))
                elif head in ("VIAS", "SPECIALNETS"):
                    if design.units is None:
                        raise InputError("DEF has no UNITS before %s" % head)
                    section = head
                elif head == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    break
                elif len(words) >= 3 and words[-1] == ";" and re.fullmatch(r"\d+", words[1]) and head.isupper():
                    section = head
                continue
            if line.startswith("END "):
                if line.split()[1] == section:
                    section = None
                continue
            if section not in ("VIAS", "SPECIALNETS"):
                continue
            words = line.split()
            if not words:
                continue
            if not statement:
                first_line = number
            statement_lines.append((len(statement), number))
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                fault("unparsed", "DEF line %d in %s not read" % (first_line, section))
            elif section == "VIAS":
                try:
                    read_via_definition(statement[:-1], design, order, kinds)
                except (ParseError, ValueError, IndexError) as error:
                    fault("unparsed", "DEF line %d: via %s not read (%s)" % (first_line, statement[1], error))
            else:
                read_special_net(statement, statement_lines, first_line, design, supply)
            statement = []
            statement_lines = []
    if design.units is None:
        raise InputError("DEF has no UNITS")
    if design.die is None:
        raise InputError("DEF has no DIEAREA")
    if section is not None:
        raise InputError("DEF ends inside its %s section" % section)
    return design


def in_units(via, units, order, kinds):
    copy = Via(via.name)
    for layer, box in via.shapes.items():
        copy.shapes[layer] = tuple(round(value * units) for value in box)
    copy.cuts = via.cuts
    classify_via(copy, order, kinds)
    return copy


# ----------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------

def core_from_rows(design):
    # The rows are cut back under keep-outs, so the core is the bounding
    # box of all row extents. A row's height is the pitch of the row
    # origins, because the site height is in the cell library, not here.
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+) ;$")
    rows = []
    for words, number in design.rows:
        match = pattern.match(" ".join(words))
        if not match or match.group(5) != "1":
            raise InputError("DEF line %d: not a horizontal row of the form 'DO n BY 1 STEP dx 0'" % number)
        x, y, _, across, _, step_x, _ = match.groups()
        rows.append((int(x), int(y), int(x) + int(across) * int(step_x)))
    if not rows:
        raise InputError("DEF has no rows, so the core is unknown")
    origins = sorted({y for _, y, _ in rows})
    gaps = sorted({b - a for a, b in zip(origins, origins[1:])})
    if not gaps:
        raise InputError("DEF rows stand at one height, so the row height is unknown")
    height = gaps[0]
    if any(gap % height for gap in gaps):
        raise InputError("DEF row origins are not on a common pitch of %d" % height)
    west = min(row[0] for row in rows)
    east = max(row[2] for row in rows)
    south = origins[0]
    north = origins[-1] + height
    return (west, south, east, north), height, len(rows)


# ----------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------

def merge_straps(shapes):
    columns = {}
    for box, line in shapes:
        columns.setdefault((box[0], box[2]), []).append((box[1], box[3], line))
    merged = []
    for (x0, x1), spans in columns.items():
        spans.sort()
        start, end, line = spans[0]
        for y0, y1, other in spans[1:]:
            if y0 <= end:
                end = max(end, y1)
            else:
                merged.append(((x0, start, x1, end), line))
                start, end, line = y0, y1, other
        merged.append(((x0, start, x1, end), line))
    merged.sort()
    return merged


def check_straps(design, plan, core):
    units = design.units
    width = round(plan["m9_width"] * units)
    pitch = round(plan["m9_pitch"] * units)
    first = round(plan["m9_first"] * units)
    count = plan["m9_count"]
    second_net = "VSS" if plan["m9_first_net"] == "VDD" else "VDD"

    # Centres doubled, to keep half a pitch in whole database units
    planned = {
        plan["m9_first_net"]: [2 * first + 2 * k * pitch for k in range(count)],
        second_net: [2 * first + pitch + 2 * k * pitch for k in range(count)],
    }
    # Each merged M9 shape against the planned places
    full = {}
    straps = {}
    for name in SUPPLY_NETS:
        net = design.nets.get(name)
        shapes = merge_straps(net.strap_shapes if net else [])
        straps[name] = shapes
        matched = {}
        full[name] = 0
        other = 0
        for box, line in shapes:
            centre = box[0] + box[2]
            strap_width = box[2] - box[0]
            spans = box[1] <= core[1] and box[3] >= core[3]
            right_width = abs(strap_width - width) <= 1
            if spans and right_width:
                full[name] += 1
            index = bisect.bisect_left(planned[name], centre - 2)
            place = None
            if index < count and abs(planned[name][index] - centre) <= 2:
                place = index
            where = "%s M9 shape at x %s um (DEF line %d)" % (name, um(centre / 2, units), line)
            if place is None:
                other += 1
                fault("off", "%s, %s um wide, is off the plan" % (where, um(strap_width, units)))
            if not right_width:
                fault("width", "%s is %s um wide, plan %s um" % (where, um(strap_width, units), um(width, units)))
            if not spans:
                fault("short", "%s spans y %s to %s um, short of the core's %s to %s um"
                      % (where, um(box[1], units), um(box[3], units), um(core[1], units), um(core[3], units)))
            if place is not None and right_width and spans:
                if place in matched:
                    fault("twice", "%s is drawn twice" % where)
                matched[place] = box
            elif place is not None:
                other += 1
        for index, centre in enumerate(planned[name]):
            if index not in matched:
                fault("missing", "%s M9 strap planned at x %s um is missing" % (name, um(centre / 2, units)))
        figure("m9_full_straps_%s" % name, full[name])
        figure("m9_planned_straps_%s" % name, len(matched))
        figure("m9_other_shapes_%s" % name, other)
    if full["VDD"] != full["VSS"]:
        fault("count", "full-height M9 straps of the plan's width: %d VDD against %d VSS"
              % (full["VDD"], full["VSS"]))
    for name in SUPPLY_NETS:
        if full[name] != count:
            fault("count", "%s full-height M9 straps of the plan's width: %d, plan %d"
                  % (name, full[name], count))
    return straps


def check_via_metal(design, straps):
    # Vias are not strap shapes, but their M9 metal must lie on a strap
    # of their own net, or it would be an M9 shape the plan lacks.
    stray = {}
    for name in SUPPLY_NETS:
        net = design.nets.get(name)
        if not net:
            continue
        boxes = [box for box, _ in straps[name]]
        for placement in net.vias:
            if STRAP_LAYER not in placement.via.shapes:
                continue
            x0, y0, x1, y1 = placement.box(STRAP_LAYER)
            if not any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                stray.setdefault(name, []).append(placement)
    for name, placements in stray.items():
        for placement in placements:
            fault("via metal", "%s via %s at (%s, %s) um (DEF line %d) has M9 metal off the straps"
                  % (name, placement.via.name, um(placement.x, design.units), um(placement.y, design.units),
                     placement.line))


# ----------------------------------------------------------------------
# Rail stacks
# ----------------------------------------------------------------------

def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Index:
    def __init__(self, placements):
        self.size = 2000
        self.reach = 0
        self.bins = {}
        for placement in placements:
            self.reach = max(self.reach, placement.via.reach())
            key = (placement.x // self.size, placement.y // self.size)
            self.bins.setdefault(key, []).append(placement)

    def touching(self, box, x, y):
        found = []
        size = self.size
        for bx in range(int((box[0] - self.reach) // size), int((box[2] + self.reach) // size) + 1):
            for by in range(int((box[1] - self.reach) // size), int((box[3] + self.reach) // size) + 1):
                for placement in self.bins.get((bx, by), ()):
                    if overlaps(box, placement.box(placement.via.bottom)):
                        found.append(placement)
        found.sort(key=lambda p: abs(p.x - x) + abs(p.y - y))
        return found


def find_stacks(design, order, kinds):
    routing = sorted((name for name in order if kinds.get(name) == "ROUTING"), key=order.get)
    bottom = order[STACK_BOTTOM]
    top = order[STRAP_LAYER]
    cut_layers = [name for name in sorted(order, key=order.get)
                  if kinds.get(name) == "CUT" and bottom < order[name] < top]
    stacks = {}
    for name in SUPPLY_NETS:
        net = design.nets.get(name)
        stacks[name] = []
        if not net:
            continue
        by_cut = {layer: [] for layer in cut_layers}
        for placement in net.vias:
            if placement.via.cut in by_cut:
                by_cut[placement.via.cut].append(placement)
        indexes = [Index(by_cut[layer]) for layer in cut_layers]
        straps = [box for box, _ in merge_straps(net.strap_shapes)]
        used = set()

        # A stack is a V2 via and one via on each cut layer above it up to
        # V8, each touching the metal of the one below, and its top metal
        # on an M9 shape of the net. The generator puts all seven at one
        # point, but a landing shifted along the metal still joins.
        def climb(placement, level):
            if level == len(cut_layers) - 1:
                top_box = placement.box(STRAP_LAYER)
                if any(overlaps(top_box, box) for box in straps):
                    return [placement], level
                return None, level
            deepest = level
            upper = placement.box(placement.via.top)
            for candidate in indexes[level + 1].touching(upper, placement.x, placement.y):
                chain, reached = climb(candidate, level + 1)
                if chain:
                    return [placement] + chain, reached
                deepest = max(deepest, reached)
            return None, deepest

        # Columns from each V2 via
        for placement in by_cut[cut_layers[0]]:
            chain, reached = climb(placement, 0)
            if chain:
                stacks[name].append(chain)
                used.update(id(p) for p in chain)
            else:
                where = "%s stack at (%s, %s) um (DEF line %d)" % (
                    name, um(placement.x, design.units), um(placement.y, design.units), placement.line)
                if reached < len(cut_layers) - 1:
                    metal = routing[routing.index(STACK_BOTTOM) + reached + 1]
                    fault("stack", "%s stops at %s: no %s via above it" % (where, metal, cut_layers[reached + 1]))
                else:
                    fault("stack", "%s reaches no M9 strap of its net" % where)
                chain_used = set()
                walk = placement
                for level in range(1, reached + 1):
                    above = indexes[level].touching(walk.box(walk.via.top), walk.x, walk.y)
                    if not above:
                        break
                    walk = above[0]
                    chain_used.add(id(walk))
                used.update(chain_used)
        # Columns without their V2 via. Macro stacks start at V4 and are
        # not judged here.
        if len(cut_layers) > 1:
            for placement in by_cut[cut_layers[1]]:
                if id(placement) not in used:
                    fault("stack", "%s %s via at (%s, %s) um (DEF line %d) has no %s via below it"
                          % (name, cut_layers[1], um(placement.x, design.units), um(placement.y, design.units),
                             placement.line, cut_layers[0]))
        figure("rail_stacks_%s" % name, len(stacks[name]))
    return stacks


def check_cuts(design, plan, stacks):
    wanted = plan["stack_cuts"]
    counts = []
    wrong = {}
    for name in SUPPLY_NETS:
        for chain in stacks[name]:
            for placement in chain:
                counts.append(placement.via.cuts)
                if placement.via.cuts != wanted:
                    key = (name, placement.via.name)
                    wrong.setdefault(key, []).append(placement)
    for (name, via), placements in sorted(wrong.items()):
        first = placements[0]
        fault("cuts", "%s rail stack via %s on %s has %d cuts, plan %d (vias: %d, first at (%s, %s) um)"
              % (name, via, first.via.cut, first.via.cuts, wanted, len(placements), um(first.x, design.units),
                 um(first.y, design.units)))
    if counts:
        figure("stack_cuts_min", min(counts))
        figure("stack_cuts_max", max(counts))
    else:
        figure("stack_cuts_min", "none")
        figure("stack_cuts_max", "none")


# ----------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------

def rail_segments(net):
    rows = {}
    for layer, box, line in net.rails:
        if box[3] - box[1] > box[2] - box[0]:
            fault("rail", "%s %s rail at DEF line %d is not horizontal" % (net.name, layer, line))
            continue
        key = (layer, box[1] + box[3])
        rows.setdefault(key, []).append(box)
    segments = []
    for (layer, _), boxes in sorted(rows.items()):
        boxes.sort()
        current = list(boxes[0])
        for box in boxes[1:]:
            if box[0] <= current[2]:
                current[2] = max(current[2], box[2])
                current[1] = min(current[1], box[1])
                current[3] = max(current[3], box[3])
            else:
                segments.append((layer, tuple(current)))
                current = list(box)
        segments.append((layer, tuple(current)))
    return segments


def check_rails(design, plan, stacks):
    units = design.units
    reach = round(plan["rail_reach"] * units)
    for name in SUPPLY_NETS:
        net = design.nets.get(name)
        segments = rail_segments(net) if net else []
        if not segments:
            fault("rail", "%s has no followpin rails" % name)

        # Stacks by the height of their landing on M2. An M1 rail is judged
        # against the stacks on the M2 rail above it.
        landings = {}
        for chain in stacks[name]:
            box = chain[0].box(chain[0].via.bottom)
            landings.setdefault(chain[0].y, []).append((chain[0].x, box))
        heights = sorted(landings)
        spread = max((max(b[3] - b[1] for _, b in items) for items in landings.values()), default=0)
        worst = None
        bare = 0
        beyond = 0
        counted = {}

        # Distance from each end to the nearest stack on the segment
        for layer, box in segments:
            counted[layer] = counted.get(layer, 0) + 1
            low = bisect.bisect_left(heights, box[1] - spread)
            high = bisect.bisect_right(heights, box[3] + spread)
            xs = sorted(x for y in heights[low:high] for x, landing in landings[y] if overlaps(box, landing))
            where = "%s %s rail at y %s um, x %s to %s um" % (
                name, layer, um((box[1] + box[3]) / 2, units), um(box[0], units), um(box[2], units))
            if not xs:
                bare += 1
                fault("bare", "%s has no stack" % where)
                continue
            for end, distance, stack_x in (("west", abs(xs[0] - box[0]), xs[0]),
                                           ("east", abs(box[2] - xs[-1]), xs[-1])):
                if worst is None or distance > worst[0]:
                    worst = (distance, where, end)
                if distance > reach:
                    beyond += 1
                    fault("reach", "%s: its %s end lies %s um from the stack at x %s um, beyond the reach of %s um"
                          % (where, end, um(distance, units), um(stack_x, units), um(reach, units)))
        for layer in sorted(counted):
            figure("rail_segments_%s_%s" % (layer, name), counted[layer])
        figure("rail_segments_bare_%s" % name, bare)
        figure("rail_ends_beyond_reach_%s" % name, beyond)
        figure("rail_end_worst_%s" % name, um(worst[0], units) if worst else "none")
        if worst:
            print("grid: worst %s rail end: %s, %s end, %s um from its stack"
                  % (name, worst[1], worst[2], um(worst[0], units)))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def report():
    kinds = []
    for kind, _ in faults:
        if kind not in kinds:
            kinds.append(kind)
    for kind in kinds:
        messages = [message for other, message in faults if other == kind]
        for message in messages[:LISTED]:
            print("grid: " + message)
        if len(messages) > LISTED:
            print("grid: ... and %d more faults of this kind (%s)" % (len(messages) - LISTED, kind))


def main():
    parser = argparse.ArgumentParser(description="Judge the supply grid of a DEF against the grid plan.")
    parser.add_argument("--plan", required=True, help="grid plan (flow/grid_plan.tcl)")
    parser.add_argument("--tech", default=TECH_LEF, help="technology LEF with layers and fixed vias")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        order, kinds, tech_vias = read_tech(args.tech)
        for name in (STACK_BOTTOM, STRAP_LAYER):
            if kinds.get(name) != "ROUTING":
                raise InputError("technology LEF lacks routing layer %s" % name)
        for via in tech_vias.values():
            classify_via(via, order, kinds)
        design = read_def(args.def_file, order, kinds, tech_vias)
        core, height, rows = core_from_rows(design)
    except (InputError, ParseError) as error:
        print("grid: %s" % error)
        print("grid: FAIL, the check could not run")
        return 1

    # Core
    units = design.units
    die = design.die
    print("grid: core (%s, %s) to (%s, %s) um, the bounding box of %d rows of %s um"
          % (um(core[0], units), um(core[1], units), um(core[2], units), um(core[3], units), rows,
             um(height, units)))
    figure("core_width", um(core[2] - core[0], units))
    figure("core_height", um(core[3] - core[1], units))
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    for side, margin in zip(("west", "south", "east", "north"), margins):
        figure("core_margin_%s" % side, um(margin, units))
    if min(margins) < 0:
        fault("core", "the rows reach outside the die")
    for name in SUPPLY_NETS:
        if name not in design.nets:
            fault("net", "the DEF has no special net %s" % name)

    # Bars of the plan
    straps = check_straps(design, plan, core)
    check_via_metal(design, straps)
    stacks = find_stacks(design, order, kinds)
    check_cuts(design, plan, stacks)
    check_rails(design, plan, stacks)

    report()
    if faults:
        print("grid: FAIL, faults: %d" % len(faults))
        return 1
    print("grid: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
