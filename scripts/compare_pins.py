#!/usr/bin/env python3
# ======================================================================
# compare_pins.py    Pins of two abstracts of one macro
# ======================================================================

import argparse
import collections
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NAMED_SECTIONS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
SECTIONS = {"PROPERTYDEFINITIONS", "SPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY",
                    "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
EDGES = ("west", "east", "south", "north")
LISTED = 10


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []                 # (layer, mask, x1, y1, x2, y2) in um

    def supply(self):
        return self.use in SUPPLY_USES

    def layers(self):
        return sorted({rect[0] for rect in self.rects}, key=layer_order)


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = collections.OrderedDict()


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macros = collections.OrderedDict()


class Reader:
    """Walks the LEF statement by statement, with the line of each word."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in TOKEN.findall(line.split("#", 1)[0]):
                self.words.append((word, number))
        self.position = 0

    def error(self, text, number=None):
        if number is None:
            number = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        raise Unreadable("%s line %d: %s" % (os.path.basename(self.path), number, text))

    def more(self):
        return self.position < len(self.words)

    def peek(self, inside):
        if not self.more():
            self.error("the file ends inside %s" % inside)
        return self.words[self.position]

    def next(self):
        word = self.peek("a statement")
        self.position += 1
        return word

    def statement(self):
        """Words up to the next semicolon, and the line where they start."""
        words = []
        number = self.words[self.position][1] if self.more() else 0
        while True:
            word, _ = self.next()
            if word == ";":
                return words, number
            words.append(word)

    def skip_section(self, name):
        while True:
            word, _ = self.next()
            if word == "END" and self.more() and self.words[self.position][0] == name:
                self.position += 1
                return

    def skip_block(self, inside):
        """Statements up to a bare END, as in OBS."""
        while self.peek(inside)[0] != "END":
            self.statement()
        self.position += 1


def decimals(words, reader, number):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        reader.error("not a number in '%s'" % " ".join(words), number)


def read_lef(path):
    reader = Reader(path)
    abstract = Abstract(path)
    while reader.more():
        word, number = reader.words[reader.position]
        if word == "MACRO":
            reader.position += 1
            name, _ = reader.next()
            if name in abstract.macros:
                reader.error("a second MACRO %s" % name, number)
            abstract.macros[name] = read_macro(reader, name)
        elif word == "UNITS":
            reader.position += 1
            while reader.peek("UNITS")[0] != "END":
                words, line = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    abstract.units = decimals(words[2:], reader, line)[0]
            reader.position += 1
            if reader.next()[0] != "UNITS":
                reader.error("UNITS is not closed by END UNITS")
        elif word in NAMED_SECTIONS:
            reader.position += 1
            name, _ = reader.next()
            reader.skip_section(name)
        elif word in SECTIONS:
            reader.position += 1
            reader.skip_section(word)
        elif word == "END":
            reader.position += 1
            if reader.next()[0] != "LIBRARY":
                reader.error("END outside any section", number)
        else:
            reader.statement()
    if not abstract.macros:
        raise Unreadable("%s holds no MACRO" % os.path.basename(path))
    return abstract


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        word, number = reader.peek("MACRO %s" % name)
        if word == "END":
            reader.position += 1
            closing, _ = reader.next()
            if closing != name:
                reader.error("END %s closes MACRO %s" % (closing, name), number)
            return macro
        if word == "PIN":
            reader.position += 1
            pin_name, _ = reader.next()
            if pin_name in macro.pins:
                reader.error("pin %s is given twice" % pin_name, number)
            macro.pins[pin_name] = read_pin(reader, pin_name)
        elif word in ("OBS", "DENSITY"):
            reader.position += 1
            reader.skip_block(word)
        elif word in MACRO_STATEMENTS:
            words, _ = reader.statement()
            if word in ("SIZE", "ORIGIN", "FOREIGN"):
                macro.statements[word] = normal(words[1:], reader, number)
        else:
            reader.error("cannot parse '%s' in MACRO %s" % (word, name), number)


def plain(value):
    return format(value.normalize(), "f")


def normal(words, reader, number):
    """A macro statement with its numbers written in one way."""
    text = []
    for word in words:
        if re.match(r"^[-+]?(\d+\.?\d*|\.\d+)$", word):
            text.append(plain(decimals([word], reader, number)[0]))
        else:
            text.append(word)
    return " ".join(text)


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word, number = reader.peek("pin %s" % name)
        if word == "END":
            reader.position += 1
            closing, _ = reader.next()
            if closing != name:
                reader.error("END %s closes pin %s" % (closing, name), number)
            return pin
        if word == "PORT":
            reader.position += 1
            read_port(reader, pin)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            words, _ = reader.statement()
            if word == "DIRECTION" and len(words) >= 2:
                pin.direction = " ".join(words[1:])
            elif word == "USE" and len(words) == 2:
                pin.use = words[1]
            elif word in ("DIRECTION", "USE"):
                reader.error("cannot parse '%s' in pin %s" % (" ".join(words), name), number)
        else:
            reader.error("cannot parse '%s' in pin %s" % (word, name), number)


def read_port(reader, pin):
    layer = None
    while True:
        word, number = reader.peek("a port of pin %s" % pin.name)
        if word == "END":
            reader.position += 1
            return
        words, _ = reader.statement()
        if word == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif word in ("CLASS", "WIDTH"):
            continue
        elif word == "RECT":
            mask = None
            values = words[1:]
            if values[:1] == ["MASK"] and len(values) >= 2:
                mask = values[1]
                values = values[2:]
            if len(values) != 4:
                reader.error("cannot parse '%s' in pin %s" % (" ".join(words), pin.name), number)
            if layer is None:
                reader.error("RECT before any LAYER in pin %s" % pin.name, number)
            x1, y1, x2, y2 = decimals(values, reader, number)
            pin.rects.append((layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            # POLYGON, PATH and VIA cannot be compared as RECTs are
            reader.error("cannot compare '%s' in pin %s" % (word, pin.name), number)


def layer_order(name):
    match = re.match(r"^([A-Za-z]+)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def macro_of(abstract, cell):
    if cell is not None:
        if cell not in abstract.macros:
            raise Unreadable("%s has no MACRO %s" % (os.path.basename(abstract.path), cell))
        return abstract.macros[cell]
    if len(abstract.macros) != 1:
        raise Unreadable("%s holds %d macros (%s), give one with --cell"
                         % (os.path.basename(abstract.path), len(abstract.macros),
                            " ".join(abstract.macros)))
    return next(iter(abstract.macros.values()))


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def rect_text(rect):
    layer, mask, *values = rect
    return "%s%s %s" % (layer, " MASK " + mask if mask else "",
                        " ".join(plain(value) for value in values))


def layer_counts(pin):
    if pin is None:
        return "absent"
    counts = collections.Counter(rect[0] for rect in pin.rects)
    return ", ".join("%s %d" % (layer, counts[layer]) for layer in pin.layers()) or "no RECTs"


def compare_attributes(reference, candidate, differences):
    name = reference.name
    if reference.direction != candidate.direction:
        differences.append("pin %s: direction %s in the reference, %s in the candidate"
                           % (name, reference.direction or "none", candidate.direction or "none"))
    if reference.use != candidate.use:
        differences.append("pin %s: use %s in the reference, %s in the candidate"
                           % (name, reference.use, candidate.use))
    if reference.layers() != candidate.layers():
        differences.append("pin %s: layers %s in the reference, %s in the candidate"
                           % (name, " ".join(reference.layers()) or "none",
                              " ".join(candidate.layers()) or "none"))


def compare_pin(reference, candidate, differences):
    name = reference.name
    compare_attributes(reference, candidate, differences)
    wanted = collections.Counter(reference.rects)
    found = collections.Counter(candidate.rects)
    for rect in sorted(wanted - found, key=lambda r: (layer_order(r[0]), r[2:])):
        differences.append("pin %s: RECT %s only in the reference" % (name, rect_text(rect)))
    for rect in sorted(found - wanted, key=lambda r: (layer_order(r[0]), r[2:])):
        differences.append("pin %s: RECT %s only in the candidate" % (name, rect_text(rect)))


def compare_macro(reference, candidate, units, keywords, differences):
    if reference.name != candidate.name:
        differences.append("macro %s in the reference, %s in the candidate"
                           % (reference.name, candidate.name))
    if units[0] != units[1]:
        differences.append("DATABASE MICRONS %s in the reference, %s in the candidate"
                           % tuple("none" if value is None else plain(value) for value in units))
    for keyword in keywords:
        values = [macro.statements.get(keyword) for macro in (reference, candidate)]
        if values[0] != values[1]:
            differences.append("%s %s in the reference, %s in the candidate"
                               % (keyword, values[0] or "none", values[1] or "none"))


def pin_kinds(reference, candidate):
    """Pin names of both abstracts, and the supply pins among them."""
    # A pin is a supply pin when both abstracts say so
    names = list(reference.pins) + [name for name in candidate.pins if name not in reference.pins]
    supply = [name for name in names
              if all(macro.pins[name].supply() for macro in (reference, candidate) if name in macro.pins)]
    return names, supply


def count_pins(reference, candidate, names, supply, figures):
    signal = [name for name in names if name not in supply]
    for kind, group in (("signal", signal), ("supply", supply)):
        figures["%s_pins_reference" % kind] = sum(1 for name in group if name in reference.pins)
        figures["%s_pins_candidate" % kind] = sum(1 for name in group if name in candidate.pins)


def compare(reference, candidate, units, with_supply):
    differences = []
    figures = collections.OrderedDict()
    compare_macro(reference, candidate, units, ("SIZE", "ORIGIN", "FOREIGN"), differences)
    names, supply = pin_kinds(reference, candidate)

    # Pin sets, supply pins included
    compared = {"signal": [0, 0], "supply": [0, 0]}
    for name in names:
        kind = "supply" if name in supply else "signal"
        if name not in candidate.pins:
            differences.append("pin %s: in the reference, missing from the candidate" % name)
        elif name not in reference.pins:
            differences.append("pin %s: in the candidate, missing from the reference" % name)
        elif kind == "signal" or with_supply:
            compare_pin(reference.pins[name], candidate.pins[name], differences)
            compared[kind][0] += 1
            compared[kind][1] += len(reference.pins[name].rects)

    count_pins(reference, candidate, names, supply, figures)
    figures["signal_pins_compared"] = compared["signal"][0]
    figures["signal_rects_compared"] = compared["signal"][1]
    if with_supply:
        figures["supply_pins_compared"] = compared["supply"][0]
        figures["supply_rects_compared"] = compared["supply"][1]
    figures["differences"] = len(differences)
    return supply, figures, differences


# ----------------------------------------------------------------------
# Order along the edges
# ----------------------------------------------------------------------

def outline(macro):
    size = (macro.statements.get("SIZE") or "").split()
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable("macro %s has no SIZE, so its edges are unknown" % macro.name)
    origin = (macro.statements.get("ORIGIN") or "0 0").split()
    try:
        width, height, x, y = (Decimal(value) for value in (size[0], size[2], origin[0], origin[1]))
    except (InvalidOperation, IndexError):
        raise Unreadable("macro %s: cannot read SIZE %s ORIGIN %s"
                         % (macro.name, " ".join(size), " ".join(origin)))
    return (-x, -y, width - x, height - y)


def edge_place(pin, box):
    """Edge nearest to the pin's shapes, and the centre of those shapes along it."""
    left, bottom, right, top = box
    nearest = {}
    for rect in pin.rects:
        _, _, x1, y1, x2, y2 = rect
        for edge, distance in zip(EDGES, (x1 - left, right - x2, y1 - bottom, top - y2)):
            if edge not in nearest or distance < nearest[edge][0]:
                nearest[edge] = (distance, [rect])
            elif distance == nearest[edge][0]:
                nearest[edge][1].append(rect)
    edge = min(EDGES, key=lambda name: nearest[name][0])
    rects = nearest[edge][1]
    if edge in ("west", "east"):
        along = (min(rect[3] for rect in rects) + max(rect[5] for rect in rects)) / 2
    else:
        along = (min(rect[2] for rect in rects) + max(rect[4] for rect in rects)) / 2
    return edge, along


def compare_order(reference, candidate, units):
    differences = []
    figures = collections.OrderedDict()

    # SIZE is left out, since the outline may change between the abstracts
    compare_macro(reference, candidate, units, ("ORIGIN", "FOREIGN"), differences)
    names, supply = pin_kinds(reference, candidate)
    macros = (reference, candidate)
    boxes = [outline(macro) for macro in macros]

    places = ({}, {})
    for name in names:
        if name in supply:
            continue
        if name not in candidate.pins:
            differences.append("pin %s: in the reference, missing from the candidate" % name)
        elif name not in reference.pins:
            differences.append("pin %s: in the candidate, missing from the reference" % name)
        for index, (macro, box) in enumerate(zip(macros, boxes)):
            if name not in macro.pins:
                continue
            if not macro.pins[name].rects:
                differences.append("pin %s: no RECT in the %s" % (name, ("reference", "candidate")[index]))
                continue
            places[index][name] = edge_place(macro.pins[name], box)
        if name in reference.pins and name in candidate.pins:
            compare_attributes(reference.pins[name], candidate.pins[name], differences)

    # Edges, then ranks among the pins that both abstracts put on one edge
    common = [name for name in names if name in places[0] and name in places[1]]
    for name in common:
        if places[0][name][0] != places[1][name][0]:
            differences.append("pin %s: %s edge in the reference, %s edge in the candidate"
                               % (name, places[0][name][0], places[1][name][0]))
    edge_counts = collections.OrderedDict()
    for edge in EDGES:
        shared = [name for name in common if places[0][name][0] == edge == places[1][name][0]]
        orders = [sorted(shared, key=lambda name: (side[name][1], name)) for side in places]
        for rank, name in enumerate(orders[0], 1):
            other = orders[1].index(name) + 1
            if other != rank:
                differences.append("pin %s: rank %d of %d on the %s edge in the reference, %d in the candidate"
                                   % (name, rank, len(shared), edge, other))
        edge_counts[edge] = [sum(1 for place in side.values() if place[0] == edge) for side in places]
        edge_counts[edge].append(len(shared))

    count_pins(reference, candidate, names, supply, figures)
    for edge, counts in edge_counts.items():
        figures["%s_pins_compared" % edge] = counts[2]
    figures["signal_pins_compared"] = sum(counts[2] for counts in edge_counts.values())
    figures["differences"] = len(differences)
    return supply, figures, differences, edge_counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="signal pins of two abstracts of one macro")
    parser.add_argument("reference", help="LEF abstract taken as the reference")
    parser.add_argument("candidate", help="LEF abstract compared with it")
    parser.add_argument("--cell", help="macro name (default: the one macro of each file)")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--supply", action="store_true",
                      help="compare the supply pins too, not only list them")
    mode.add_argument("--order", action="store_true",
                      help="compare each signal pin's edge, layer and rank along the edge, not its shapes")
    args = parser.parse_args()

    edge_counts = None
    try:
        abstracts = [read_lef(path) for path in (args.reference, args.candidate)]
        reference, candidate = (macro_of(abstract, args.cell) for abstract in abstracts)
        units = [abstract.units for abstract in abstracts]
        if args.order:
            supply, figures, differences, edge_counts = compare_order(reference, candidate, units)
        else:
            supply, figures, differences = compare(reference, candidate, units, args.supply)
    except Unreadable as error:
        for line in str(error).splitlines():
            print("ERROR  " + line)
        print("compare_pins: FAIL, input unreadable")
        sys.exit(2)

    print("compare_pins: %s against %s, macro %s, %s units per um"
          % (args.candidate, args.reference, reference.name,
             plain(units[0]) if units[0] is not None else "no"))
    print("%-8s %-6s %-26s %-26s %s" % ("supply", "use", "reference", "candidate", "compared"))
    for name in supply:
        pins = [macro.pins.get(name) for macro in (reference, candidate)]
        use = next(pin.use for pin in pins if pin is not None)
        print("%-8s %-6s %-26s %-26s %s" % (name, use, layer_counts(pins[0]), layer_counts(pins[1]),
                                             "yes" if args.supply else "no"))
    if edge_counts is not None:
        sizes = [macro.statements.get("SIZE", "none").replace(" BY ", "x") for macro in (reference, candidate)]
        print("%-8s %-16s %-16s %s" % ("edge", "reference", "candidate", "compared"))
        print("%-8s %-16s %s" % ("outline", *sizes))
        for edge, counts in edge_counts.items():
            print("%-8s %-16d %-16d %d" % (edge, *counts))
    for name, value in figures.items():
        print("FIGURE %s %d" % (name, value))
    listed = differences if edge_counts is None else differences[:LISTED]
    for text in listed:
        print("FAIL   " + text)
    if len(listed) < len(differences):
        print("       %d more differences not listed" % (len(differences) - len(listed)))
    if differences:
        print("compare_pins: FAIL, %d difference%s" % (len(differences), "" if len(differences) == 1 else "s"))
        sys.exit(1)
    print("compare_pins: PASS")


if __name__ == "__main__":
    main()
