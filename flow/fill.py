#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py : Activ, GatPoly and Metal1 to Metal5 fill of the chip GDS
# ----------------------------------------------------------------------------
import argparse
import multiprocessing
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

# Metal(n) fill in the free space of the whole chip, after the Metal1 bars of
# the filler cells: the GDS layer, whether its tracks run horizontally, and
# the space between bars. MFil.b is 0.42 um in the layout rules but 0.6 um in
# the kit's rule values; these bars keep the larger. Metal4 and Metal5 bars
# stand further apart: at 0.6 um their global density passes the 60% of Mn.k.
METAL_LAYERS = {
    "Metal1": (8,  True,  0.6),
    "Metal2": (10, False, 0.6),
    "Metal3": (30, True,  0.6),
    "Metal4": (50, False, 1.0),
    "Metal5": (67, True,  1.2),
}
METAL_SPACE_TO_METAL  = 0.42  # MFil.c
METAL_SPACE_TO_TRANS  = 1.0   # MFil.d
METAL_NOFILL          = ((23, "nofill"), (24, "slit"))
NO_METAL_FILLER       = (160, 0)
TRANS                 = (26, 0)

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

# Metal(n) bars: MFil.a1 wide, along the tracks, at most MFil.a2 long. Four
# free tracks leave room for one bar.
METAL_WIDTH    = 1.0
METAL_LENGTHS  = (5.0, 2.0, 1.0)

# Metal fill runs per tile in worker processes. Tiles keep their fill half
# MFil.b inside their edges, so neighbours need no seam check.
METAL_TILE     = 200.0
METAL_WORKERS  = 3

# Every fill shape lies on the 5 nm drawing grid (rule 3.1).
DRAWING_GRID   = 0.005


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


def on_grid(layout, value):
    grid = to_dbu(layout, DRAWING_GRID)
    return int(round(value / grid)) * grid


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
# Metal(n) fill per tile
# ============================================================================

# Set before the workers fork, which share them
source = {}


def metal_tile(task):
    name, x, y = task
    layout, top = source["layout"], source["top"]
    number, horizontal, space_to_fill = METAL_LAYERS[name]
    half = space_to_fill / 2
    tile = kdb.DBox(x, y, x + METAL_TILE, y + METAL_TILE).to_itype(layout.dbu)
    search = tile.enlarged(to_dbu(layout, 2.0), to_dbu(layout, 2.0))

    # A bar sits half the fill spacing inside its frame. Where a rule asks
    # less than that, the frame still keeps off the shape, since shrinking a
    # narrow wire would let a frame cover it. Each bar is later moved onto
    # the drawing grid, by up to half a grid step, which the keep-out adds.
    spaces = {(number, 0): METAL_SPACE_TO_METAL, (number, 22): space_to_fill, TRANS: METAL_SPACE_TO_TRANS}
    area = source["inside"] & kdb.Region(tile)
    for layer, space in spaces.items():
        keep = max(space - half, 0.0) + DRAWING_GRID
        area -= flat(layout, top, layer, search).sized(to_dbu(layout, keep))
    for datatype, _ in METAL_NOFILL:
        area -= flat(layout, top, (number, datatype), search)
    area -= flat(layout, top, NO_METAL_FILLER, search)

    # Fill cells of this task only; the parent places the same positions
    placed = []
    for length in METAL_LENGTHS:
        if area.is_empty():
            break
        width, height = (length, METAL_WIDTH) if horizontal else (METAL_WIDTH, length)
        cell = layout.create_cell(f"tile_{name}_{x:g}_{y:g}_{length:g}")
        cell.shapes(layout.layer(number, 22)).insert(to_box(layout, (0.0, 0.0, width, height)))
        _, area = place(top, area, cell, to_box(layout, (-half, -half, width + half, height + half)))
        for parent in cell.each_parent_inst():
            array = parent.child_inst().cell_inst
            placed.append((length, array.trans.disp.x, array.trans.disp.y,
                           array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
        layout.delete_cell(cell.cell_index())
    return name, placed


def metal_fill(layout, top, inside, die_area):
    # Tiles from the die origin, as the density windows
    box = top.dbbox()
    tasks = []
    for name in METAL_LAYERS:
        x = box.left
        while x < box.right:
            y = box.bottom
            while y < box.top:
                tasks.append((name, x, y))
                y += METAL_TILE
            x += METAL_TILE
    source.update(layout=layout, top=top, inside=inside)
    with multiprocessing.get_context("fork").Pool(METAL_WORKERS) as pool:
        results = pool.map(metal_tile, tasks, chunksize=1)

    cells = {}
    counts = {}
    for name, placed in results:
        number, horizontal, _ = METAL_LAYERS[name]
        for length, x, y, ax, ay, bx, by, na, nb in placed:
            if (name, length) not in cells:
                width, height = (length, METAL_WIDTH) if horizontal else (METAL_WIDTH, length)
                shapes = [((number, 22), (0.0, 0.0, width, height))]
                cells[(name, length)] = (make_cell(layout, f"sitiawan_fill_{name.lower()}_bar_{length:g}", shapes), shapes)
            x, y = on_grid(layout, x), on_grid(layout, y)
            top.insert(kdb.CellInstArray(cells[(name, length)][0].cell_index(), kdb.Trans(kdb.Vector(x, y)),
                                         kdb.Vector(ax, ay), kdb.Vector(bx, by), na, nb))
            counts[(name, length)] = counts.get((name, length), 0) + na * nb
    for (name, length), (cell, shapes) in sorted(cells.items()):
        report(layout, name.lower(), counts[(name, length)], shapes, die_area)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Activ, GatPoly and Metal1 to Metal5 fill of a chip GDS")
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

    # Metal1 to Metal5 over the chip
    metal_fill(layout, top, inside.sized(-to_dbu(layout, SEAL_SPACE)), die_area)

    layout.write(arguments.output)
    print(f"fill: wrote {arguments.output} in {time.time() - start:.0f} s")
    finish(0)


if __name__ == "__main__":
    main()
