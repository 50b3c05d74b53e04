#!/usr/bin/env python3
# ======================================================================
# check_abstract.py    Block abstract against the block's GDS
# ======================================================================

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)$")
MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
BUCKET = 40000


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rects = []                 # (layer, x1, y1, x2, y2) in um

    def supply(self):
        return self.use in SUPPLY_USES


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.foreign = (Decimal(0), Decimal(0))
        self.pins = collections.OrderedDict()


def statement(words, number, errors, text):
    """Words of one statement that ends in a single semicolon, else None."""
    if len(words) < 2 or words[-1] != ";" or words.count(";") != 1:
        errors.append("LEF line %d: cannot parse '%s'" % (number, text))
        return None
    return words[:-1]


def numbers(words, number, errors, text):
    if not all(NUMBER.match(word) for word in words):
        errors.append("LEF line %d: cannot parse '%s'" % (number, text))
        return None
    return [Decimal(word) for word in words]


def read_lef(path, cell):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable("cannot read the LEF: %s" % error)

    macro = None
    errors = []
    state = "outside"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        keyword = words[0]

        if state == "outside":
            if keyword == "MACRO" and len(words) == 2 and words[1] == cell:
                if macro is not None:
                    errors.append("LEF line %d: a second MACRO %s" % (number, cell))
                macro = Macro(cell)
                state = "macro"
            continue

        if state == "macro":
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    errors.append("LEF line %d: pin %s is given twice" % (number, words[1]))
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                state = "obs"
            elif keyword == "END" and words[1:] == [cell]:
                state = "outside"
            elif keyword in ("SIZE", "ORIGIN", "FOREIGN") or keyword in MACRO_STATEMENTS:
                body = statement(words, number, errors, text)
                if body is None or keyword in MACRO_STATEMENTS:
                    continue
                if keyword == "SIZE" and len(body) == 4 and body[2] == "BY":
                    values = numbers([body[1], body[3]], number, errors, text)
                    if values:
                        macro.size = tuple(values)
                elif keyword == "ORIGIN" and len(body) == 3:
                    values = numbers(body[1:], number, errors, text)
                    if values:
                        macro.origin = tuple(values)
                elif keyword == "FOREIGN" and len(body) in (2, 4, 5):
                    if len(body) == 5 and body[4] not in ("N", "R0"):
                        errors.append("LEF line %d: FOREIGN orientation %s is not supported"
                                      % (number, body[4]))
                    if len(body) >= 4:
                        values = numbers(body[2:4], number, errors, text)
                        if values:
                            macro.foreign = tuple(values)
                else:
                    errors.append("LEF line %d: cannot parse '%s'" % (number, text))
            else:
                errors.append("LEF line %d: cannot parse '%s'" % (number, text))

        elif state == "pin":
            if keyword == "PORT" and len(words) == 1:
                layer = None
                state = "port"
            elif keyword == "END" and len(words) == 2:
                if words[1] != pin.name:
                    errors.append("LEF line %d: END %s closes pin %s" % (number, words[1], pin.name))
                state = "macro"
            elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                body = statement(words, number, errors, text)
                if body and keyword == "USE":
                    pin.use = body[1]
            else:
                errors.append("LEF line %d: cannot parse '%s'" % (number, text))

        elif state == "port":
            if keyword == "END" and len(words) == 1:
                state = "pin"
            elif keyword == "LAYER":
                body = statement(words, number, errors, text)
                if body:
                    layer = body[1]
            elif keyword == "CLASS":
                statement(words, number, errors, text)
            elif keyword == "RECT":
                body = statement(words, number, errors, text)
                if body and len(body) == 7 and body[1] == "MASK":
                    body = body[:1] + body[3:]
                if body and len(body) != 5:
                    errors.append("LEF line %d: cannot parse '%s'" % (number, text))
                    body = None
                values = numbers(body[1:], number, errors, text) if body else None
                if values and layer is None:
                    errors.append("LEF line %d: RECT before any LAYER" % number)
                elif values:
                    x1, y1, x2, y2 = values
                    pin.rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                # POLYGON, PATH and VIA are not compared, so they stop the check
                errors.append("LEF line %d: cannot parse '%s'" % (number, text))

        elif state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
            else:
                statement(words, number, errors, text)

    if macro is None:
        errors.append("the LEF has no MACRO %s" % cell)
    elif state != "outside":
        errors.append("the LEF ends inside MACRO %s" % cell)
    elif macro.size is None:
        errors.append("MACRO %s has no SIZE" % cell)
    elif not macro.pins:
        errors.append("MACRO %s has no pins" % cell)
    if errors:
        raise Unreadable("\n".join(errors))
    return macro


# ----------------------------------------------------------------------
# Layer map of the stream-out
# ----------------------------------------------------------------------

class Tech:
    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable("cannot read the technology file: %s" % error)
        lefdef = root.find("reader-options/lefdef")
        if lefdef is None or lefdef.findtext("layer-map") is None:
            raise Unreadable("%s has no LEF/DEF layer map" % path)
        self.layers = {}
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'",
                                                lefdef.findtext("layer-map")):
            self.layers[name] = (int(layer), int(datatype))
        if not self.layers:
            raise Unreadable("cannot read the layer map in %s" % path)

        self.pin_suffix = lefdef.findtext("pins-suffix") or ".PIN"
        self.pin_datatype = int(lefdef.findtext("pins-datatype") or 2)
        self.label_suffix = lefdef.findtext("labels-suffix") or ".LABEL"
        self.label_datatype = int(lefdef.findtext("labels-datatype") or 1)
        self.writes_pins = lefdef.findtext("produce-pins") != "false"
        self.writes_labels = lefdef.findtext("produce-labels") != "false"
        self.outline = lefdef.findtext("cell-outline-layer") or "DIEAREA"
        if self.outline not in self.layers:
            raise Unreadable("the layer map has no outline layer %s" % self.outline)

        # The stream-out stores each shape's net as this GDS property
        name = lefdef.findtext("net-property-name") or ""
        if lefdef.findtext("produce-net-names") == "false" or not name:
            self.net_key = None
        elif name.startswith("#") and name[1:].isdigit():
            self.net_key = int(name[1:])
        else:
            self.net_key = name

    def drawing(self, layer):
        if layer not in self.layers:
            raise Unreadable("layer %s is not in the layer map" % layer)
        return self.layers[layer]

    def pin(self, layer):
        return self.layers.get(layer + self.pin_suffix, (self.drawing(layer)[0], self.pin_datatype))

    def label(self, layer):
        return self.layers.get(layer + self.label_suffix, (self.drawing(layer)[0], self.label_datatype))


# ----------------------------------------------------------------------
# GDS shapes of the top cell
# ----------------------------------------------------------------------

class Record:
    def __init__(self, polygon, net):
        self.polygon = polygon
        self.bbox = polygon.bbox()
        self.is_box = polygon.is_box()
        self.net = net

    def holds(self, box):
        if self.is_box:
            return box.inside(self.bbox)
        return (db.Region(box) - db.Region(self.polygon)).is_empty()


class GdsLayer:
    """Shapes and texts that the cell itself holds on one layer and datatype."""

    def __init__(self, layout, cell, spec, net_key):
        self.spec = spec
        self.records = []
        self.texts = []
        self.exact = collections.defaultdict(list)
        self.buckets = collections.defaultdict(list)
        index = layout.find_layer(*spec)
        if index is None:
            return
        for shape in cell.shapes(index).each():
            if shape.is_text():
                self.texts.append((shape.text_string, db.Point(shape.text_trans.disp.x,
                                                               shape.text_trans.disp.y)))
                continue
            polygon = shape.polygon
            if polygon is None:
                continue
            net = shape.property(net_key) if net_key is not None else None
            record = Record(polygon, None if net is None else str(net))
            number = len(self.records)
            self.records.append(record)
            if record.is_box:
                self.exact[tuple(corners(record.bbox))].append(number)
            for key in self.keys(record.bbox):
                self.buckets[key].append(number)

    def keys(self, box):
        for x in range(box.left // BUCKET, box.right // BUCKET + 1):
            for y in range(box.bottom // BUCKET, box.top // BUCKET + 1):
                yield x, y

    def holders(self, box):
        """Shapes equal to box, else shapes that contain it."""
        found = self.exact.get(tuple(corners(box)), [])
        if found:
            return found, True
        near = {number for key in self.keys(box) for number in self.buckets.get(key, ())}
        return sorted(number for number in near if self.records[number].holds(box)), False

    def name(self):
        return "%d/%d" % self.spec


def corners(box):
    return box.left, box.bottom, box.right, box.top


def read_gds(path, cell_name):
    if not os.path.isfile(path):
        raise Unreadable("no GDS file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("cannot read the GDS: %s" % error)
    if not layout.has_cell(cell_name):
        raise Unreadable("the GDS has no cell %s (top cells: %s)"
                         % (cell_name, " ".join(c.name for c in layout.top_cells())))
    return layout, layout.cell(cell_name)


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

class Check:
    def __init__(self, macro, tech, layout, cell, strict=False):
        self.macro = macro
        self.strict = strict
        self.tech = tech
        self.layout = layout
        self.cell = cell
        self.dbu = Decimal(repr(layout.dbu))
        self.mismatches = []
        self.notes = []
        self.layers = {}
        self.rows = collections.OrderedDict()
        self.outline_text = "not found"

    def fail(self, text):
        self.mismatches.append(text)

    def gds(self, spec):
        if spec not in self.layers:
            self.layers[spec] = GdsLayer(self.layout, self.cell, spec, self.tech.net_key)
        return self.layers[spec]

    def um(self, value):
        return "%g" % (value * self.layout.dbu)

    def box_text(self, box):
        return "(%s %s %s %s)" % tuple(self.um(value) for value in corners(box))

    def point_text(self, point):
        return "(%s %s)" % (self.um(point.x), self.um(point.y))

    def to_box(self, x1, y1, x2, y2):
        """LEF coordinates in um to a box in GDS units, or None off the grid."""
        fx, fy = self.macro.foreign
        values = []
        for value in ((x1 - fx), (y1 - fy), (x2 - fx), (y2 - fy)):
            units = value / self.dbu
            if units != units.to_integral_value():
                return None
            values.append(int(units))
        return db.Box(*values)

    # Outline
    def outline(self):
        ox, oy = self.macro.origin
        width, height = self.macro.size
        expected = self.to_box(-ox, -oy, width - ox, height - oy)
        if expected is None:
            self.fail("outline: LEF SIZE %s BY %s is off the GDS grid of %s um" % (width, height, self.dbu))
            return
        names = [self.tech.outline] + [name for name in ("BOUNDARY",)
                                       if name in self.tech.layers and name != self.tech.outline]
        for name in names:
            layer = self.gds(self.tech.layers[name])
            if not layer.records:
                if name == self.tech.outline:
                    self.fail("outline: the GDS holds no shape on %s (%s)" % (layer.name(), name))
                continue
            found = db.Box()
            for record in layer.records:
                found += record.bbox
            self.outline_text = "LEF %s, GDS %s %s" % (self.box_text(expected), layer.name(),
                                                       self.box_text(found))
            if found != expected:
                self.fail("outline: LEF %s, GDS %s (%s) %s"
                          % (self.box_text(expected), layer.name(), name, self.box_text(found)))
            elif len(layer.records) != 1:
                self.fail("outline: %d shapes on %s (%s)" % (len(layer.records), layer.name(), name))

        outline_layers = {self.layout.find_layer(*self.tech.layers[name]) for name in names}
        extent = db.Box()
        for index in self.layout.layer_indexes():
            if index not in outline_layers:
                extent += self.cell.bbox(index)
        if not extent.empty() and not extent.inside(expected):
            self.fail("outline: GDS geometry %s reaches beyond the LEF outline %s"
                      % (self.box_text(extent), self.box_text(expected)))

    # Pins and their labels
    def pins(self):
        by_layer = collections.OrderedDict()
        for pin in self.macro.pins.values():
            if not pin.rects:
                self.fail("pin %s has no shapes in the LEF" % pin.name)
            for rect in pin.rects:
                by_layer.setdefault(rect[0], collections.OrderedDict()).setdefault(pin.name, []).append(rect)

        for layer in sorted(by_layer, key=layer_order):
            pin_layer = self.gds(self.tech.pin(layer))
            label_layer = self.gds(self.tech.label(layer))
            labels = collections.defaultdict(list)
            for text, point in label_layer.texts:
                labels[text].append(point)
            row = {"pins": 0, "rects": 0, "exact": 0, "within": 0, "shapes": 0,
                   "labels": len(label_layer.texts), "on": []}
            self.rows[layer] = row
            used = {}
            drawing_nets = set()
            drawing_layer = None

            # What the GDS lacks on this layer
            if not pin_layer.records:
                self.notes.append("%s: the GDS holds no shapes on %s (%s%s)%s"
                                  % (layer, pin_layer.name(), layer, self.tech.pin_suffix,
                                     "" if self.tech.writes_pins else
                                     ", which the stream-out was told not to write"))
            if not label_layer.texts:
                self.notes.append("%s: the GDS holds no labels on %s (%s%s)%s"
                                  % (layer, label_layer.name(), layer, self.tech.label_suffix,
                                     "" if self.tech.writes_labels else
                                     ", which the stream-out was told not to write"))

            for name, rects in by_layer[layer].items():
                pin = self.macro.pins[name]
                row["pins"] += 1
                # Supply shapes that the GDS does not mark as pins are
                # looked for on the drawing layer, where the straps are.
                # Strict mode refuses them whole, as one mismatch per pin,
                # rather than listing thousands of straps one by one.
                target = pin_layer
                if not pin_layer.records and pin.supply():
                    drawing = self.gds(self.tech.drawing(layer))
                    if self.strict:
                        row["rects"] += len(rects)
                        found = sum(1 for record in drawing.records if record.net in (None, name))
                        self.fail("pin %s %s: %d supply RECTs, but the GDS has no pin shapes on %s (%s%s), "
                                  "and strict mode takes none of the %d %s shapes on the drawing layer %s"
                                  % (name, layer, len(rects), pin_layer.name(), layer, self.tech.pin_suffix,
                                     found, name, drawing.name()))
                        continue
                    drawing_layer = target = drawing
                    drawing_nets.add(name)
                held = set()
                for rect in rects:
                    row["rects"] += 1
                    box = self.to_box(*rect[1:])
                    where = "pin %s %s RECT %s" % (name, layer, " ".join("%s" % v for v in rect[1:]))
                    if box is None:
                        self.fail("%s is off the GDS grid of %s um" % (where, self.dbu))
                        continue
                    numbers, exact = target.holders(box)
                    if not numbers:
                        self.fail("%s: no shape on %s holds it%s"
                                  % (where, target.name(), self.nearest(target, name, labels, box)))
                        continue
                    right = [n for n in numbers if target.records[n].net in (None, name)]
                    if not right:
                        self.fail("%s: the shape on %s that holds it belongs to %s"
                                  % (where, target.name(), target.records[numbers[0]].net))
                        continue
                    row["exact" if exact else "within"] += 1
                    held.update(right)
                    for number in right:
                        used[target.spec, number] = name

                # Label inside one of the pin's shapes on this layer
                if not held:
                    continue
                points = labels.get(name, [])
                if not points:
                    if target is pin_layer:
                        self.fail("pin %s %s: no label %s on %s" % (name, layer, name, label_layer.name()))
                    continue
                inside = [p for p in points if any(target.records[n].polygon.inside(p) for n in held)]
                if not inside:
                    self.fail("pin %s %s: label on %s at %s lies outside its shapes"
                              % (name, layer, label_layer.name(), self.point_text(points[0])))

            if pin_layer.records:
                row["on"].append("%s pin" % pin_layer.name())
            if drawing_layer is not None:
                row["on"].append("%s drawing" % drawing_layer.name())
                kind = "by the net property" if any(r.net for r in drawing_layer.records) else \
                       "by geometry alone, the shapes carrying no net property"
                self.notes.append("%s: supply pins %s checked on the drawing layer %s, %s"
                                  % (layer, ", ".join(sorted(drawing_nets)), drawing_layer.name(), kind))
            if label_layer.texts:
                row["on"].append("%s label" % label_layer.name())

            # GDS shapes without a LEF RECT
            row["shapes"] = len(pin_layer.records)
            for number, record in enumerate(pin_layer.records):
                if (pin_layer.spec, number) not in used:
                    self.fail("shape on %s %s%s matches no LEF RECT"
                              % (pin_layer.name(), self.box_text(record.bbox),
                                 " of " + record.net if record.net else ""))
            if drawing_layer is not None:
                supply = [n for n, r in enumerate(drawing_layer.records) if r.net in drawing_nets]
                row["shapes"] += len(supply)
                for number in supply:
                    if (drawing_layer.spec, number) not in used:
                        record = drawing_layer.records[number]
                        self.fail("%s shape on %s %s matches no LEF RECT"
                                  % (record.net, drawing_layer.name(), self.box_text(record.bbox)))

            # Counts
            counted = pin_layer if pin_layer.records else drawing_layer
            if drawing_layer is not None and not any(r.net for r in drawing_layer.records):
                counted = None
            if counted is not None and row["shapes"] != row["rects"]:
                self.fail("count %s: LEF %d RECTs, GDS %d shapes on %s"
                          % (layer, row["rects"], row["shapes"], counted.name()))
            if label_layer.texts and len(labels) != row["pins"]:
                self.fail("count %s: LEF %d pins, GDS %d label names on %s"
                          % (layer, row["pins"], len(labels), label_layer.name()))

    def nearest(self, target, name, labels, box):
        """Where the GDS has the pin on this layer, for the mismatch message."""
        numbers = [n for n, r in enumerate(target.records) if r.net == name]
        if not numbers:
            numbers = [n for n, r in enumerate(target.records)
                       if any(r.polygon.inside(p) for p in labels.get(name, []))]
        if not numbers:
            return ""
        centre = box.center()
        best = min(numbers, key=lambda n: target.records[n].bbox.center().distance(centre))
        return "; the GDS has %s at %s" % (name, self.box_text(target.records[best].bbox))

    # Labels and pin shapes on layers that the LEF pins do not use
    def extras(self):
        for name, spec in sorted(self.tech.layers.items()):
            if name.endswith(self.tech.label_suffix):
                layer = name[:-len(self.tech.label_suffix)]
                for text, point in self.gds(spec).texts:
                    pin = self.macro.pins.get(text)
                    if pin is None:
                        self.fail("label %s on %d/%d at %s names no LEF pin"
                                  % ((text,) + spec + (self.point_text(point),)))
                    elif not any(rect[0] == layer for rect in pin.rects):
                        self.fail("label %s on %d/%d at %s: the LEF pin has no %s shape"
                                  % ((text,) + spec + (self.point_text(point), layer)))
            elif name.endswith(self.tech.pin_suffix):
                if name[:-len(self.tech.pin_suffix)] in self.rows:
                    continue
                for record in self.gds(spec).records:
                    self.fail("shape on %d/%d %s%s: the LEF has no pin on %s"
                              % (spec + (self.box_text(record.bbox), " of " + record.net if record.net else "",
                                         name[:-len(self.tech.pin_suffix)])))


def layer_order(name):
    match = re.match(r"^([A-Za-z]+)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def report(check, args):
    macro = check.macro
    supply = [p for p in macro.pins.values() if p.supply()]
    print("check_abstract: %s against %s, cell %s, dbu %s um"
          % (os.path.basename(args.lef), os.path.basename(args.gds), macro.name, check.dbu))
    print("outline  %s" % check.outline_text)
    if check.strict:
        print("supply   strict, held by pin shapes alone as signal pins are")
    print("%-6s %6s %7s %7s %7s %7s %7s  %s"
          % ("layer", "pins", "rects", "exact", "within", "shapes", "labels", "checked on"))
    for layer, row in check.rows.items():
        print("%-6s %6d %7d %7d %7d %7d %7d  %s"
              % (layer, row["pins"], row["rects"], row["exact"], row["within"], row["shapes"],
                 row["labels"], ", ".join(row["on"]) or "-"))
    rects = sum(row["rects"] for row in check.rows.values())
    print("pins %d (%d signal, %d supply: %s), RECTs %d"
          % (len(macro.pins), len(macro.pins) - len(supply), len(supply),
             " ".join(p.name for p in supply) or "none", rects))
    for note in check.notes:
        print("note   " + note)
    for text in check.mismatches:
        print("FAIL   " + text)
    if check.mismatches:
        print("check_abstract: FAIL, %d mismatch%s" % (len(check.mismatches), "" if len(check.mismatches) == 1 else "es"))
        return 1
    print("check_abstract: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="block LEF abstract against its GDS")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="GDS of the block")
    parser.add_argument("--cell", required=True, help="macro and GDS cell name")
    parser.add_argument("--supply-pins", choices=("fallback", "strict"), default="fallback",
                        help="fallback: supply RECTs on a layer without pin shapes are looked for on the "
                        "drawing layer; strict: supply pins must match pin shapes and labels exactly as "
                        "signal pins do (default: fallback)")
    parser.add_argument("--tech", help="KLayout technology file that the GDS was streamed with "
                        "(default: the ASAP7 platform's)")
    args = parser.parse_args()
    if args.tech is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        args.tech = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")

    try:
        tech = Tech(args.tech)
        macro = read_lef(args.lef, args.cell)
        layout, cell = read_gds(args.gds, args.cell)
        check = Check(macro, tech, layout, cell, strict=args.supply_pins == "strict")
        check.outline()
        check.pins()
        check.extras()
    except Unreadable as error:
        for line in str(error).splitlines():
            print("ERROR  " + line)
        print("check_abstract: FAIL, input unreadable")
        sys.exit(2)
    sys.exit(report(check, args))


if __name__ == "__main__":
    main()
