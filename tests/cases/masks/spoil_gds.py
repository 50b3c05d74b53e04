#!/usr/bin/env python3
# ======================================================================
# spoil_gds.py    Copies of a layout with one shape changed
# ======================================================================

import argparse
import os
import re
import sys

import klayout.db as db

UNNAMED_LAYER = (200, 0)
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def layer_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def moved_is_new(shapes, shape, offset):
    """The moved shape must not land on an equal shape of the layer."""
    moved = shape.polygon.moved(offset)
    return all(other.polygon != moved for other in shapes.each_overlapping(moved.bbox()))


# ----------------------------------------------------------------------
# One routing segment of the top cell moved by a track
# ----------------------------------------------------------------------

def move_wire(source, target, key, step):
    layout, top = read(source)
    index = layout.find_layer(*key)
    if index is None:
        sys.exit("spoil_gds: no layer %d/%d in %s" % (key + (source,)))
    shapes = top.shapes(index)
    offset = db.Vector(0, step)
    chosen = None
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
        if moved_is_new(shapes, shape, offset):
            chosen = shape
            break
    if chosen is None:
        sys.exit("spoil_gds: no %d/%d shape in the top cell can be moved" % key)
    print("metal: %d/%d shape at %s moved by %d units" % (key + (chosen.bbox(), step)))
    chosen.transform(db.Trans(offset))
    layout.write(target)


# ----------------------------------------------------------------------
# One front-end shape moved inside a copy of one instance's cell
# ----------------------------------------------------------------------

def move_cell_shape(source, target, key, step):
    layout, top = read(source)
    index = layout.find_layer(*key)
    if index is None:
        sys.exit("spoil_gds: no layer %d/%d in %s" % (key + (source,)))
    offset = db.Vector(0, step)
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if PHYSICAL.match(cell.name) or cell.child_cells() or cell.shapes(index).is_empty():
            continue
        shape = next(iter(cell.shapes(index).each()))
        if moved_is_new(cell.shapes(index), shape, offset):
            chosen = instance
            polygon = shape.polygon
            break
    if chosen is None:
        sys.exit("spoil_gds: no instance of the top cell has a %d/%d shape" % key)

    cell = chosen.cell
    copy = layout.cell(layout.add_cell(cell.name + "_moved"))
    copy.copy_shapes(cell)
    next(shape for shape in copy.shapes(index).each() if shape.polygon == polygon).transform(db.Trans(offset))
    chosen.cell_index = copy.cell_index()
    print("base: %d/%d shape moved by %d units in a copy of %s at %s"
          % (key + (step, cell.name, chosen.trans.disp)))
    layout.write(target)


# ----------------------------------------------------------------------
# One box on a layer that the map does not name
# ----------------------------------------------------------------------

def add_unnamed(source, target):
    layout, top = read(source)
    box = top.bbox()
    top.shapes(layout.layer(*UNNAMED_LAYER)).insert(db.Box(box.left, box.bottom,
                                                           box.left + 400, box.bottom + 400))
    print("unnamed: one box on %d/%d" % UNNAMED_LAYER)
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="copies of a layout with one shape changed")
    parser.add_argument("gds", help="layout to copy")
    parser.add_argument("out_dir")
    parser.add_argument("--metal-layer", type=layer_pair, default=(20, 0))
    parser.add_argument("--metal-step", type=int, default=144, help="database units, one M2 track")
    parser.add_argument("--base-layer", type=layer_pair, default=(11, 0))
    parser.add_argument("--base-step", type=int, default=108, help="database units, one fin pitch")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    move_wire(args.gds, os.path.join(args.out_dir, "metal.gds"), args.metal_layer, args.metal_step)
    move_cell_shape(args.gds, os.path.join(args.out_dir, "base.gds"), args.base_layer, args.base_step)
    add_unnamed(args.gds, os.path.join(args.out_dir, "unnamed.gds"))


if __name__ == "__main__":
    main()
