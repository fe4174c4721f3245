#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2_spacing.py : TopMetal2 wide-line spacing check (TM2.bR)
# ----------------------------------------------------------------------------
import argparse
import os
import sys

# ============================================================================
# Rule TM2.bR of the SG13G2 layout rules
# ============================================================================
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM   = 50.0

LAYER      = "TopMetal2"
GDS_LAYER  = (134, 0)
GDS_IND    = (27, 0)
TECH_LEF   = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


def finish(code):
    # openroad -python turns every SystemExit into status 1 with a traceback
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"tm2_spacing: FAIL, {message}")
    finish(2)


try:
    import klayout.db as kdb
except ImportError:
    fail("the klayout Python module is not available")


# ============================================================================
# Readers
# ============================================================================
# Each reader returns the database unit in um, a list of (net, region)
# holding the TopMetal2 shapes in database units, and the inductor keep-out.

def read_odb(path):
    try:
        import odb
    except ImportError:
        fail("an .odb needs openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    layer = database.getTech().findLayer(LAYER)
    if layer is None:
        fail(f"{path} has no layer {LAYER}")

    nets = []
    for net in block.getNets():
        region = kdb.Region()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer() == layer:
                        region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for cut in via.getBoxes():
                    if cut.getTechLayer() == layer:
                        region.insert(kdb.Box(x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax()))
        if not region.is_empty():
            nets.append((net.getName(), region))
    return 1.0 / block.getDbUnitsPerMicron(), nets, kdb.Region()


def read_def(path, lef):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [lef]
    config.produce_net_names = True
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    layout = kdb.Layout()
    layout.read(path, options)
    top = layout.top_cell()

    by_net = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).name != LAYER:
            continue
        for shape in top.begin_shapes_rec(index):
            polygon = shape.shape().polygon.transformed(shape.trans())
            net = shape.shape().property(1) or "-"
            by_net.setdefault(net, kdb.Region()).insert(polygon)
    return layout.dbu, sorted(by_net.items()), kdb.Region()


def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    metal = layout.find_layer(*GDS_LAYER)
    if metal is None:
        return layout.dbu, [], kdb.Region()
    # Insert copies the shapes; a region built on the iterator would lose
    # them with the layout.
    region = kdb.Region()
    region.insert(top.begin_shapes_rec(metal))
    keep_out = kdb.Region()
    inductor = layout.find_layer(*GDS_IND)
    if inductor is not None:
        keep_out.insert(top.begin_shapes_rec(inductor))
    return layout.dbu, [("-", region)], keep_out


# ============================================================================
# Check
# ============================================================================

def parallel_run(pair):
    first = pair.first
    second = pair.second
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    ends = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
            for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


def named(names):
    # Via shapes read from a DEF carry no net name
    names = set(names)
    if len(names) > 1:
        names.discard("-")
    return sorted(names)


def nets_at(edge, nets):
    probe = kdb.Region(kdb.Box(edge.p1, edge.p2).enlarged(1, 1))
    return named(name for name, region in nets if not (region & probe).is_empty())


def main():
    parser = argparse.ArgumentParser(description="TM2.bR on the TopMetal2 special wiring of a layout")
    parser.add_argument("layout", help="an .odb (openroad -python), a .def or a .gds")
    parser.add_argument("--lef", help="technology LEF for a .def (default: the platform's)")
    arguments = parser.parse_args()

    path = arguments.layout
    if not os.path.isfile(path):
        fail(f"{path} not found")

    if path.endswith(".odb"):
        dbu, nets, keep_out = read_odb(path)
        source = "special wiring"
    elif path.endswith(".def") or path.endswith(".def.gz"):
        lef = arguments.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECH_LEF)
        if not os.path.isfile(lef):
            fail(f"technology LEF {lef} not found")
        dbu, nets, keep_out = read_def(path, lef)
        source = "DEF wiring"
    elif path.endswith(".gds") or path.endswith(".gds.gz"):
        dbu, nets, keep_out = read_gds(path)
        source = f"GDS layer {GDS_LAYER[0]}/{GDS_LAYER[1]}"
    else:
        fail(f"{path}: unknown format")

    metal = kdb.Region()
    for _, region in nets:
        metal += region
    metal.merge()
    if metal.is_empty():
        fail(f"{path} has no {LAYER} shape in its {source}")

    # The wide part is what survives an undersize by half the width. Shielding
    # is off because the edges that a wide part shares with its own line
    # would otherwise hide every pair (KLayout 0.30 then finds nothing between
    # two 10 um lines 3 um apart). Lines at least 2 um wide and 2 um apart
    # cannot put a third line inside a 5 um gap, so no pair is lost.
    half = round(WIDTH_UM / 2.0 / dbu)
    wide = (metal - keep_out).sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), shielded=False,
                                   min_projection=round(RUN_UM / dbu) + 1)

    print(f"tm2_spacing: {path}, {source}")
    print(f"tm2_spacing: {metal.count()} {LAYER} polygons, {wide.count()} wide parts, "
          f"nets {' '.join(named(name for name, _ in nets))}")
    print(f"tm2_spacing: rule TM2.bR, space at least {SPACE_UM:.3f} um where one line is wider than "
          f"{WIDTH_UM:.3f} um and the parallel run exceeds {RUN_UM:.3f} um")

    # A pair of two wide lines is found once from each side
    violations = []
    seen = set()
    for pair in pairs.each():
        key = tuple(sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                           for edge in (pair.first, pair.second)))
        if key in seen:
            continue
        seen.add(key)
        box = pair.bbox()
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                           pair.distance() * dbu, parallel_run(pair) * dbu,
                           nets_at(pair.first, nets), nets_at(pair.second, nets)))
    violations.sort()

    if violations:
        print(f"tm2_spacing: {'space um':>9} {'run um':>9}  {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}  nets")
    for left, bottom, right, top, space, run, first, second in violations:
        print(f"tm2_spacing: {space:9.3f} {run:9.3f}  {left:9.3f} {bottom:9.3f} {right:9.3f} {top:9.3f}  "
              f"{','.join(first) or '-'} / {','.join(second) or '-'}")

    if violations:
        print(f"tm2_spacing: FAIL, {len(violations)} pairs closer than {SPACE_UM:.3f} um")
        finish(1)
    print("tm2_spacing: PASS, no pair breaks TM2.bR")
    finish(0)


main()
