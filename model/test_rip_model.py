#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_rip_model.py : hand cases for the reference model
# ----------------------------------------------------------------------------
import unittest

from rip_model import (Chip, Cycle, Record, Settings, cmd_band, cmd_contour, cmd_eof,
                       cmd_frame, frame_done_trace, irq_trace, key_of, merge_streams, q16,
                       setup_edge, transform_point, transform_vertex, window_order,
                       FLAG_BANK_FULL, FLAG_FRAME_DONE, FLAG_ORDER, ID_VALUE,
                       IRQ_ENABLE_RESET)


def px(value):
    return int(round(value * 16))


def frame(*items, bands=1, depth=32, settings=None):
    chip = Chip(depth)
    if settings:
        chip.set_pending(settings)
    entries = cmd_frame()
    for band in range(bands):
        entries += cmd_band()
        for item_band, item in items:
            if item_band == band:
                entries += item
    entries += cmd_eof()
    chip.push(entries)
    return chip


def contour(points, layer=0):
    points = [(px(x), px(y)) for x, y in points]
    return cmd_contour(layer, points + [points[0]])


def dark(bits):
    return [j for j in range(8192) if (bits >> j) & 1]


class Geometry(unittest.TestCase):

    def test_rectangle(self):
        chip = frame((0, contour([(10, 2), (20, 2), (20, 5), (10, 5)])))
        for line, bits in enumerate(chip.lines):
            expected = list(range(10, 20)) if 2 <= line <= 4 else []
            self.assertEqual(dark(bits), expected)

    def test_triangle(self):
        chip = frame((0, contour([(100, 0), (108, 8), (92, 8)])))
        for line, bits in enumerate(chip.lines):
            self.assertEqual(dark(bits), list(range(99 - line, 100 + line)))

    def test_half_pixel_centres(self):
        chip = frame((0, contour([(10.5, 0), (20.5, 0), (20.5, 1), (10.5, 1)])))
        self.assertEqual(dark(chip.lines[0]), list(range(10, 20)))

    def test_clamp_at_line_ends(self):
        chip = frame((0, contour([(-50, 0), (8191, 0), (8191, 2), (-50, 2)])))
        self.assertEqual(dark(chip.lines[1]), list(range(0, 8191)))
        chip = frame((0, contour([(8000, 0), (8191.9375, 0), (8191.9375, 2), (8000, 2)])))
        self.assertEqual(dark(chip.lines[1]), list(range(8000, 8192)))

    def test_hole_and_layers(self):
        chip = frame((0, contour([(0, 0), (100, 0), (100, 4), (0, 4)])),
                     (0, contour([(40, 0), (40, 4), (60, 4), (60, 0)])),
                     (0, contour([(70, 0), (80, 0), (80, 4), (70, 4)], layer=1)),
                     (0, contour([(72, 0), (74, 0), (74, 4), (72, 4)], layer=2)),
                     settings=Settings(polarity=0b0101))
        expected = list(range(0, 40)) + list(range(60, 70)) + [72, 73] + list(range(80, 100))
        self.assertEqual(dark(chip.lines[2]), expected)


class Arithmetic(unittest.TestCase):

    def test_transform_rounding(self):
        settings = Settings(a=q16(1.5), b=q16(0.25), c=q16(-0.5), d=q16(1.0), tx=7, ty=-3)
        x, y = transform_point(settings, 100, -40)
        self.assertEqual(x, 150 - 10 + 7)
        self.assertEqual(y, -50 - 40 - 3)
        x, y = transform_point(Settings(a=q16(0.5)), 3, 0)
        self.assertEqual(x, 2)
        x, y = transform_point(Settings(a=q16(0.5)), -3, 0)
        self.assertEqual(x, -1)
        self.assertEqual(transform_vertex(Settings(a=q16(1.002)), 32000, 0), (32064, 0))

    def test_edge_setup(self):
        edge = setup_edge((px(10), px(0.25)), (px(20), px(4.25)), 0)
        self.assertEqual((edge.first, edge.lines, edge.direction), (0, 4, 1))
        self.assertEqual(edge.slope, 10 * 4096 // 4)
        self.assertEqual(edge.bucket_x, px(10) + px(2.5 * 0.25))
        self.assertIsNone(setup_edge((0, 16), (100, 16), 0))
        self.assertIsNone(setup_edge((0, 9), (0, 23), 0))
        edge = setup_edge((0, 16 * 900), (0, 0), 1)
        self.assertEqual((edge.lines, edge.direction, edge.layer), (512, 0, 1))

    def test_slope_saturates(self):
        edge = setup_edge((px(-8000), 0), (px(8000), 16), 0)
        self.assertEqual(edge.slope, (1 << 24) - 1)

    def test_key(self):
        self.assertEqual(key_of(-4096 * 100), 0)
        self.assertEqual(key_of(4096 * 9000), 8192)
        self.assertEqual(key_of(4096 * 5 + 2048), 5)
        self.assertEqual(key_of(4096 * 5 + 2049), 6)
        self.assertEqual(key_of(4096 * 5 + 2047), 5)


class Ordering(unittest.TestCase):

    @staticmethod
    def records(xs):
        return [Record(4096 * x, 0, 0, 1, 0) for x in xs]

    def test_merge_prefers_table_on_tie(self):
        table = self.records([1, 5, 9])
        new = self.records([5, 6])
        merged = merge_streams(table, new)
        self.assertEqual([r.x // 4096 for r in merged], [1, 5, 5, 6, 9])
        self.assertIs(merged[1], table[1])

    def test_window_sorts_inside_depth(self):
        records = self.records([50 - i for i in range(16)])
        emitted = window_order(records, 16)
        self.assertEqual([r.x // 4096 for r in emitted], sorted(50 - i for i in range(16)))

    def test_window_beyond_depth(self):
        records = self.records([100] * 20 + [10])
        emitted = window_order(records, 16)
        self.assertEqual(emitted[4].x // 4096, 10)

    def test_order_flag_and_clamp(self):
        items = [(0, cmd_contour(0, [(px(3000), px(0)), (px(3000), px(1))])),
                 (0, cmd_contour(0, [(px(3000), px(1)), (px(3000), px(0))]))] * 20
        items.append((0, cmd_contour(0, [(px(2100), px(0)), (px(2100), px(1))])))
        items.append((0, cmd_contour(0, [(px(5000), px(1)), (px(5000), px(0))])))
        chip = frame(*items, depth=16)
        self.assertTrue(chip.flags & FLAG_ORDER)
        self.assertEqual(dark(chip.lines[0]), list(range(3000, 5000)))
        chip = frame(*items[-22:], depth=32)
        self.assertFalse(chip.flags & FLAG_ORDER)
        self.assertEqual(dark(chip.lines[0]), list(range(2100, 5000)))

    def test_bank_limit(self):
        edge = (0, cmd_contour(0, [(px(100), px(0)), (px(100), px(1))]))
        chip = frame(*([edge] * 480))
        self.assertEqual(chip.flags, 0)
        chip = frame(*([edge] * 481))
        self.assertEqual(chip.flags, FLAG_BANK_FULL)
        self.assertEqual(chip.band_dropped, [1])

    def test_active_set_ends_with_frame(self):
        chip = frame((0, contour([(10, 0), (20, 0), (20, 30), (10, 30)])))
        self.assertEqual(chip.table, [])
        self.assertEqual(len(chip.lines), 8)


# One character a cycle; marks are the cycles in which the event is present
def status_cycles(busy, aborting="", clear="", reset=""):
    def marked(text, index):
        return index < len(text) and text[index] == "1"

    return [Cycle(busy=marked(busy, i), aborting=marked(aborting, i),
                  clear=marked(clear, i), reset=marked(reset, i)) for i in range(len(busy))]


def bits(trace):
    return "".join("1" if value else "0" for value in trace)


class FrameDone(unittest.TestCase):

    def test_values_of_release(self):
        self.assertEqual(ID_VALUE, 0x51A70200)
        self.assertEqual(IRQ_ENABLE_RESET & FLAG_FRAME_DONE, 0)

    def test_set_after_first_idle_cycle(self):
        trace = frame_done_trace(status_cycles("0111000"))
        self.assertEqual(bits(trace), "0000011")

    def test_frames_back_to_back(self):
        trace = frame_done_trace(status_cycles("01111111100"))
        self.assertEqual(bits(trace), "00000000001")

    def test_abort_sets_nothing(self):
        trace = frame_done_trace(status_cycles("0111100000",
                                               aborting="0001111110"))
        self.assertEqual(bits(trace), "0000000000")

    def test_abort_keeps_set_bit(self):
        trace = frame_done_trace(status_cycles("0100111000000",
                                               aborting="0000000111100"))
        self.assertEqual(bits(trace), "0001111111111")

    def test_clear_in_event_cycle(self):
        busy = "0111000000"
        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0001000000"))), "0000011111")
        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0000100000"))), "0000011111")
        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0000010000"))), "0000010000")

    def test_reset(self):
        trace = frame_done_trace(status_cycles("0110000110000000",
                                               reset="0000011000000000"))
        self.assertEqual(bits(trace), "0000100000111111")
        trace = frame_done_trace(status_cycles("0111000000",
                                               reset="0001100000"))
        self.assertEqual(bits(trace), "0000000000")

    def test_irq_follows_enable_and_event(self):
        done = frame_done_trace(status_cycles("0110000"))
        status = [FLAG_FRAME_DONE if value else 0 for value in done]
        enabled = [0x1F] * 7
        self.assertEqual(bits(irq_trace(status, enabled)), "0000011")
        late = [IRQ_ENABLE_RESET] * 4 + [0x1F] * 3
        self.assertEqual(bits(irq_trace(status, late)), "0000011")
        off = [0x1F] * 4 + [IRQ_ENABLE_RESET] * 3
        self.assertEqual(bits(irq_trace(status, off)), "0000000")
        self.assertEqual(bits(irq_trace(status, [IRQ_ENABLE_RESET] * 7)), "0000000")


if __name__ == "__main__":
    unittest.main()
