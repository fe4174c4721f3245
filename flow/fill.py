#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py : Activ, GatPoly and Metal1 fill of the chip GDS
# ----------------------------------------------------------------------------
import argparse
import os
import sys
import time


def finish(code):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"fill: FAIL, {message}")
    finish(2)


try:
    import klayout.db as kdb
except ImportError:
    fail("the klayout Python module is not available")


# ============================================================================
# Layers and fill rules of the SG13G2 layout rules (um)
# ============================================================================

EDGE_SEAL     = (39, 0)
ACTIV_FILL    = (1, 22)
GATPOLY_FILL  = (5, 22)
METAL1_FILL   = (8, 22)

# Layers that only wiring and vias use; a cell with nothing else is a via.
WIRING_LAYERS = {8, 10, 19, 29, 30, 49, 50, 63, 66, 67, 125, 126, 133, 134, 189}

# Distance from an Activ or GatPoly fill shape to each layer, the larger of
# the two rules where both apply; 0 keeps the fill off the shapes only. The
# table holds for shapes drawn in the top cell. A placed cell is kept out
# whole, its bounding box grown by the largest distance, so that no cell's
# shapes are flattened.
FEOL_SPACE = {
    (1, 0):   1.1,   # AFil.c1, GFil.d
    (1, 22):  1.0,   # AFil.b
    (1, 23):  0.0,   # Activ:nofill
    (5, 0):   1.1,   # AFil.c, GFil.d
    (5, 22):  0.8,   # GFil.c
    (5, 23):  0.0,   # GatPoly:nofill
    (6, 0):   1.1,   # AFil.c, GFil.d
    (7, 21):  1.1,   # GFil.d
    (14, 0):  1.1,   # GFil.d
    (26, 0):  1.1,   # AFil.e, GFil.f
    (28, 0):  1.1,   # GFil.d
    (31, 0):  1.1,   # AFil.d, GFil.e
    (32, 0):  1.1,   # AFil.d, GFil.e
    (46, 21): 1.5,   # AFil.i
}
FEOL_CELL_SPACE = max(FEOL_SPACE.values())
SEAL_SPACE      = 4.9   # Seal.b

METAL1_SPACE = {
    (8, 0):   0.42,  # M1Fil.c
    (8, 22):  0.42,  # M1Fil.b
    (8, 23):  0.0,   # Metal1:nofill
    (8, 24):  0.0,   # Metal1:slit
    (26, 0):  1.0,   # M1Fil.d
    (160, 0): 0.0,   # NoMetFiller
}

# ============================================================================
# Fill cells (um)
# ============================================================================

# Dummy transistor: a GatPoly strip across an Activ square, 0.2 um past its
# edges (GFil.j), every shape within the widths of AFil.a and GFil.a. The
# pitch keeps AFil.b at 1.0 um and GFil.c at 0.8 um, and each shape sits at
# least half its space inside the cell box, so boxes of neighbouring cells may
# touch.
ACTIV_BOX      = (0.0, 0.0, 4.0, 4.0)
GATPOLY_BOX    = (-0.2, 1.0, 4.2, 3.0)
FEOL_BOX       = (-0.6, -0.5, 4.6, 4.5)
FEOL_INSET     = 0.4

# Metal1 bars in the filler cells between the rails: 2.5 um high, and as long
# as MFil.a2 allows, then shorter ones for what is left. Boxes carry half of
# M1Fil.b on each side.
METAL1_HEIGHT  = 2.5
METAL1_LENGTHS = (4.5, 2.0, 1.0)
METAL1_INSET   = 0.21


# ============================================================================
# Helpers
# ============================================================================

def to_box(layout, values):
    return kdb.DBox(*values).to_itype(layout.dbu)


def to_dbu(layout, value):
    return int(round(value / layout.dbu))


def flat(layout, cell, layer, search=None):
    # Without a search region only the cell's own shapes
    index = layout.find_layer(*layer)
    region = kdb.Region()
    if index is None:
        return region
    if search is None:
        region.insert(cell.shapes(index))
    else:
        region.insert(kdb.RecursiveShapeIterator(layout, cell, index, search, True))
    return region


def grown(layout, cell, spaces, inset, search=None):
    # Each layer grown by its distance, less the part of it that the inset of
    # the fill shapes in their cell box already gives
    region = kdb.Region()
    for layer, space in spaces.items():
        shapes = flat(layout, cell, layer, search)
        if not shapes.is_empty():
            region += shapes.sized(to_dbu(layout, max(space - inset, 0.0)))
    return region.merged()


def make_cell(layout, name, shapes):
    if layout.has_cell(name):
        fail(f"the layout already holds a cell {name}")
    cell = layout.create_cell(name)
    for layer, values in shapes:
        cell.shapes(layout.layer(*layer)).insert(to_box(layout, values))
    return cell


def place(top, area, cell, frame):
    # Local origins per polygon are safe: the boxes of two fills never overlap
    step_x = kdb.Vector(frame.width(), 0)
    step_y = kdb.Vector(0, frame.height())
    parts = kdb.Region()
    untouched = kdb.Region()
    top.fill_region(area, cell.cell_index(), frame, step_x, step_y, None, parts, kdb.Vector(), untouched)
    placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return placed, parts + untouched


def report(layout, name, placed, shapes, die_area):
    for layer, values in shapes:
        added = placed * to_box(layout, values).area() * layout.dbu ** 2
        print(f"fill: {name:<8} {placed:>8} cells, layer {layer[0]}/{layer[1]} "
              f"{added / 1e6:7.4f} mm2, {100.0 * added / die_area:5.2f}% of the die")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Activ, GatPoly and Metal1 fill of a chip GDS")
    parser.add_argument("input", help="GDS with the seal ring, unfilled or metal-filled")
    parser.add_argument("output", help="filled GDS")
    parser.add_argument("--filler", default="sg13g2_fill_", help="name prefix of the row filler cells")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.input):
        fail(f"{arguments.input} not found")
    start = time.time()

    layout = kdb.Layout()
    layout.read(arguments.input)
    if len(layout.top_cells()) != 1:
        fail(f"{arguments.input} holds {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    die_area = top.dbbox().area()

    # Seal ring
    seal = kdb.Region(top.begin_shapes_rec(layout.find_layer(*EDGE_SEAL))) \
        if layout.find_layer(*EDGE_SEAL) is not None else kdb.Region()
    inside = seal.holes()
    if inside.is_empty():
        fail(f"{arguments.input} has no EdgeSeal ring around the chip")

    # Cell outlines
    wiring = {index for index in layout.layer_indexes() if layout.get_info(index).layer in WIRING_LAYERS}
    seal_index = layout.find_layer(*EDGE_SEAL)
    outline_index = layout.find_layer(189, 4)
    blocking = {}
    outlines = kdb.Region()
    fillers = kdb.Region()
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in blocking:
            cell = inst.cell
            used = {layer for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
            blocking[index] = seal_index not in used and not used <= wiring
        if not blocking[index]:
            continue
        outlines.insert(inst.bbox())
        if inst.cell.name.startswith(arguments.filler):
            frame = inst.cell.bbox(outline_index) if outline_index is not None else inst.cell.bbox()
            fillers.insert(frame.transformed(inst.cplx_trans))
    outlines.merge()
    fillers.merge()
    if outlines.is_empty():
        fail(f"{arguments.input} places no cell")
    print(f"fill: {arguments.input}, {sum(blocking.values())} cell masters kept out, "
          f"{fillers.area() * layout.dbu ** 2 / 1e6:.4f} mm2 of row filler cells")

    # Activ and GatPoly
    inset = to_dbu(layout, FEOL_INSET)
    area = inside.sized(-to_dbu(layout, SEAL_SPACE) + inset)
    area -= outlines.sized(to_dbu(layout, FEOL_CELL_SPACE) - inset)
    area -= grown(layout, top, FEOL_SPACE, FEOL_INSET)
    shapes = [(ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)]
    cell = make_cell(layout, "sitiawan_fill_activ", shapes)
    placed, _ = place(top, area, cell, to_box(layout, FEOL_BOX))
    report(layout, "activ", placed, shapes, die_area)

    # Metal1 in the filler cells
    area = fillers & inside.sized(-to_dbu(layout, SEAL_SPACE))
    area -= grown(layout, top, METAL1_SPACE, METAL1_INSET, fillers.sized(to_dbu(layout, 2.0)))
    for length in METAL1_LENGTHS:
        shapes = [(METAL1_FILL, (0.0, 0.0, length, METAL1_HEIGHT))]
        cell = make_cell(layout, f"sitiawan_fill_metal1_{length:g}".replace(".", "p"), shapes)
        frame = (-METAL1_INSET, -METAL1_INSET, length + METAL1_INSET, METAL1_HEIGHT + METAL1_INSET)
        placed, area = place(top, area, cell, to_box(layout, frame))
        report(layout, "metal1", placed, shapes, die_area)

    layout.write(arguments.output)
    print(f"fill: wrote {arguments.output} in {time.time() - start:.0f} s")
    finish(0)


if __name__ == "__main__":
    main()
