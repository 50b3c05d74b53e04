#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py    Vt mix, size and kit-update ban count
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 0.28
BANNED_LIMIT = 0.03
SIZE_BAND = (0.5, 1.5)

# Kit-update ban: inverting and-or cells by name, inputs counted from the LEF
AND_OR_INVERT = re.compile(r"^(AOI|OAI)\d|^[AO]\d(?:[AO]\d)*[AO]\d*I")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

def read_lef_cells(lef_dir):
    cells = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF in {lef_dir}")
    for path in files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "inputs": 0}
                    cells[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        macro["inputs"] += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def transition_slope(text, cell):
    """Mean output transition per fF of load (ps/fF) at mid input slew."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    slopes = []
    for kind in ("rise_transition", "fall_transition"):
        table = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"[^\"]*\"\);"
                          r"\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);",
                          body, re.S)
        if not table:
            return None
        loads = [float(x) for x in table.group(1).split(",")]
        rows = re.findall(r"\"([^\"]*)\"", table.group(2))
        row = [float(x) for x in rows[len(rows) // 2].split(",")]
        slopes.append((row[-1] - row[0]) / (loads[-1] - loads[0]))
    return sum(slopes) / len(slopes)


def x1p_drive_one(liberty_dir):
    """Return the SLVT x1p* cells whose Liberty drive matches their x1 sibling."""
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_SLVT_SS_*.lib*")))
    if not files:
        raise CheckError(f"no SLVT SS Liberty in {liberty_dir}")
    drive_one = set()
    for path in files:
        with open_text(path) as liberty:
            text = liberty.read()
        for cell in sorted(set(re.findall(r"cell \((\w+x1p\d+" + SLVT_SUFFIX + r")\)", text))):
            sibling = re.sub(r"x1p\d+_", "x1_", cell)
            own = transition_slope(text, cell)
            reference = transition_slope(text, sibling)
            if own is None or reference is None:
                raise CheckError(f"no transition table for {cell} or {sibling} in {path}")
            ratio = reference / own
            verdict = "counted as drive 1" if ratio < 1.25 else "not drive 1"
            print(f"note: {cell} drives {ratio:.2f}x {sibling} (Liberty), {verdict}")
            if ratio < 1.25:
                drive_one.add(cell)
    return drive_one


# ----------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------

def read_def_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot parse component '{' '.join(words[:6])}'")
        placed = "PLACED" in words or "FIXED" in words
        components.append((words[1], words[2], placed))
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components, header says {declared}")
    return components


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--planned", type=int, required=True,
                        help="planned placed instances, taps included")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib", "NLDM"))
    args = parser.parse_args()

    lef = read_lef_cells(args.lef_dir)
    drive_one = x1p_drive_one(args.liberty_dir)
    components = read_def_components(args.def_file)

    # Sort instances by LEF class
    counted = []
    taps = 0
    unplaced = 0
    for name, master, placed in components:
        if master not in lef:
            raise CheckError(f"{name}: master {master} is in no LEF")
        cell_class = lef[master]["class"] or ""
        if not cell_class.startswith("CORE"):
            continue
        if not placed:
            unplaced += 1
        if cell_class == "CORE WELLTAP":
            taps += 1
        elif cell_class != "CORE SPACER":
            counted.append(master)
    if not counted:
        raise CheckError("no standard cells counted")
    if unplaced:
        raise CheckError(f"{unplaced} standard cells are not placed")

    print("note: counted cells are LEF class CORE less SPACER (fill, decap) and WELLTAP (tap),"
          " taps are added back for the size ratio")
    print("note: AOI/OAI cells are AOI*, OAI* and the compound A/O inverting cells,"
          " with inputs counted from the LEF")

    slvt = [m for m in counted if m.endswith(SLVT_SUFFIX)]
    weak_slvt = [m for m in slvt if re.search(r"x1_", m) or m in drive_one]
    wide_aoi = [m for m in counted
                if AND_OR_INVERT.match(m) and lef[m]["inputs"] >= 5]
    banned = len(weak_slvt) + len(wide_aoi)
    placed_instances = len(counted) + taps

    figures = [
        ("std_cells", len(counted), None),
        ("tap_cells", taps, None),
        ("placed_instances", placed_instances, None),
        ("size_ratio", round(placed_instances / args.planned, 3), SIZE_BAND),
        ("slvt_cells", len(slvt), None),
        ("slvt_share", round(len(slvt) / len(counted), 4), (0, SLVT_LIMIT)),
        ("banned_slvt_drive1", len(weak_slvt), None),
        ("banned_aoi_oai_5in", len(wide_aoi), None),
        ("banned_share", round(banned / len(counted), 4), (0, BANNED_LIMIT)),
    ]
    misses = 0
    for name, value, band in figures:
        print(f"FIGURE {name} {value}")
        if band and not band[0] <= value <= band[1]:
            print(f"MISS {name} {value} outside [{band[0]}, {band[1]}]")
            misses += 1
    print("check_cells: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_cells: ERROR {error}")
        sys.exit(2)
