#!/usr/bin/env python3
# ======================================================================
# compare_masks.py    Mask layers that differ between two GDS files
# ======================================================================

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[0-8])$")
SOURCE = re.compile(r"^(\d+)/(\d+)")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")

# The stream-out puts the DEF's placement blockages and region fences on
# these two layers, which the kit's map does not number.
STREAM_LAYERS = {(31, 0): "placement-blockage-layer", (32, 0): "region-layer"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Layer map of the kit's KLayout technology
# ----------------------------------------------------------------------

def only_file(folder, suffix):
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(suffix))
    if len(paths) != 1:
        raise Unreadable("%s holds %d %s files, expected one" % (folder, len(paths), suffix))
    return paths[0]


def read_layer_map(folder):
    if not os.path.isdir(folder):
        raise Unreadable("no technology folder %s" % folder)
    names = {}
    properties = only_file(folder, ".lyp")
    technology = only_file(folder, ".lyt")
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = SOURCE.match((entry.findtext("source") or "").strip())
            name = (entry.findtext("name") or "").strip()
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("cannot read the layer map: %s" % error)

    # Layers that only the LEF/DEF map names, such as the die area
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise Unreadable("%s has no LEF/DEF reader options" % technology)
    for name, layer, datatype in MAP_ENTRY.findall(lefdef.findtext("layer-map") or ""):
        names.setdefault((int(layer), int(datatype)), name)
    for key, tag in STREAM_LAYERS.items():
        name = (lefdef.findtext(tag) or "").strip()
        if not name:
            raise Unreadable("%s names no %s" % (technology, tag))
        names.setdefault(key, name)
    if len(names) < 40:
        raise Unreadable("only %d layers named in %s" % (len(names), folder))
    return names


def layer_class(name):
    stem = re.split(r"[\s.]", name, 1)[0]
    return "metal" if METAL.match(stem) else "base"


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable("no file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable("%s has %d top cells, expected one" % (path, len(tops)))
    return layout


def used_layers(layout):
    top = layout.top_cell()
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


# ----------------------------------------------------------------------
# Flat comparison of one layer
# ----------------------------------------------------------------------

LAYOUTS = []


def flat_shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), collections.Counter()
    top = layout.top_cell()
    labels = collections.Counter((text.string, text.x, text.y)
                                 for text in db.Texts(top.begin_shapes_rec(index)).each())
    return db.Region(top.begin_shapes_rec(index)), labels


def compare_layer(key):
    (region_a, labels_a), (region_b, labels_b) = (flat_shapes(layout, key) for layout in LAYOUTS)
    counts = (region_a.count() + sum(labels_a.values()), region_b.count() + sum(labels_b.values()))
    xor = region_a ^ region_b
    moved_labels = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
    return key, counts, xor.count() + moved_labels, xor.area()


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="mask layers that differ between two GDS files")
    parser.add_argument("reference", help="GDS taken as the reference")
    parser.add_argument("candidate", help="GDS compared with it")
    parser.add_argument("--tech-dir", default=os.path.join(flow_home, "platforms", "asap7", "KLayout"),
                        help="KLayout technology folder with the layer map")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    args = parser.parse_args()
    start = time.time()

    try:
        names = read_layer_map(args.tech_dir)
        LAYOUTS.extend(read_gds(path) for path in (args.reference, args.candidate))
        units = [layout.dbu for layout in LAYOUTS]
        if abs(units[0] - units[1]) > 1e-12:
            raise Unreadable("database units differ: %g and %g um" % tuple(units))
        keys = used_layers(LAYOUTS[0]) | used_layers(LAYOUTS[1])
        unnamed = sorted(key for key in keys if key not in names)
        if unnamed:
            raise Unreadable("layers not in the map: " + " ".join("%d/%d" % key for key in unnamed))
    except Unreadable as error:
        print("ERROR  %s" % error)
        print("compare_masks: FAIL, input unreadable")
        sys.exit(2)

    # Each layer in a forked worker that shares the read layouts. The
    # front-end layers come first in layer order and are the largest flat.
    try:
        with ProcessPoolExecutor(max(1, args.jobs), multiprocessing.get_context("fork")) as pool:
            results = sorted(pool.map(compare_layer, sorted(keys)))
    except Exception as error:
        print("ERROR  the comparison stopped: %s" % error)
        print("compare_masks: FAIL, the comparison did not finish")
        sys.exit(2)

    print("compare_masks: %s against %s, %d layers, %.1f s"
          % (args.candidate, args.reference, len(results), time.time() - start))
    differing = []
    for key, counts, xor_count, xor_area in results:
        if xor_count == 0 and counts[0] == counts[1]:
            continue
        if not differing:
            print("%-8s %-24s %-6s %10s %10s %8s %14s" % ("layer", "name", "class", "reference",
                                                         "candidate", "xor", "xor_area_um2"))
        name = names[key]
        differing.append((key, name, layer_class(name)))
        print("%-8s %-24s %-6s %10d %10d %8d %14.4f" % ("%d/%d" % key, name, layer_class(name),
                                                       counts[0], counts[1], xor_count,
                                                       xor_area * units[0] ** 2))
    base = [entry for entry in differing if entry[2] == "base"]
    print("FIGURE layers_compared %d" % len(results))
    print("FIGURE layers_differing %d" % len(differing))
    print("FIGURE base_layers_differing %d" % len(base))
    for key, name, _ in base:
        print("FAIL   base layer %d/%d (%s) differs" % (key + (name,)))
    if base:
        print("compare_masks: FAIL, %d base layer%s differ%s"
              % (len(base), "" if len(base) == 1 else "s", "s" if len(base) == 1 else ""))
        sys.exit(1)
    if differing:
        print("compare_masks: PASS, metal only (%s)"
              % " ".join(sorted({name.split()[0].split(".")[0] for _, name, _ in differing})))
    else:
        print("compare_masks: PASS, no layer differs")


if __name__ == "__main__":
    main()
