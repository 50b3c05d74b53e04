#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_kit_update.py    Generated kit update against the kit
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import os
import re
import sys

CAP_SCALE = 1.12
RAISED = {"M2", "M3", "M4", "M5"}
TOLERANCE = 2e-5
WIDE_INPUTS = 5
DRIVE_ONE = re.compile(r"x1(f|DC)?$")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def scale_error(kit_text, new_text):
    """Relative distance of new from kit times the scale; a zero stays zero."""
    try:
        kit_value = float(kit_text)
        new_value = float(new_text)
    except ValueError:
        return float("inf")
    if kit_value == 0:
        return 0.0 if new_value == 0 else float("inf")
    return abs(new_value / kit_value / CAP_SCALE - 1)


# ----------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------

# Rows of a capacitance table read spacing, coupling, fringe, resistance.
# A RESOVER table has no capacitance at all.
def check_rules(kit_path, new_path, faults, errors):
    kit_lines = read_lines(kit_path)
    new_lines = read_lines(new_path)
    if len(kit_lines) != len(new_lines):
        faults.append(f"rules: {len(new_lines)} lines, the kit has {len(kit_lines)}")
        return {}
    table = None
    counts = collections.Counter()
    wrong = {}
    for number, (kit_line, new_line) in enumerate(zip(kit_lines, new_lines), 1):
        words = kit_line.split()
        if words[:1] == ["Metal"]:
            table = (f"M{words[1]}", words[2] if len(words) > 2 else "")
        raised = (table is not None and table[0] in RAISED and table[1] != "RESOVER"
                  and len(words) == 4 and not re.match(r"[A-Za-z]", words[0]))
        if not raised:
            if new_line != kit_line:
                where = f"{table[0]} {table[1]}" if table else "header"
                faults.append(f"rules line {number}: changed outside M2 to M5 capacitance ({where})")
                counts["changed_elsewhere"] += 1
            continue
        new_words = new_line.split()
        if len(new_words) != 4 or new_words[0] != words[0] or new_words[3] != words[3]:
            faults.append(f"rules line {number}: spacing or resistance changed on {table[0]}")
            counts["changed_elsewhere"] += 1
            continue
        for column in (1, 2):
            error = scale_error(words[column], new_words[column])
            if error > TOLERANCE:
                if table[0] not in wrong:
                    wrong[table[0]] = f"line {number}, {words[column]} became {new_words[column]}"
                counts["wrong_scale"] += 1
                counts["wrong_" + table[0]] += 1
            elif float(words[column]) != 0:
                counts[table[0]] += 1
                errors.append(error)
    for layer in sorted(RAISED):
        if layer in wrong:
            faults.append(f"rules: {counts['wrong_' + layer]} {layer} capacitance values not times"
                          f" {CAP_SCALE}, first at {wrong[layer]}")
        if counts[layer] == 0:
            faults.append(f"rules: no capacitance raised on {layer}")
    return counts


# ----------------------------------------------------------------------
# Layer RC of the layout
# ----------------------------------------------------------------------

def options(words):
    return {words[index]: words[index + 1] for index in range(len(words) - 1) if words[index].startswith("-")}


def check_set_rc(kit_path, new_path, faults, errors):
    kit_lines = read_lines(kit_path)
    new_lines = read_lines(new_path)
    if len(kit_lines) != len(new_lines):
        faults.append(f"setRC: {len(new_lines)} lines, the kit has {len(kit_lines)}")
        return set()
    scaled = set()
    for number, (kit_line, new_line) in enumerate(zip(kit_lines, new_lines), 1):
        words = kit_line.split()
        layer = options(words).get("-layer")
        if words[:1] != ["set_layer_rc"] or layer not in RAISED:
            if new_line != kit_line:
                faults.append(f"setRC line {number}: changed, but it is not M2 to M5 capacitance")
            continue
        new_words = new_line.split()
        kit_options = options(words)
        new_options = options(new_words)
        if new_words[0] != words[0] or kit_options.keys() != new_options.keys():
            faults.append(f"setRC line {number}: command or options changed on {layer}")
            continue
        for name, value in kit_options.items():
            if name == "-capacitance":
                error = scale_error(value, new_options[name])
                if error > TOLERANCE:
                    faults.append(f"setRC line {number}: {layer} capacitance {value} became"
                                  f" {new_options[name]}, not times {CAP_SCALE}")
                else:
                    scaled.add(layer)
                    errors.append(error)
            elif new_options[name] != value:
                faults.append(f"setRC line {number}: {layer} {name} changed from {value} to {new_options[name]}")
    for layer in sorted(RAISED - scaled):
        faults.append(f"setRC: capacitance of {layer} not raised")
    return scaled


# ----------------------------------------------------------------------
# Ban list
# ----------------------------------------------------------------------

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Each pin's attributes are read up to the next pin or the end of the
# cell. No other group of a standard cell sets direction or function.
def cell_views(text):
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.index(")")].strip().strip('"')
        inputs = []
        outputs = []
        starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", chunk))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(chunk)
            body = chunk[start.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            if direction and direction.group(1) == "input":
                inputs.append(start.group(1))
            elif direction and direction.group(1) == "output" and function:
                outputs.append(function.group(1))
        yield name, inputs, outputs


# The kit writes every combinational function as a sum of products. An
# inverting and-or cell has only inverted literals, two products or more,
# and a product of two literals or more, which leaves out NAND and NOR.
def inverting_and_or(function, inputs):
    products = [term.strip().strip("()") for term in function.split("+")]
    literals = [[literal.strip() for literal in product.split("*")] for product in products]
    flat = [literal for product in literals for literal in product]
    if any(re.search(r"[()&|^']", literal) for literal in flat):
        raise CheckError(f"function '{function}' is not a plain sum of products")
    if not all(literal.startswith("!") for literal in flat):
        return False
    if {literal[1:].strip() for literal in flat} != set(inputs):
        return False
    return len(products) >= 2 and max(len(product) for product in literals) >= 2


def expected_bans(liberty_dir):
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*.lib*")))
    if not files:
        raise CheckError(f"no Liberty in {liberty_dir}")
    expected = {}
    for path in files:
        for name, inputs, outputs in cell_views(liberty_text(path)):
            named = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)", name)
            if not named:
                continue
            vt = VT_OF_SUFFIX[named.group(2)]
            rules = set()
            if vt == "SLVT" and DRIVE_ONE.search(named.group(1)):
                rules.add("slvt_drive1")
            if len(inputs) >= WIDE_INPUTS and len(outputs) == 1 and inverting_and_or(outputs[0], inputs):
                rules.add("aoi_oai_5in")
            expected.setdefault(name, (vt, set()))[1].update(rules)
    return expected, len(files)


def read_ban_tcl(path):
    text = "".join(read_lines(path))
    body = re.search(r"^set\s+\w+\s+\{([^}]*)\}", text, re.M)
    if not body or not re.search(r"^set_dont_use\b", text, re.M):
        raise CheckError(f"{path}: no list and set_dont_use")
    return body.group(1).split()


def check_bans(liberty_dir, list_path, tcl_path, faults):
    known, files = expected_bans(liberty_dir)
    expected = {name: view for name, view in known.items() if view[1]}
    listed = [line.strip() for line in read_lines(list_path) if line.strip()]
    if listed != sorted(set(listed)):
        faults.append(f"{list_path}: not sorted, or a name is repeated")
    if tcl_path is not None and read_ban_tcl(tcl_path) != listed:
        faults.append(f"{tcl_path}: its list differs from {list_path}")
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    for name in missing:
        faults.append(f"ban list: {name} is missing ({', '.join(sorted(expected[name][1]))})")
    for name in extra:
        faults.append(f"ban list: {name} meets neither rule")
    tally = collections.Counter((rule, vt) for vt, rules in expected.values() for rule in rules)
    return expected, set(known), tally, files


# ----------------------------------------------------------------------
# Instances of a layout
# ----------------------------------------------------------------------

# Physical-only cells (decap, filler, tap) have no Liberty view and no
# drive, so an x1 in their name is a width and they are counted apart.
def banned_instances(def_path, banned, known):
    masters = collections.Counter()
    physical = collections.Counter()
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                words = line.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                if words[2] in banned:
                    masters[words[2]] += 1
                elif words[2] not in known and re.search(r"x1_ASAP7_75t_SL$", words[2]):
                    physical[words[2]] += 1
    return masters, physical


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=platform)
    parser.add_argument("--liberty-dir")
    parser.add_argument("--generated", default="build/kit")
    parser.add_argument("--rules")
    parser.add_argument("--setrc")
    parser.add_argument("--ban-list")
    parser.add_argument("--ban-tcl")
    parser.add_argument("--only", default="rules,setrc,bans")
    parser.add_argument("--def", dest="def_file", help="count banned instances of this layout")
    parser.add_argument("--no-banned", action="store_true", help="fail on any banned instance")
    args = parser.parse_args()
    parts = set(args.only.split(","))
    faults = []
    errors = [0.0]

    if "rules" in parts:
        counts = check_rules(os.path.join(args.kit, "rcx_patterns.rules"),
                             args.rules or os.path.join(args.generated, "rcx_patterns.rules"), faults, errors)
        for layer in sorted(RAISED):
            print(f"FIGURE rules_capacitance_raised_{layer} {counts.get(layer, 0)}")
        print(f"FIGURE rules_lines_changed_elsewhere {counts.get('changed_elsewhere', 0)}")
        print(f"FIGURE rules_values_wrong_scale {counts.get('wrong_scale', 0)}")

    if "setrc" in parts:
        scaled = check_set_rc(os.path.join(args.kit, "setRC.tcl"),
                              args.setrc or os.path.join(args.generated, "setRC.tcl"), faults, errors)
        print(f"FIGURE setrc_layers_raised {len(scaled)}")

    if parts & {"rules", "setrc"}:
        print(f"FIGURE largest_rounding_error {max(errors):.1e}")

    banned = {}
    if "bans" in parts:
        tcl_path = args.ban_tcl
        if tcl_path is None and args.ban_list is None:
            tcl_path = os.path.join(args.generated, "dont_use.tcl")
        banned, known, tally, files = check_bans(args.liberty_dir or os.path.join(args.kit, "lib", "NLDM"),
                                                 args.ban_list or os.path.join(args.generated, "dont_use.txt"),
                                                 tcl_path, faults)
        print(f"FIGURE liberty_files {files}")
        for rule, vt in sorted(tally):
            print(f"FIGURE banned_{rule}_{vt} {tally[(rule, vt)]}")
        print(f"FIGURE banned_cells {len(banned)}")

    if args.def_file:
        if not banned:
            raise CheckError("--def needs the ban list check")
        masters, physical = banned_instances(args.def_file, banned, known)
        for master, count in sorted(masters.items()):
            print(f"FIGURE banned_instances_{master} {count}")
        print(f"FIGURE banned_instances {sum(masters.values())}")
        for master, count in sorted(physical.items()):
            print(f"note: {count} instances of {master}, physical only, not banned")
        if args.no_banned and masters:
            faults.append(f"{args.def_file}: {sum(masters.values())} banned instances")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    print("check_kit_update: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_kit_update: ERROR {error}")
        sys.exit(2)
