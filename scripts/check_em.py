#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py : supply-grid current density against the LEF limits
# ----------------------------------------------------------------------------
import argparse
import glob
import math
import os
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG    = os.path.join(ROOT, "signoff/sitiawan_rip.toml")
IR_DIR    = os.path.join(ROOT, "build/signoff/sitiawan_rip/ir")
TECH_LEF  = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
BUCKET    = 20000
LISTED    = 20
VIA_REACH = 5.0


def finish(code):
    # openroad -python turns every SystemExit into status 1 with a traceback
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"em: FAIL, {message}")
    finish(2)


try:
    import odb
except ImportError:
    fail("run with openroad -python, which provides the odb module")


# ============================================================================
# Limits from the technology LEF
# ============================================================================
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and
# in mA per cut on a cut layer. Only the single-value form is read.

def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "UNITS" and layer is None:
            continue
        if words[0] == "CURRENT" and layer is None:
            fail(f"{path}:{number}: a CURRENT unit is not supported")
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = words[1]
            continue
        if layer is None:
            continue
        if words[:2] == ["END", layer]:
            layer = None
        elif words[0] == "TYPE":
            kinds[layer] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{path}:{number}: unsupported DCCURRENTDENSITY form: {text}")
            try:
                limits[layer] = float(words[2])
            except ValueError:
                fail(f"{path}:{number}: unparsable DCCURRENTDENSITY: {text}")
    if not limits:
        fail(f"{path} holds no DCCURRENTDENSITY")
    return limits, kinds


# ============================================================================
# Supply geometry of one net
# ============================================================================

def buckets(box):
    for gx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for gy in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield gx, gy


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class NetGeometry:
    def __init__(self, net):
        self.net = net
        self.wires = {}
        self.vias = {}
        self.via_list = []
        self.pins_loaded = False
        via_cache = {}

        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    self.add_wire(box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                key = (box.getTechVia() is not None, via.getName())
                if key not in via_cache:
                    via_cache[key] = (via.getBottomLayer().getName(), via.getTopLayer().getName(),
                                      [(shape.getTechLayer().getName(), shape.getTechLayer().getType(),
                                        shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                                       for shape in via.getBoxes()])
                bottom, top, shapes = via_cache[key]
                x, y = box.getViaXY()
                cuts = []
                for name, kind, left, low, right, high in shapes:
                    absolute = (x + left, y + low, x + right, y + high)
                    if kind == "CUT":
                        cuts.append(absolute)
                    else:
                        self.add_wire(name, absolute)
                self.add_via(bottom, top, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), (x, y), cuts)

    def add_wire(self, layer, box):
        grid = self.wires.setdefault(layer, {})
        for cell in buckets(box):
            grid.setdefault(cell, []).append(box)

    def add_via(self, bottom, top, box, center, cuts):
        index = len(self.via_list)
        self.via_list.append((box, center, cuts))
        grid = self.vias.setdefault((bottom, top), {})
        for cell in buckets(box):
            grid.setdefault(cell, []).append(index)

    def load_pins(self):
        # Cell and macro pins hold the terminal segments; read only if needed
        self.pins_loaded = True
        for iterm in self.net.getITerms():
            for layer, rect in iterm.getGeometries():
                self.add_wire(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def wire_width(self, layer, x0, y0, x1, y1):
        # The solver merges nearby nodes, so a segment can join two shapes.
        # Its width is then taken from the narrowest shape under either end.
        for attempt in range(2):
            whole = []
            partial = []
            for point in ((x0, y0), (x1, y1)):
                for box in self.wires.get(layer, {}).get((point[0] // BUCKET, point[1] // BUCKET), []):
                    if contains(box, x0, y0) and contains(box, x1, y1):
                        if y0 == y1 and x0 != x1:
                            whole.append(box[3] - box[1])
                        elif x0 == x1 and y0 != y1:
                            whole.append(box[2] - box[0])
                        else:
                            whole.append(min(box[2] - box[0], box[3] - box[1]))
                    elif contains(box, *point):
                        partial.append(min(box[2] - box[0], box[3] - box[1]))
            if whole:
                return max(whole), False
            if partial and self.pins_loaded:
                return min(partial), True
            if not self.pins_loaded:
                self.load_pins()
                continue
            return None, False
        return None, False

    def vias_at(self, bottom, top, x, y):
        grid = self.vias.get((bottom, top), {})
        return {index for index in grid.get((x // BUCKET, y // BUCKET), [])
                if contains(self.via_list[index][0], x, y)}

    def nearest_via(self, bottom, top, x, y, reach):
        grid = self.vias.get((bottom, top), {})
        best = None
        for gx in (x // BUCKET - 1, x // BUCKET, x // BUCKET + 1):
            for gy in (y // BUCKET - 1, y // BUCKET, y // BUCKET + 1):
                for index in grid.get((gx, gy), []):
                    box = self.via_list[index][0]
                    distance = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, index)
        return None if best is None else best[1]


# ============================================================================
# Current files
# ============================================================================

def read_currents(path, dbu, kinds):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            unknown = [column for column in header if column not in HEADER]
            missing = [column for column in HEADER if column not in header]
            fail(f"{path}: columns differ from the expected ones "
                 f"(unknown: {unknown or 'none'}, missing: {missing or 'none'})")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\r\n").split(",")
            if fields == [""]:
                continue
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(fields[index]) * dbu) for index in (1, 2, 4, 5))
                current = abs(float(fields[6]))
                if not all(math.isfinite(value) for value in (current, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)):
                    raise ValueError
            except (ValueError, OverflowError):
                fail(f"{path}:{number}: unparsable line: {line.strip()}")
            for layer in (layer0, layer1):
                if layer not in kinds:
                    fail(f"{path}:{number}: layer {layer} is not in the technology LEF")
            rows.append((number, layer0, x0, y0, layer1, x1, y1, current))
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def check_file(path, block, tech, limits, kinds):
    net_name = os.path.basename(path)[:-len(".current.csv")]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path}: net {net_name} is not in the database")
    dbu = block.getDbUnitsPerMicron()
    rows = read_currents(path, dbu, kinds)
    geometry = NetGeometry(net)

    segments = []
    unresolved = []
    via_rows = []
    rows_per_via = {}
    estimated = 0

    for number, layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if kinds[layer0] != "ROUTING":
                unresolved.append((number, f"segment on {kinds[layer0]} layer {layer0}"))
                continue
            width, merged = geometry.wire_width(layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                unresolved.append((number, f"no {layer0} shape under either end"))
                continue
            estimated += merged
            segments.append((layer0, "wire", current * 1e3 / (width / dbu), width / dbu,
                             number, (x0, y0, x1, y1)))
            continue

        lower, upper = sorted((tech.findLayer(layer0), tech.findLayer(layer1)),
                              key=lambda layer: layer.getRoutingLevel())
        cut = lower.getUpperLayer()
        if cut is None or cut.getType() != "CUT" or cut.getUpperLayer() != upper:
            unresolved.append((number, f"{layer0} to {layer1} is not one via"))
            continue
        bottom, top = lower.getName(), upper.getName()
        start = geometry.vias_at(bottom, top, x0, y0)
        end = geometry.vias_at(bottom, top, x1, y1)
        vias = (start & end) or (start | end)
        if not vias:
            nearest = geometry.nearest_via(bottom, top, x0, y0, round(VIA_REACH * dbu))
            if nearest is None:
                unresolved.append((number, f"no {cut.getName()} via near the segment"))
                continue
            vias = {nearest}
        if (x0, y0) != (x1, y1) or not (start & end):
            estimated += 1
        row = len(via_rows)
        via_rows.append((number, cut.getName(), (x0, y0), (x1, y1), current))
        for index in vias:
            rows_per_via.setdefault(index, []).append(row)

    # The solver joins the cuts of a via into one segment or several, and
    # moves their ends onto nearby nodes. Each cut is given to the segment
    # whose end lies nearest to it, and a segment given none counts one cut.
    cuts_of_row = [0] * len(via_rows)
    for index, members in rows_per_via.items():
        for box in geometry.via_list[index][2]:
            middle = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            nearest = min(members, key=lambda row: min(abs(point[0] - middle[0]) + abs(point[1] - middle[1])
                                                       for point in via_rows[row][2:4]))
            cuts_of_row[nearest] += 1
    for row, (number, cut, start, end, current) in enumerate(via_rows):
        cuts = max(cuts_of_row[row], 1)
        segments.append((cut, "cut", current * 1e3 / cuts, cuts, number, start + end))

    return net_name, dbu, len(rows), estimated, segments, unresolved


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the LEF limits")
    parser.add_argument("files", nargs="*", help=f"NET.current.csv files (default: {IR_DIR}/*.current.csv)")
    parser.add_argument("--odb", help=f"database that the currents belong to (default: [files] odb of {CONFIG})")
    parser.add_argument("--lef", help="technology LEF (default: the platform's)")
    arguments = parser.parse_args()

    files = arguments.files or sorted(glob.glob(os.path.join(IR_DIR, "*.current.csv")))
    if not files:
        fail(f"no current file found under {IR_DIR}")
    for path in files:
        if not os.path.isfile(path) or not path.endswith(".current.csv"):
            fail(f"{path} is not a NET.current.csv file")

    database_path = arguments.odb
    if database_path is None:
        with open(CONFIG, "rb") as stream:
            config = tomllib.load(stream)
        database_path = config.get("files", {}).get("odb")
        if database_path is None:
            fail(f"{CONFIG} names no odb")
        for name, value in config.get("vars", {}).items():
            database_path = database_path.replace(f"${name}", value)
        if "$" in database_path:
            fail(f"{CONFIG}: odb path {database_path} holds an unknown variable")
        database_path = os.path.join(ROOT, database_path)
    if not os.path.isfile(database_path):
        fail(f"database {database_path} not found")

    lef = arguments.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECH_LEF)
    if not os.path.isfile(lef):
        fail(f"technology LEF {lef} not found")
    limits, kinds = read_limits(lef)

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{database_path} holds no block")
    block = database.getChip().getBlock()
    tech = database.getTech()

    print(f"em: database {database_path}, limits from {lef}")
    misses = []
    blocked = False
    for path in files:
        net_name, dbu, count, estimated, segments, unresolved = check_file(path, block, tech, limits, kinds)
        print(f"em: {path}: net {net_name}, {count} segments, {estimated} with ends moved by the solver "
              f"and judged on the nearest shapes")
        print(f"em: {'layer':<10} {'kind':<5} {'segments':>9} {'worst':>10} {'limit':>8} {'unit':<9} {'ratio':>7}  at (um)")

        worst = {}
        for segment in segments:
            layer, kind, density = segment[0], segment[1], segment[2]
            if layer not in limits:
                unresolved.append((segment[4], f"layer {layer} has no DCCURRENTDENSITY"))
                continue
            entry = worst.setdefault(layer, [kind, 0, None])
            entry[1] += 1
            if entry[2] is None or density > entry[2][2]:
                entry[2] = segment
            if density > limits[layer]:
                misses.append((density / limits[layer], net_name, segment))

        for layer, (kind, number, segment) in sorted(worst.items(), key=lambda item: item[0]):
            unit = "mA/um" if kind == "wire" else "mA/cut"
            x0, y0, x1, y1 = (value / dbu for value in segment[5])
            print(f"em: {layer:<10} {kind:<5} {number:>9} {segment[2]:>10.4f} {limits[layer]:>8.3f} {unit:<9} "
                  f"{segment[2] / limits[layer]:>7.3f}  {x0:.3f} {y0:.3f}")

        for number, reason in unresolved[:LISTED]:
            print(f"em: {path}:{number}: unresolved, {reason}")
        if unresolved:
            print(f"em: {path}: {len(unresolved)} segments could not be judged")
            blocked = True

    misses.sort(reverse=True)
    for ratio, net_name, (layer, kind, density, size, number, points) in misses[:LISTED]:
        unit = "mA/um" if kind == "wire" else "mA/cut"
        measure = f"{size:.3f} um wide" if kind == "wire" else f"{size} cuts"
        print(f"em: miss {net_name} {layer} line {number}: {density:.4f} {unit} over {measure}, "
              f"limit {limits[layer]:.3f}, ratio {ratio:.3f}")

    if blocked:
        fail("some segments could not be judged")
    if misses:
        print(f"em: FAIL, {len(misses)} segments over their DCCURRENTDENSITY")
        finish(1)
    print("em: PASS, every segment within its DCCURRENTDENSITY")
    finish(0)


main()
