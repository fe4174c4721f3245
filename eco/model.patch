diff -ruN a/model/rip_model.py b/model/rip_model.py
--- a/model/rip_model.py
+++ b/model/rip_model.py
@@ -17,7 +17,7 @@
 BINS = 8
 LAYERS = 4
 
-ID_VALUE = 0x51A70001
+ID_VALUE = 0x51A70002
 
 OP_NOP = 0x0
 OP_FRAME = 0x1
@@ -32,6 +32,10 @@
 FLAG_BANK_FULL = 0x2
 FLAG_UNDERRUN = 0x4
 FLAG_LINE_START_ERR = 0x8
+FLAG_FRAME_DONE = 0x10
+
+STICKY_MASK = 0x1F
+IRQ_ENABLE_RESET = 0x0F
 
 
 class ModelError(Exception):
@@ -495,6 +499,53 @@
 
 
 # ----------------------------------------------------------------------------
+# FRAME_DONE and irq, from release 1.1
+# ----------------------------------------------------------------------------
+class Cycle:
+    """What the status register sees in one core cycle."""
+
+    def __init__(self, busy=False, aborting=False, clear=False, reset=False):
+        self.busy = busy
+        self.aborting = aborting
+        self.clear = clear
+        self.reset = reset
+
+
+def frame_done_trace(cycles):
+    """FRAME_DONE as read in each cycle.
+
+    The first cycle in which BUSY reads 0 sets the bit for the next cycle,
+    unless an abort is being handled. A write of 1 in that same cycle loses
+    to the set. rst_n clears the bit, and BUSY is 0 in reset, so leaving
+    reset sets nothing.
+    """
+    done = False
+    busy_before = False
+    trace = []
+    for cycle in cycles:
+        if cycle.reset:
+            done = False
+            busy_before = False
+            trace.append(done)
+            continue
+        trace.append(done)
+        if busy_before and not cycle.busy and not cycle.aborting:
+            done = True
+        elif cycle.clear:
+            done = False
+        busy_before = cycle.busy
+    return trace
+
+
+def irq_trace(status, enable):
+    """irq in each cycle from STATUS and IRQ_ENABLE in the cycle before."""
+    trace = [False]
+    for flags, mask in zip(status[:-1], enable[:-1]):
+        trace.append(bool(flags & mask & STICKY_MASK))
+    return trace
+
+
+# ----------------------------------------------------------------------------
 # Command encoding
 # ----------------------------------------------------------------------------
 def cmd_nop():
diff -ruN a/model/test_rip_model.py b/model/test_rip_model.py
--- a/model/test_rip_model.py
+++ b/model/test_rip_model.py
@@ -4,9 +4,11 @@
 # ----------------------------------------------------------------------------
 import unittest
 
-from rip_model import (Chip, Record, Settings, cmd_band, cmd_contour, cmd_eof, cmd_frame,
-                       key_of, merge_streams, q16, setup_edge, transform_point,
-                       transform_vertex, window_order, FLAG_BANK_FULL, FLAG_ORDER)
+from rip_model import (Chip, Cycle, Record, Settings, cmd_band, cmd_contour, cmd_eof,
+                       cmd_frame, frame_done_trace, irq_trace, key_of, merge_streams, q16,
+                       setup_edge, transform_point, transform_vertex, window_order,
+                       FLAG_BANK_FULL, FLAG_FRAME_DONE, FLAG_ORDER, ID_VALUE,
+                       IRQ_ENABLE_RESET)
 
 
 def px(value):
@@ -154,5 +156,68 @@
         self.assertEqual(len(chip.lines), 8)
 
 
+# One character a cycle; marks are the cycles in which the event is present
+def status_cycles(busy, aborting="", clear="", reset=""):
+    def marked(text, index):
+        return index < len(text) and text[index] == "1"
+
+    return [Cycle(busy=marked(busy, i), aborting=marked(aborting, i),
+                  clear=marked(clear, i), reset=marked(reset, i)) for i in range(len(busy))]
+
+
+def bits(trace):
+    return "".join("1" if value else "0" for value in trace)
+
+
+class FrameDone(unittest.TestCase):
+
+    def test_values_of_release(self):
+        self.assertEqual(ID_VALUE, 0x51A70002)
+        self.assertEqual(IRQ_ENABLE_RESET & FLAG_FRAME_DONE, 0)
+
+    def test_set_after_first_idle_cycle(self):
+        trace = frame_done_trace(status_cycles("0111000"))
+        self.assertEqual(bits(trace), "0000011")
+
+    def test_frames_back_to_back(self):
+        trace = frame_done_trace(status_cycles("01111111100"))
+        self.assertEqual(bits(trace), "00000000001")
+
+    def test_abort_sets_nothing(self):
+        trace = frame_done_trace(status_cycles("0111100000",
+                                               aborting="0001111110"))
+        self.assertEqual(bits(trace), "0000000000")
+
+    def test_abort_keeps_set_bit(self):
+        trace = frame_done_trace(status_cycles("0100111000000",
+                                               aborting="0000000111100"))
+        self.assertEqual(bits(trace), "0001111111111")
+
+    def test_clear_in_event_cycle(self):
+        busy = "0111000000"
+        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0001000000"))), "0000011111")
+        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0000100000"))), "0000011111")
+        self.assertEqual(bits(frame_done_trace(status_cycles(busy, clear="0000010000"))), "0000010000")
+
+    def test_reset(self):
+        trace = frame_done_trace(status_cycles("0110000110000000",
+                                               reset="0000011000000000"))
+        self.assertEqual(bits(trace), "0000100000111111")
+        trace = frame_done_trace(status_cycles("0111000000",
+                                               reset="0001100000"))
+        self.assertEqual(bits(trace), "0000000000")
+
+    def test_irq_follows_enable_and_event(self):
+        done = frame_done_trace(status_cycles("0110000"))
+        status = [FLAG_FRAME_DONE if value else 0 for value in done]
+        enabled = [0x1F] * 7
+        self.assertEqual(bits(irq_trace(status, enabled)), "0000011")
+        late = [IRQ_ENABLE_RESET] * 4 + [0x1F] * 3
+        self.assertEqual(bits(irq_trace(status, late)), "0000011")
+        off = [0x1F] * 4 + [IRQ_ENABLE_RESET] * 3
+        self.assertEqual(bits(irq_trace(status, off)), "0000000")
+        self.assertEqual(bits(irq_trace(status, [IRQ_ENABLE_RESET] * 7)), "0000000")
+
+
 if __name__ == "__main__":
     unittest.main()
