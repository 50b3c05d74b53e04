#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update.py    Ban list and raised wire capacitance
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import itertools
import os
import re
import sys

CAP_SCALE = 1.12
RAISED_LAYERS = (2, 3, 4, 5)
WIDE_INPUTS = 5

# Vt flavour in the Liberty file name, and the cell-name suffix that goes with it
VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_\w+?_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")

# Drive strength at the end of the base name: x1, x12, x1p5, xp33, with an
# optional flavour tag (BUFx12f, ICGx4DC)
DRIVE = re.compile(r"x(\d+(?:p\d+)?|p\d+)(?:f|DC)?$")

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class KitError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """{cell: {"inputs": [pins], "outputs": {pin: function}}} of one file."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            group = GROUP.match(text) if "{" in text else None
            if group:
                kind, name = group.groups()
                if kind == "cell" and depth == 1:
                    cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "pins": {}})
                elif kind == "pin" and depth == 2 and cell is not None:
                    pin = cell["pins"].setdefault(name, {})
            elif pin is not None and depth == 3:
                if text.startswith(("direction", "function")):
                    attribute = ATTRIBUTE.match(text)
                    if not attribute:
                        raise KitError(f"{path}:{number}: cannot read '{text}'")
                    pin[attribute.group(1)] = attribute.group(2).strip()
            if "{" in text or "}" in text:
                depth += text.count("{") - text.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    for name, cell in cells.items():
        for pin_name, pin in cell["pins"].items():
            if pin.get("direction") == "input":
                cell["inputs"].append(pin_name)
            elif pin.get("direction") == "output" and "function" in pin:
                cell["outputs"][pin_name] = pin["function"]
        cell["inputs"].sort()
        del cell["pins"]
    return cells


def read_kit_cells(liberty_dir):
    """Every standard cell of the kit with its Vt, checked alike in every corner."""
    files = sorted(path for path in glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*.lib*"))
                   if LIBERTY_NAME.match(os.path.basename(path)))
    if not files:
        raise KitError(f"no standard-cell Liberty in {liberty_dir}")
    cells = {}
    for path in files:
        vt = LIBERTY_NAME.match(os.path.basename(path)).group(1)
        for name, cell in read_liberty(path).items():
            named = CELL_NAME.match(name)
            if not named or named.group(2) != VT_SUFFIX[vt]:
                raise KitError(f"{path}: cell {name} does not carry the {vt} suffix")
            view = (tuple(cell["inputs"]), tuple(sorted(cell["outputs"].items())))
            if name in cells and cells[name]["view"] != view:
                raise KitError(f"{name}: pins or function differ between {cells[name]['file']} and {path}")
            cells.setdefault(name, {"vt": vt, "base": named.group(1), "view": view, "file": path})
    return cells, files


# ----------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------

def parse_function(text):
    """Liberty function to a nested tuple: ("var", name), ("not", x), ("and"|"or"|"xor", [x, ...])."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise KitError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # A space between operands is an AND as well
    def both():
        terms = [differ()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def differ():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise KitError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise KitError(f"cannot read function '{text}'")
        return ("var", token)

    tree = either()
    if position != len(tokens):
        raise KitError(f"cannot read function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def is_and_or_invert(inputs, function):
    """True for a single-output inverting and-or cell: negative unate in every
    input and depending on each, but neither a plain NAND nor a plain NOR."""
    tree = parse_function(function)
    if not set(re.findall(r"[A-Za-z_][\w\[\]]*", function)) <= set(inputs):
        return False
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table[bits] = evaluate(tree, dict(zip(inputs, bits)))
    for index in range(len(inputs)):
        depends = False
        for bits, value in table.items():
            if bits[index]:
                continue
            raised = bits[:index] + (True,) + bits[index + 1:]
            if table[raised] and not value:
                return False
            if table[raised] != value:
                depends = True
        if not depends:
            return False
    ones = sum(table.values())
    return ones > 1 and len(table) - ones > 1


# ----------------------------------------------------------------------
# Ban rules
# ----------------------------------------------------------------------

def drive_of(base):
    match = DRIVE.search(base)
    return match.group(1) if match else None


def drive_value(drive):
    whole, _, fraction = drive.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def banned_cells(cells):
    """{cell: [rules]} for the two rules of the kit update."""
    banned = {}
    for name, cell in sorted(cells.items()):
        inputs, outputs = cell["view"]
        rules = []
        if cell["vt"] == "SLVT" and drive_of(cell["base"]) == "1":
            rules.append("slvt_drive1")
        if len(inputs) >= WIDE_INPUTS and len(outputs) == 1 \
                and is_and_or_invert(list(inputs), outputs[0][1]):
            rules.append("aoi_oai_5in")
        if rules:
            banned[name] = rules
    return banned


# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The setRC file prints a fixed mantissa (1.84542E-01), the rules print
# as %g does, so each copy keeps the style and precision of its source.
def scaled_fixed(text, scale):
    digits = re.fullmatch(r"-?\d\.(\d+)E[+-]\d+", text)
    if not digits:
        raise KitError(f"setRC: unexpected number {text}")
    return f"{float(text) * scale:.{len(digits.group(1))}E}"


def scaled_general(text, scale):
    return f"{float(text) * scale:g}"


def raise_set_rc(kit_text):
    out = []
    scaled = set()
    for line in kit_text.splitlines(keepends=True):
        words = line.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words[:-1] else None
        if words[:1] == ["set_layer_rc"] and layer in {f"M{n}" for n in RAISED_LAYERS}:
            match = re.search(r"(-capacitance\s+)(\S+)", line)
            if not match:
                raise KitError(f"setRC: no capacitance for {layer}")
            line = line[:match.start(2)] + scaled_fixed(match.group(2), CAP_SCALE) + line[match.end(2):]
            scaled.add(layer)
        out.append(line)
    missing = {f"M{n}" for n in RAISED_LAYERS} - scaled
    if missing:
        raise KitError(f"setRC: no set_layer_rc for {', '.join(sorted(missing))}")
    return "".join(out)


# In a table of a wire on one layer the columns are spacing, coupling
# capacitance, fringe capacitance and resistance. RESOVER tables hold
# resistance against the neighbours' spacing, so they stay as they are.
def raise_rules(kit_text):
    out = []
    layer = None
    kind = None
    in_table = False
    counts = collections.Counter()
    for line in kit_text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer = int(words[1])
            kind = words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and layer in RAISED_LAYERS and kind != "RESOVER":
            if len(words) != 4:
                raise KitError(f"rules: unexpected row '{line.strip()}' on Metal {layer}")
            parts = re.split(r"(\s+)", line)
            for column in (2, 4):
                if float(parts[column]) != 0:
                    parts[column] = scaled_general(parts[column], CAP_SCALE)
                    counts[layer] += 1
            line = "".join(parts)
        out.append(line)
    for needed in RAISED_LAYERS:
        if counts[needed] == 0:
            raise KitError(f"rules: no capacitance found on Metal {needed}")
    return "".join(out), counts


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Ban list
    cells, files = read_kit_cells(os.path.join(args.platform, "lib", "NLDM"))
    banned = banned_cells(cells)
    names = sorted(banned)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as handle:
        handle.write("# " + "-" * 70 + "\n")
        handle.write("# dont_use.tcl    Cells banned by the kit update\n")
        handle.write("# " + "-" * 70 + "\n\n")
        handle.write("set kit_update_dont_use {\n")
        handle.write("".join(f"  {name}\n" for name in names))
        handle.write("}\n\n")
        handle.write("# Only the flavours that the session has read are matched.\n")
        handle.write("set_dont_use [get_lib_cells -quiet $kit_update_dont_use]\n")

    # Layer RC of the layout
    with open(os.path.join(args.platform, "setRC.tcl")) as handle:
        set_rc = raise_set_rc(handle.read())
    with open(os.path.join(args.out, "setRC.tcl"), "w") as handle:
        handle.write(set_rc)

    # Extraction rules
    with open(os.path.join(args.platform, "rcx_patterns.rules")) as handle:
        rules, counts = raise_rules(handle.read())
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)

    # Summary
    tally = collections.Counter((rule, cells[name]["vt"]) for name, rules in banned.items() for rule in rules)
    print(f"FIGURE liberty_files {len(files)}")
    print(f"FIGURE kit_cells {len(cells)}")
    for rule in ("slvt_drive1", "aoi_oai_5in"):
        for vt in VT_SUFFIX:
            if (rule, vt) in tally or rule == "aoi_oai_5in":
                print(f"FIGURE banned_{rule}_{vt} {tally[(rule, vt)]}")
    print(f"FIGURE banned_by_both_rules {sum(len(rules) == 2 for rules in banned.values())}")
    print(f"FIGURE banned_cells {len(names)}")
    fractional = [name for name, cell in cells.items()
                  if cell["vt"] == "SLVT" and "p" in (drive_of(cell["base"]) or "")
                  and drive_value(drive_of(cell["base"])) < 2 and name not in banned]
    print(f"FIGURE slvt_fractional_not_banned {len(fractional)}")
    for layer in RAISED_LAYERS:
        print(f"FIGURE rules_values_raised_M{layer} {counts[layer]}")
    print(f"kit_update: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError) as error:
        print(f"kit_update: ERROR {error}")
        sys.exit(2)
