# ----------------------------------------------------------------------------
# rip_model.py : bit-exact reference model of the raster pipeline
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
LINE_PIXELS = 8192
LINE_WORDS = 128
BAND_LINES = 8
BANK_RECORDS = 480
TABLE_RECORDS = 512
MAX_LINES = 512
SLOPE_LIMIT = (1 << 24) - 1
KEY_MAX = 8192
BIN_PIXELS = 1024
BINS = 8
LAYERS = 4

PART_NUMBER = 0x51A7
BASE_REVISION = 0x02
METAL_REVISION = 0x00
ID_VALUE = PART_NUMBER << 16 | BASE_REVISION << 8 | METAL_REVISION

OP_NOP = 0x0
OP_FRAME = 0x1
OP_BAND = 0x2
OP_EOF = 0x3
OP_APERTURE = 0x4
OP_CONTOUR = 0x5
OP_FLASH = 0x6
OP_DRAW = 0x7

FLAG_ORDER = 0x1
FLAG_BANK_FULL = 0x2
FLAG_UNDERRUN = 0x4
FLAG_LINE_START_ERR = 0x8
FLAG_FRAME_DONE = 0x10

STICKY_MASK = 0x1F
IRQ_ENABLE_RESET = 0x0F


class ModelError(Exception):
    """A stream that the specification leaves undefined."""


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class Settings:
    """Matrix, offset and polarity as written over SPI."""

    def __init__(self, a=0x10000, b=0, c=0, d=0x10000, tx=0, ty=0, polarity=0xF):
        self.a = wrap(a, 18)
        self.b = wrap(b, 18)
        self.c = wrap(c, 18)
        self.d = wrap(d, 18)
        self.tx = wrap(tx, 24)
        self.ty = wrap(ty, 24)
        self.polarity = polarity & 0xF

    def registers(self):
        """SPI address and 32-bit data of every pending setting."""
        return [
            (0x03, self.polarity),
            (0x04, self.a & 0x3FFFF),
            (0x05, self.b & 0x3FFFF),
            (0x06, self.c & 0x3FFFF),
            (0x07, self.d & 0x3FFFF),
            (0x08, self.tx & 0xFFFFFF),
            (0x09, self.ty & 0xFFFFFF),
        ]

    def is_reset(self):
        return self.registers() == Settings().registers()


def q16(value):
    """A real matrix coefficient as Q2.16."""
    return int(round(value * 65536))


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
def transform_point(settings, x, y):
    x = wrap(x, 24)
    y = wrap(y, 24)
    xp = ((settings.a * x + settings.b * y + (1 << 15)) >> 16) + settings.tx
    yp = ((settings.c * x + settings.d * y + (1 << 15)) >> 16) + settings.ty
    return wrap(xp, 24), wrap(yp, 24)


def transform_vertex(settings, vx, vy):
    vx = wrap(vx, 16)
    vy = wrap(vy, 16)
    vxp = (settings.a * vx + settings.b * vy + (1 << 15)) >> 16
    vyp = (settings.c * vx + settings.d * vy + (1 << 15)) >> 16
    return wrap(vxp, 16), wrap(vyp, 16)


def offset_point(point, vertex):
    return wrap(point[0] + vertex[0], 24), wrap(point[1] + vertex[1], 24)


# ----------------------------------------------------------------------------
# Edge setup
# ----------------------------------------------------------------------------
class Edge:
    """An edge after setup, as the bucket record holds it."""

    __slots__ = ("first", "lines", "slope", "bucket_x", "direction", "layer")

    def __init__(self, first, lines, slope, bucket_x, direction, layer):
        self.first = first
        self.lines = lines
        self.slope = slope
        self.bucket_x = bucket_x
        self.direction = direction
        self.layer = layer

    def table_x(self):
        return wrap(self.bucket_x * 256, 27)


def setup_edge(start, end, layer):
    """Return the Edge for a segment in 1/16 pixel, or None if it covers no line."""
    xa, ya = start
    xb, yb = end
    if ya == yb:
        return None
    if ya < yb:
        direction = 1
        xt, yt, xe, ye = xa, ya, xb, yb
    else:
        direction = 0
        xt, yt, xe, ye = xb, yb, xa, ya

    first = (yt + 7) >> 4
    last = (ye + 7) >> 4
    lines = last - first
    if lines <= 0:
        return None
    lines = min(lines, MAX_LINES)

    dx = xe - xt
    dy = ye - yt
    magnitude = (abs(dx) * 4096) // dy
    slope = magnitude if dx >= 0 else -magnitude
    slope = max(-SLOPE_LIMIT, min(SLOPE_LIMIT, slope))

    offset = 16 * first + 8 - yt
    xs12 = xt * 256 + ((slope * offset) >> 4)
    bucket_x = wrap((xs12 + 128) >> 8, 18)
    return Edge(first, lines, slope, bucket_x, direction, layer)


def key_of(x):
    return max(0, min(KEY_MAX, (x + 2047) >> 12))


def bin_of(x):
    return max(0, min(BINS - 1, key_of(x) >> 10))


# ----------------------------------------------------------------------------
# Shapes to segments
# ----------------------------------------------------------------------------
def flash_segments(vertices, point, indexes):
    size = len(vertices)
    segments = []
    for j in indexes:
        j %= size
        start = offset_point(point, vertices[j])
        end = offset_point(point, vertices[(j + 1) % size])
        segments.append((start, end))
    return segments


def draw_segment(vertices, a, b, lo, hi, t):
    """Segment of index t of a draw, or None when t is out of range."""
    size = len(vertices)
    if t < size:
        return (offset_point(a, vertices[t]), offset_point(a, vertices[(t + 1) % size]))
    if t < 2 * size:
        j = t - size
        return (offset_point(b, vertices[j]), offset_point(b, vertices[(j + 1) % size]))
    bridge = {
        2 * size: (offset_point(a, vertices[lo]), offset_point(b, vertices[lo])),
        2 * size + 1: (offset_point(b, vertices[lo]), offset_point(b, vertices[hi])),
        2 * size + 2: (offset_point(b, vertices[hi]), offset_point(a, vertices[hi])),
        2 * size + 3: (offset_point(a, vertices[hi]), offset_point(a, vertices[lo])),
    }
    return bridge.get(t)


def draw_count(size):
    return 2 * size + 4


# ----------------------------------------------------------------------------
# Raster engine and span filler
# ----------------------------------------------------------------------------
class Record:
    __slots__ = ("x", "slope", "remaining", "direction", "layer")

    def __init__(self, x, slope, remaining, direction, layer):
        self.x = x
        self.slope = slope
        self.remaining = remaining
        self.direction = direction
        self.layer = layer


class LineStats:
    __slots__ = ("line", "table", "new", "order_events", "crossings")

    def __init__(self, line, table, new):
        self.line = line
        self.table = table
        self.new = new
        self.order_events = 0
        self.crossings = []

    @property
    def merged(self):
        return self.table + self.new


def merge_streams(table, new):
    merged = []
    i = 0
    j = 0
    while i < len(table) or j < len(new):
        if i < len(table) and (j >= len(new) or key_of(table[i].x) <= key_of(new[j].x)):
            merged.append(table[i])
            i += 1
        else:
            merged.append(new[j])
            j += 1
    return merged


def window_order(records, depth):
    """Emission order of the insertion window (stable, held record first on a tie)."""
    held = []
    emitted = []
    for record in records:
        key = key_of(record.x)
        if len(held) == depth:
            if key < key_of(held[0].x):
                emitted.append(record)
                continue
            emitted.append(held.pop(0))
        position = len(held)
        while position > 0 and key_of(held[position - 1].x) > key:
            position -= 1
        held.insert(position, record)
    emitted.extend(held)
    return emitted


def fill_line(crossings, polarity):
    """Bitmap of one line (int, bit j = pixel j) from emitted crossings."""
    winding = [0] * LAYERS
    bits = 0
    value = 0
    position = 0
    for key, direction, layer in crossings:
        if key > position:
            if value:
                bits |= ((1 << (min(key, LINE_PIXELS) - position)) - 1) << position
            position = min(key, LINE_PIXELS)
        winding[layer] = wrap(winding[layer] + (1 if direction else -1), 10)
        value = 0
        for level in range(LAYERS - 1, -1, -1):
            if winding[level] != 0:
                value = (polarity >> level) & 1
                break
    if value and position < LINE_PIXELS:
        bits |= ((1 << (LINE_PIXELS - position)) - 1) << position
    return bits


def line_words(bits):
    mask = (1 << 64) - 1
    return [(bits >> (64 * w)) & mask for w in range(LINE_WORDS)]


# ----------------------------------------------------------------------------
# Chip model
# ----------------------------------------------------------------------------
class Chip:
    """Command stream in, lines in head order out."""

    def __init__(self, window_depth=32):
        if not 16 <= window_depth <= 48:
            raise ValueError("WINDOW_DEPTH out of range")
        self.window_depth = window_depth
        self.pending = Settings()
        self.active = Settings()
        self.apertures = [(0, 0)] * 256
        self.flags = 0
        self.lines = []
        self.line_stats = []
        self.band_filed = []
        self.band_dropped = []
        self.in_frame = False
        self.band = None
        self.band_number = -1
        self.band_polarity = 0xF
        self.table = []
        self.entries = []
        self.position = 0

    # Settings
    def set_pending(self, settings):
        self.pending = settings

    # Commands
    def push(self, entries):
        self.entries.extend(e & 0xFFFFFFFF for e in entries)
        while self._command():
            pass

    def _take(self, count):
        if self.position + count > len(self.entries):
            return None
        words = self.entries[self.position:self.position + count]
        self.position += count
        return words

    def _length(self, entry):
        opcode = entry >> 28
        if opcode == OP_APERTURE:
            return 1 + field(entry, 15, 8)
        if opcode == OP_CONTOUR:
            return 1 + 2 * (field(entry, 9, 0) + 1)
        if opcode == OP_FLASH:
            return 3
        if opcode == OP_DRAW:
            return 6
        return 1

    def _command(self):
        if self.position >= len(self.entries):
            return False
        entry = self.entries[self.position]
        words = self._take(self._length(entry))
        if words is None:
            return False
        opcode = entry >> 28
        if opcode == OP_FRAME:
            self._frame()
        elif opcode == OP_BAND:
            self._band_marker(last=False)
        elif opcode == OP_EOF:
            self._band_marker(last=True)
        elif opcode == OP_APERTURE:
            self._aperture(words)
        elif opcode in (OP_CONTOUR, OP_FLASH, OP_DRAW):
            if self.band is not None:
                self._item(opcode, words)
        return True

    def _frame(self):
        if self.band is not None:
            self._band_marker(last=True)
        self.active = self.pending
        self.in_frame = True
        self.band_number = -1
        self.table = []

    def _band_marker(self, last):
        if not self.in_frame:
            return
        if self.band is not None:
            self._raster_band(last)
        elif last:
            self.table = []
        if last:
            self.in_frame = False
            self.band = None
            return
        self.band_number += 1
        self.band = [[[] for _ in range(BINS)] for _ in range(BAND_LINES)]
        self.band_polarity = self.active.polarity
        self.band_filed.append(0)
        self.band_dropped.append(0)

    def _aperture(self, words):
        base = field(words[0], 7, 0)
        for i, word in enumerate(words[1:]):
            vertex = transform_vertex(self.active, wrap(word & 0xFFFF, 16), wrap(word >> 16, 16))
            self.apertures[(base + i) % 256] = vertex

    def _point(self, x_entry, y_entry):
        return transform_point(self.active, wrap(x_entry, 24), wrap(y_entry, 24))

    def _shape(self, base, size):
        if size < 3:
            return None
        return [self.apertures[(base + i) % 256] for i in range(size)]

    def _item(self, opcode, words):
        head = words[0]
        layer = field(head, 27, 26)
        segments = []
        if opcode == OP_CONTOUR:
            count = field(head, 9, 0)
            points = [self._point(words[1 + 2 * i], words[2 + 2 * i]) for i in range(count + 1)]
            segments = [(points[i], points[i + 1]) for i in range(count)]
        elif opcode == OP_FLASH:
            vertices = self._shape(field(head, 25, 18), field(head, 17, 12))
            if vertices is None:
                return
            first = field(head, 11, 6)
            count = field(head, 5, 0)
            point = self._point(words[1], words[2])
            segments = flash_segments(vertices, point, range(first, first + count))
        else:
            vertices = self._shape(field(head, 25, 18), field(head, 17, 12))
            if vertices is None:
                return
            lo = field(head, 11, 6) % len(vertices)
            hi = field(head, 5, 0) % len(vertices)
            first = field(words[1], 15, 8)
            count = field(words[1], 7, 0)
            a = self._point(words[2], words[3])
            b = self._point(words[4], words[5])
            for t in range(first, first + count):
                segment = draw_segment(vertices, a, b, lo, hi, t)
                if segment is not None:
                    segments.append(segment)
        for start, end in segments:
            self._file(setup_edge(start, end, layer))

    def _file(self, edge):
        if edge is None:
            return
        line = edge.first - BAND_LINES * self.band_number
        if not 0 <= line < BAND_LINES:
            return
        if self.band_filed[-1] >= BANK_RECORDS:
            self.band_dropped[-1] += 1
            self.flags |= FLAG_BANK_FULL
            return
        self.band_filed[-1] += 1
        record = Record(edge.table_x(), edge.slope, edge.lines - 1, edge.direction, edge.layer)
        self.band[line][bin_of(record.x)].append(record)

    # Raster
    def _raster_band(self, last):
        for i in range(BAND_LINES):
            line = BAND_LINES * self.band_number + i
            new = [r for bin_list in self.band[i] for r in bin_list]
            stats = LineStats(line, len(self.table), len(new))
            merged = merge_streams(self.table, new)
            emitted = window_order(merged, self.window_depth)
            crossings = []
            following = []
            limit = 0
            for record in emitted:
                key = key_of(record.x)
                if key < limit:
                    key = limit
                    stats.order_events += 1
                    self.flags |= FLAG_ORDER
                else:
                    limit = key
                crossings.append((key, record.direction, record.layer))
                if record.remaining > 0 and len(following) < TABLE_RECORDS:
                    following.append(Record(wrap(record.x + record.slope, 27), record.slope,
                                            record.remaining - 1, record.direction, record.layer))
            self.table = following
            stats.crossings = crossings
            self.line_stats.append(stats)
            self.lines.append(fill_line(crossings, self.band_polarity))
        if last:
            self.table = []
        self.band = None

    # Results
    def active_peak(self):
        return max((s.merged for s in self.line_stats), default=0)

    def line_budget(self):
        """Most cycles a line may take by the throughput budget."""
        return max((s.table + s.new + self.window_depth + 16 for s in self.line_stats), default=0)


# ----------------------------------------------------------------------------
# FRAME_DONE and irq, from release 1.1
# ----------------------------------------------------------------------------
class Cycle:
    """What the status register sees in one core cycle."""

    def __init__(self, busy=False, aborting=False, clear=False, reset=False):
        self.busy = busy
        self.aborting = aborting
        self.clear = clear
        self.reset = reset


def frame_done_trace(cycles):
    """FRAME_DONE as read in each cycle.

    The first cycle in which BUSY reads 0 sets the bit for the next cycle,
    unless an abort is being handled. A write of 1 in that same cycle loses
    to the set. rst_n clears the bit, and BUSY is 0 in reset, so leaving
    reset sets nothing.
    """
    done = False
    busy_before = False
    trace = []
    for cycle in cycles:
        if cycle.reset:
            done = False
            busy_before = False
            trace.append(done)
            continue
        trace.append(done)
        if busy_before and not cycle.busy and not cycle.aborting:
            done = True
        elif cycle.clear:
            done = False
        busy_before = cycle.busy
    return trace


def irq_trace(status, enable):
    """irq in each cycle from STATUS and IRQ_ENABLE in the cycle before."""
    trace = [False]
    for flags, mask in zip(status[:-1], enable[:-1]):
        trace.append(bool(flags & mask & STICKY_MASK))
    return trace


# ----------------------------------------------------------------------------
# Command encoding
# ----------------------------------------------------------------------------
def cmd_nop():
    return [OP_NOP << 28]


def cmd_frame():
    return [OP_FRAME << 28]


def cmd_band():
    return [OP_BAND << 28]


def cmd_eof():
    return [OP_EOF << 28]


def cmd_aperture(base, vertices):
    words = [(OP_APERTURE << 28) | (len(vertices) << 8) | base]
    for vx, vy in vertices:
        words.append(((vy & 0xFFFF) << 16) | (vx & 0xFFFF))
    return words


def point_entries(point):
    return [point[0] & 0xFFFFFF, point[1] & 0xFFFFFF]


def cmd_contour(layer, points):
    words = [(OP_CONTOUR << 28) | (layer << 26) | (len(points) - 1)]
    for point in points:
        words.extend(point_entries(point))
    return words


def cmd_flash(layer, base, size, first, count, point):
    word = (OP_FLASH << 28) | (layer << 26) | (base << 18) | (size << 12) | (first << 6) | count
    return [word] + point_entries(point)


def cmd_draw(layer, base, size, lo, hi, first, count, a, b):
    word = (OP_DRAW << 28) | (layer << 26) | (base << 18) | (size << 12) | (lo << 6) | hi
    return [word, (first << 8) | count] + point_entries(a) + point_entries(b)


def host_words(entries):
    """16-bit host words, low half of each entry first."""
    words = []
    for entry in entries:
        words.append(entry & 0xFFFF)
        words.append((entry >> 16) & 0xFFFF)
    return words
