diff --git a/doc/interface.rst b/doc/interface.rst
index ac174a6..119c3d2 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -10,7 +10,7 @@ match it bit for bit.
 
 The block is built for ``TAPS`` taps per reference (1 to 3), a parameter of
 the top module. It was set to 2 at the first synthesis, and the ``ID``
-register reads 0x4A444302.
+register reads 0x4A444312.
 
 Clocks and resets
 -----------------
@@ -344,6 +344,17 @@ Update sweep
    bin of the symbol that made the update due, and is held for the whole
    sweep.
 
+Held sub-bands
+   ``CTRL.HOLD`` is sampled with the step. A sub-band whose ``HOLD`` bit is
+   set in the sample of the symbol that made the update due is held for that
+   sweep. Its weight words keep their values, both in the macro and in the
+   words that the canceller uses, while its gradient words are read and
+   cleared as in any sweep, so the sub-band adapts from fresh gradients once
+   it is released. The other sub-bands are updated as usual, and ``SWEEPS``
+   counts the sweep. ``HOLD`` acts only on sweeps. It has no effect on a
+   symbol with adaptation disabled, and it never blocks an indirect access,
+   so a host write to a held sub-band's weights is carried out.
+
 Timing independence
    The outputs and the stores depend only on the order of symbols, register
    writes and indirect accesses, never on the spacing of symbols. A symbol
@@ -411,13 +422,14 @@ listed fields of a register. Every response is OKAY. The block takes one write
    * - 0x00
      - ``ID``
      - RO
-     - 0x4A44430T
-     - T is ``TAPS``
+     - 0x4A44431T
+     - 3:0 ``TAPS``, 7:4 metal revision
    * - 0x04
      - ``CTRL``
      - RW
      - 0x3
-     - 0 ``CANCEL_EN``, 1 ``ADAPT_EN``
+     - 0 ``CANCEL_EN``, 1 ``ADAPT_EN``, 4:2 ``HOLD``, one bit for each
+       sub-band, with sub-band 0 at bit 2
    * - 0x08
      - ``CHANNELS``
      - RW
@@ -468,6 +480,9 @@ listed fields of a register. Every response is OKAY. The block takes one write
      - 0
      - lane n of the word. Lanes from 2 x ``TAPS`` on read as zero
 
+The metal revision is 0 in releases 1.0 and 1.1, and 1 from release 1.2,
+which adds ``HOLD``.
+
 ``STATUS.CORE_BUSY`` and ``SWEEP`` show the core's state when the read is
 taken, so ``CORE_BUSY`` reads 1 and ``SWEEP`` 0 while the core is in reset or
 clearing. ``SWEEP`` rises 17 cycles after the closing bin that made the sweep
@@ -520,6 +535,9 @@ Meeting points
    * - Sweep write and stream read of the same word
      - One access. The write reaches the array and the read returns the new
        word.
+   * - Sweep write of a held sub-band and stream read of the same word
+     - One access. The write does not reach the array, and the read returns
+       the stored word.
    * - Sweep and stream on one gradient word
      - The sweep clears the word before the stream's first addition to it.
    * - Clear and any other request
@@ -530,9 +548,10 @@ Meeting points
        first or wait, and the order is free. A later symbol waits at the port
        while the access runs.
    * - Host write to a register and the core's sampling
-     - The core samples at the first bin. A first bin accepted at the edge at
-       which the register write is accepted, or within one ``axil_clk`` cycle
-       after it, may or may not take the write. A later first bin takes it.
+     - The core samples at the first bin, ``HOLD`` as the other fields. A
+       first bin accepted at the edge at which the register write is accepted,
+       or within one ``axil_clk`` cycle after it, may or may not take the
+       write. A later first bin takes it.
    * - ``START`` while ``rst_n`` holds the core in reset
      - The access ends at once with ``ERROR``.
    * - ``START`` while the clear runs
@@ -557,7 +576,8 @@ Register reset alone
    release. An indirect access that has not reached its SRAM is cancelled. A
    write that has reached it stands, and no completion of an access begun
    before the reset is reported. A symbol in progress is not affected, and
-   the core takes the reset values at its next symbol.
+   neither is a due or running sweep, which keeps its held sub-bands. The
+   core takes the reset values at its next symbol.
 
 Both together
    Each acts as above.
diff --git a/model/jdc_model.py b/model/jdc_model.py
index c9fd1bc..2e31f9a 100644
--- a/model/jdc_model.py
+++ b/model/jdc_model.py
@@ -17,9 +17,12 @@ IND_CTRL = 0x24
 IND_DATA = 0x30
 
 RESET_VALUES = {CTRL: 0x3, CHANNELS: 6, INTERVAL: 0, STEP: 0x0808}
-WRITE_MASKS = {CTRL: 0x3, CHANNELS: 0x7, INTERVAL: 0xF, STEP: 0x0F0F}
+WRITE_MASKS = {CTRL: 0x1F, CHANNELS: 0x7, INTERVAL: 0xF, STEP: 0x0F0F}
 IND_ADDR_MASK = 0x103FF
 
+# metal revision in ID bits 7:4, 1 from release 1.2 with CTRL.HOLD
+METAL_REVISION = 1
+
 STATUS_CORE_BUSY = 0x1
 STATUS_SWEEP = 0x2
 STATUS_FRAMING = 0x4
@@ -212,27 +215,30 @@ class JdcModel:
 
     # registers
 
-    def write(self, address, data):
-        data &= 0xFFFFFFFF
+    def write(self, address, data, strobes=0xF):
+        lanes = sum(0xFF << 8 * n for n in range(4) if strobes >> n & 1)
+        data &= lanes
         if address & 0x3:
             return
         if address in WRITE_MASKS:
-            self.registers[address] = data & WRITE_MASKS[address]
+            kept = self.registers[address] & ~lanes
+            self.registers[address] = (kept | data) & WRITE_MASKS[address]
         elif address == STATUS:
             if data & STATUS_FRAMING:
                 self.framing = False
         elif self.access_pending and (address in (IND_ADDR, IND_CTRL) or self._data_index(address) is not None):
             pass
         elif address == IND_ADDR:
-            self.ind_addr = data & IND_ADDR_MASK
+            self.ind_addr = (self.ind_addr & ~lanes | data) & IND_ADDR_MASK
         elif address == IND_CTRL:
-            self.ind_write = (data >> 1) & 1
-            if data & IND_START:
-                self._start_access()
+            if strobes & 1:
+                self.ind_write = (data >> 1) & 1
+                if data & IND_START:
+                    self._start_access()
         else:
             lane = self._data_index(address)
             if lane is not None and lane < self.lanes:
-                self.ind_data[lane] = data
+                self.ind_data[lane] = self.ind_data[lane] & ~lanes | data
 
     # a read returns what a polling host sees once the core is idle, and peek
     # returns the contents at this point of the event order
@@ -244,7 +250,7 @@ class JdcModel:
         if address & 0x3:
             return 0
         if address == ID:
-            return 0x4A444300 | self.taps
+            return 0x4A444300 | METAL_REVISION << 4 | self.taps
         if address in WRITE_MASKS:
             return self.registers[address]
         if address == STATUS:
@@ -313,6 +319,7 @@ class JdcModel:
         step = self.registers[STEP]
         self.cancel_enable = ctrl & 1
         self.adapt_enable = (ctrl >> 1) & 1
+        self.hold = (ctrl >> 2) & 0x7
         self.length = BINS_PER_CHANNEL * channels
         self.update_interval = self.registers[INTERVAL] + 1
         self.steps = (step & 0xF, (step >> 8) & 0xF)
@@ -393,16 +400,19 @@ class JdcModel:
         self.adapted_since_update += 1
         if self.adapted_since_update >= self.update_interval:
             self.adapted_since_update = 0
-            self._sweep(self.steps)
+            self._sweep(self.steps, self.hold)
 
-    def _sweep(self, steps):
+    # a held sub-band keeps its weights, and its gradient words are cleared
+    # all the same
+    def _sweep(self, steps, hold=0):
         for subband in range(SUBBANDS):
             for group in range(GROUPS):
-                weights = self.weights[subband][group]
-                gradients = self.gradients[subband][group]
-                self.weights[subband][group] = [
-                    sweep_lane(weights[n], gradients[n], steps[n // self.taps])
-                    for n in range(self.lanes)]
+                if not hold >> subband & 1:
+                    weights = self.weights[subband][group]
+                    gradients = self.gradients[subband][group]
+                    self.weights[subband][group] = [
+                        sweep_lane(weights[n], gradients[n], steps[n // self.taps])
+                        for n in range(self.lanes)]
                 self.gradients[subband][group] = [(0, 0)] * self.lanes
         self.sweeps_running += 1
 
diff --git a/model/make_cases.py b/model/make_cases.py
index a770030..53d74f5 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import os
 import random
 import sys
@@ -33,30 +34,60 @@ class Case:
         for line in summary:
             self.lines.append("# " + line)
         self.bins = 0
+        self.other = None
+        self.late_write = None
 
     def note(self, text):
         self.lines.append("# " + text)
 
-    # registers
+    # both outcomes of a register write that meets the core's sampling are
+    # followed until the case makes them agree again
+    def models(self):
+        return [self.model] if self.other is None else [self.model, self.other]
+
+    def agreed(self, values, what):
+        if len(set(values)) != 1:
+            raise ValueError("%s: %s differs between the two outcomes" % (self.name, what))
+        return values[0]
 
-    def wr(self, address, data):
+    def write_at_first_bin(self, address, data, lead):
+        self.other = copy.deepcopy(self.model)
         self.model.write(address, data)
-        self.lines.append("wr %02x %08x" % (address, data & FULL))
+        self.late_write = (address, data)
+        self.lines.append("wrfirst %02x %08x %d" % (address, data & FULL, lead))
+
+    # the sample of a closed symbol no longer counts
+    def settled(self):
+        states = [dict(vars(model), hold=None) for model in self.models()]
+        if self.model.in_symbol or states[0] != states[1]:
+            raise ValueError("%s: the two outcomes still differ" % self.name)
+        self.other = None
+
+    # registers
+
+    def wr(self, address, data, strobes=0xF):
+        for model in self.models():
+            model.write(address, data, strobes)
+        text = "wr %02x %08x" % (address, data & FULL)
+        self.lines.append(text if strobes == 0xF else text + " %x" % strobes)
 
     def rd(self, address, mask=FULL):
-        value = self.model.read(address) & mask
-        self.lines.append("rd %02x %08x %08x" % (address, value, mask))
+        values = [model.read(address) & mask for model in self.models()]
+        if values[-1] != values[0]:
+            self.lines.append("rdeither %02x %08x %08x %08x" % (address, values[0], values[1], mask))
+        else:
+            self.lines.append("rd %02x %08x %08x" % (address, values[0], mask))
 
     def rd_now(self, address, mask=FULL):
-        value = self.model.peek(address) & mask
+        value = self.agreed([model.peek(address) & mask for model in self.models()], "rd %02x" % address)
         self.lines.append("rd %02x %08x %08x" % (address, value, mask))
 
     def poll_now(self, address, mask, cycles):
-        value = self.model.peek(address) & mask
+        value = self.agreed([model.peek(address) & mask for model in self.models()], "poll %02x" % address)
         self.lines.append("poll %02x %08x %08x %d" % (address, value, mask, cycles))
 
     def poll(self, address, mask, cycles=POLL_EVENT):
-        value = self.model.read(address) & mask
+        value = self.agreed([model.read(address) & mask for model in self.models()], "poll %02x" % address)
         self.lines.append("poll %02x %08x %08x %d" % (address, value, mask, cycles))
 
     def configure(self, channels=None, interval=None, step=None, ctrl=None):
@@ -102,7 +133,10 @@ class Case:
     # stream
 
     def bin(self, word, last):
-        result = self.model.bin(word, last)
+        result = self.agreed([model.bin(word, last) for model in self.models()], "bin %d" % self.bins)
+        if self.late_write is not None:
+            self.other.write(*self.late_write)
+            self.late_write = None
         self.bins += 1
         if result is None:
             self.lines.append("bin %040x %d - -" % (word, last))
@@ -121,8 +155,9 @@ class Case:
         self.lines.append("drain")
 
     def reset(self, which, cycles):
-        {"core": self.model.reset_core, "axil": self.model.reset_registers,
-         "both": self.model.reset_both}[which]()
+        for model in self.models():
+            {"core": model.reset_core, "axil": model.reset_registers,
+             "both": model.reset_both}[which]()
         self.lines.append("reset %s %d" % (which, cycles))
 
     def start(self):
@@ -794,6 +829,161 @@ def case_host(taps):
     return case
 
 
+def case_hold(taps):
+    case = Case("hold", taps, [
+        "CTRL.HOLD: ID and read-back with byte strobes, each sub-band held alone",
+        "over two sweeps and then released, all three held with host writes and",
+        "a core reset after, HOLD with ADAPT_EN off and at update interval 2,",
+        "HOLD written in the cycle of a first bin, and register resets during a",
+        "held symbol and during a held sweep"])
+    scene = Scene(1212, taps)
+    lanes = 2 * taps
+    full = 12288
+    groups = (0, 131, 255)
+
+    def read_words(subbands):
+        for subband in subbands:
+            for group in groups:
+                case.store_read(WEIGHTS, subband, group)
+            case.store_read(GRADIENTS, subband, groups[1])
+
+    case.start()
+    case.rd(ID)
+    case.wr(CTRL, 0x1F)
+    case.rd(CTRL)
+    case.wr(CTRL, 0x00, strobes=0xE)
+    case.rd(CTRL)
+    case.wr(CTRL, 0xFFFFFFEB, strobes=0x1)
+    case.rd(CTRL)
+
+    case.note("an update with nothing held moves every weight word off zero")
+    case.configure(channels=6, interval=0, step=0x0606, ctrl=0x3)
+    case.stream(scene.symbol(full))
+    case.drain()
+    read_words(range(3))
+
+    # back-to-back symbols, so that the first held sweep of each pair runs under
+    # the second symbol
+    for subband in range(3):
+        if subband:
+            case.note("sub-band %d held over two sweeps, sub-band %d released" % (subband, subband - 1))
+        else:
+            case.note("sub-band 0 held over two sweeps")
+        case.wr(CTRL, 0x3 | 1 << (2 + subband))
+        case.rd(CTRL)
+        case.stream(scene.symbol(full))
+        case.stream(scene.symbol(full))
+        case.drain()
+        read_words(range(3))
+        case.counters()
+
+    case.note("all three held, with host writes to held words before and after")
+    case.wr(CTRL, 0x1F)
+    case.store_write(WEIGHTS, 1, 77, [(0x0321 - 0x40 * n, -0x0123 + 0x20 * n) for n in range(lanes)])
+    case.store_read(WEIGHTS, 1, 77)
+    case.stream(scene.symbol(full))
+    case.drain()
+    read_words(range(3))
+    case.store_read(WEIGHTS, 1, 77)
+    case.store_write(WEIGHTS, 2, 200, [(-0x0456 + 0x30 * n, 0x0654 - 0x50 * n) for n in range(lanes)])
+    case.store_read(WEIGHTS, 2, 200)
+    case.counters()
+
+    case.note("the clear after a core reset reaches the sub-bands of the last, held sweep")
+    case.reset("core", 4)
+    case.poll(STATUS, 0x1, POLL_CLEAR)
+    for subband in range(3):
+        case.store_read(WEIGHTS, subband, 200)
+
+    case.note("HOLD with ADAPT_EN off leaves the gradient words, then interval 2")
+    case.configure(channels=1, interval=1, step=0x0404)
+    host_gradient = [(0x0155 * (n + 1), -0x00AA * (n + 1)) for n in range(lanes)]
+    case.store_write(GRADIENTS, 0, 5, host_gradient)
+    case.wr(CTRL, 0x1D)
+    case.stream(scene.symbol(2048))
+    case.drain()
+    case.store_read(GRADIENTS, 0, 5)
+    case.counters()
+    for first, second in ((0x07, 0x03), (0x03, 0x07)):
+        case.wr(CTRL, first)
+        case.stream(scene.symbol(2048))
+        case.wr(CTRL, 0x1D)
+        case.stream(scene.symbol(2048))
+        case.wr(CTRL, second)
+        case.stream(scene.symbol(2048))
+        case.drain()
+        for group in (5, 64):
+            case.store_read(WEIGHTS, 0, group)
+        case.store_read(GRADIENTS, 0, 5)
+    case.counters()
+
+    # each outcome is allowed, so the two words that the short symbol's sweep
+    # may have written are then set by the host
+    case.note("HOLD written in the cycle of the first bin, one clk edge either side")
+    case.wr(INTERVAL, 0)
+    for lead, before, after in ((-1, 0x3, 0x7), (0, 0x7, 0x3), (1, 0x3, 0x7)):
+        case.wr(CTRL, before)
+        case.write_at_first_bin(CTRL, after, lead)
+        case.stream(scene.symbol(24))
+        case.drain()
+        case.framing_clear()
+        case.rd(CTRL)
+        for group in (0, 1):
+            case.store_read(WEIGHTS, 0, group)
+            case.store_read(GRADIENTS, 0, group)
+        for group in (0, 1):
+            case.store_write(WEIGHTS, 0, group, [(0x0200 + 0x10 * n, -0x0200 - lead) for n in range(lanes)])
+        case.settled()
+    case.stream(scene.symbol(2048))
+    case.drain()
+    case.store_read(WEIGHTS, 0, 0)
+
+    case.note("register reset during a held symbol, which keeps its own settings")
+    case.wr(CTRL, 0x07)
+    symbol = scene.symbol(2048)
+    for word in symbol[:1000]:
+        case.bin(word, 0)
+    case.reset("axil", 2)
+    case.rd(CTRL)
+    case.stream(symbol[1000:])
+    case.drain()
+    case.counters()
+    case.store_read(WEIGHTS, 0, 64)
+    case.store_read(GRADIENTS, 0, 64)
+
+    # the symbol after the reset starts while the sweep is still in sub-band 0
+    case.note("register reset during a held sweep, which holds to its end under the next symbol")
+    case.configure(interval=0, step=0x0606, ctrl=0x13)
+    case.stream(scene.symbol(full))
+    case.idle(200)
+    case.reset("axil", 2)
+    case.rd_now(STATUS, 0x2)
+    case.rd(CTRL)
+    case.configure(channels=1, ctrl=0x1)
+    case.stream(scene.symbol(2048))
+    case.drain()
+    case.counters()
+    read_words((2,))
+
+    case.note("sub-band 2 released")
+    case.configure(channels=6, step=0x0606, ctrl=0x3)
+    case.stream(scene.symbol(full))
+    case.drain()
+    read_words((2,))
+    case.counters()
+    return case
+
+
+# both cases in one run, each from its own reset, so that the bench of
+# release 1.2 stays at twelve runs with the hold case
+def case_interval4_steps(taps):
+    case = case_interval4(taps)
+    steps = case_steps(taps)
+    case.lines += steps.lines
+    case.bins += steps.bins
+    return case
+
+
 BUILDERS = [
     ("workload", case_workload),
     ("collision", case_collision),
@@ -806,6 +996,8 @@ BUILDERS = [
     ("review", case_review),
     ("resets", case_resets),
     ("host", case_host),
+    ("hold", case_hold),
+    ("interval4_steps", case_interval4_steps),
 ]
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 0149be4..db2a20e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,7 @@ import unittest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from jdc_model import (  # noqa: E402
-    CHANNELS, CTRL, IND_ADDR, IND_CTRL, IND_DATA, INTERVAL, STATUS, STEP, SWEEPS,
+    CHANNELS, CTRL, ID, IND_ADDR, IND_CTRL, IND_DATA, INTERVAL, STATUS, STEP, SWEEPS,
     SYMBOLS, JdcModel, cancel, equalize, gradient_term, pack_input, pack_lane,
     residual_sign, round_shift, saturate, signed, slice_axis, sweep_lane)
 
@@ -210,15 +210,30 @@ class Framing(unittest.TestCase):
 class Registers(unittest.TestCase):
     def test_reset_values_and_fields(self):
         model = JdcModel(2)
-        self.assertEqual(model.read(0x00), 0x4A444302)
+        self.assertEqual(model.read(0x00), 0x4A444312)
         self.assertEqual([model.read(a) for a in (CTRL, CHANNELS, INTERVAL, STEP)], [3, 6, 0, 0x0808])
-        for address, value in ((CTRL, 0x3), (CHANNELS, 0x7), (INTERVAL, 0xF), (STEP, 0x0F0F),
+        for address, value in ((CTRL, 0x1F), (CHANNELS, 0x7), (INTERVAL, 0xF), (STEP, 0x0F0F),
                                (IND_ADDR, 0x103FF), (IND_DATA, 0xFFFFFFFF), (IND_DATA + 16, 0),
                                (0x28, 0), (0x05, 0), (SYMBOLS, 0)):
             model.write(address, 0xFFFFFFFF)
             with self.subTest(address=address):
                 self.assertEqual(model.read(address), value)
+        self.assertEqual(model.read(CTRL), 0x1F)
+
+    def test_byte_strobes(self):
+        model = JdcModel(2)
+        model.write(STEP, 0x0000, strobes=0x2)
+        self.assertEqual(model.read(STEP), 0x0008)
+        model.write(CTRL, 0x1C, strobes=0xE)
         self.assertEqual(model.read(CTRL), 0x3)
+        model.write(CTRL, 0x1C, strobes=0x1)
+        self.assertEqual(model.read(CTRL), 0x1C)
+        model.write(IND_ADDR, 0x1FF05, strobes=0x5)
+        self.assertEqual(model.read(IND_ADDR), 0x10005)
+        model.write(IND_DATA, 0x12345678, strobes=0x9)
+        self.assertEqual(model.read(IND_DATA), 0x12000078)
+        model.write(IND_CTRL, 0x1, strobes=0xE)
+        self.assertEqual(model.read(IND_CTRL), 0x0)
 
     def test_indirect_outcomes(self):
         model = JdcModel(3)
@@ -258,5 +273,105 @@ class Registers(unittest.TestCase):
         self.assertEqual(host_read(model, 0x10102)[1], [(0, 0)] * 6)
 
 
+def quiet_symbol(length=2048):
+    return [(word(), k == length - 1) for k in range(length)]
+
+
+class Hold(unittest.TestCase):
+    # one lane word for each sub-band at group 9: weights, then gradients
+    weights = {0: (100, -100), 1: (200, -200), 2: (-300, 300)}
+    gradients = {0: (7, -9), 1: (-11, 13), 2: (15, 17)}
+
+    def setUp(self):
+        model = self.model = JdcModel(2)
+        model.write(CHANNELS, 1)
+        model.write(STEP, 0x0000)
+        for subband in range(3):
+            host_write(model, subband << 8 | 9, [self.weights[subband]] * 4)
+            host_write(model, 0x10000 | subband << 8 | 9, [self.gradients[subband]] * 4)
+
+    def word_of(self, store, subband):
+        return host_read(self.model, store << 16 | subband << 8 | 9)[1][0]
+
+    def test_reset_and_read_back(self):
+        model = self.model
+        self.assertEqual(model.read(ID), 0x4A444312)
+        self.assertEqual(JdcModel(3).read(ID), 0x4A444313)
+        model.write(CTRL, 0x17)
+        self.assertEqual(model.read(CTRL), 0x17)
+        model.reset_registers()
+        self.assertEqual(model.read(CTRL), 0x3)
+
+    def test_held_subband_keeps_its_weights(self):
+        model = self.model
+        model.write(CTRL, 0xB)
+        model.symbol(quiet_symbol())
+        self.assertEqual(model.read(SWEEPS), 1)
+        self.assertEqual(self.word_of(0, 0), (107, -109))
+        self.assertEqual(self.word_of(0, 1), (200, -200))
+        self.assertEqual(self.word_of(0, 2), (-285, 317))
+        for subband in range(3):
+            with self.subTest(subband=subband):
+                self.assertEqual(self.word_of(1, subband), (0, 0))
+
+    def test_all_held(self):
+        model = self.model
+        model.write(CTRL, 0x1F)
+        model.symbol(quiet_symbol())
+        self.assertEqual(model.read(SWEEPS), 1)
+        for subband in range(3):
+            with self.subTest(subband=subband):
+                self.assertEqual(self.word_of(0, subband), self.weights[subband])
+                self.assertEqual(self.word_of(1, subband), (0, 0))
+
+    def test_release_adapts_from_fresh_gradients(self):
+        model = self.model
+        model.write(CTRL, 0x7)
+        model.symbol(quiet_symbol())
+        host_write(model, 0x10009, [(1, 2)] * 4)
+        model.write(CTRL, 0x3)
+        model.symbol(quiet_symbol())
+        self.assertEqual(self.word_of(0, 0), (101, -98))
+
+    def test_sampled_at_the_first_bin(self):
+        model = self.model
+        bins = quiet_symbol()
+        model.symbol(bins[:1])
+        model.write(CTRL, 0x7)
+        model.symbol(bins[1:])
+        self.assertEqual(self.word_of(0, 0), (107, -109))
+        self.assertEqual(model.read(CTRL), 0x7)
+
+    def test_taken_from_the_symbol_that_makes_the_update_due(self):
+        model = self.model
+        model.write(INTERVAL, 1)
+        model.write(CTRL, 0x7)
+        model.symbol(quiet_symbol())
+        model.write(CTRL, 0x3)
+        model.symbol(quiet_symbol())
+        self.assertEqual(self.word_of(0, 0), (107, -109))
+        host_write(model, 0x10009, [(1, 2)] * 4)
+        model.symbol(quiet_symbol())
+        model.write(CTRL, 0x7)
+        model.symbol(quiet_symbol())
+        self.assertEqual(self.word_of(0, 0), (107, -109))
+        self.assertEqual(self.word_of(1, 0), (0, 0))
+        self.assertEqual(model.read(SWEEPS), 2)
+
+    def test_no_effect_without_adaptation(self):
+        model = self.model
+        model.write(CTRL, 0x1D)
+        model.symbol(quiet_symbol())
+        self.assertEqual(model.read(SWEEPS), 0)
+        self.assertEqual(self.word_of(1, 1), self.gradients[1])
+
+    def test_host_write_to_a_held_subband(self):
+        model = self.model
+        model.write(CTRL, 0x1F)
+        model.symbol(quiet_symbol())
+        host_write(model, 0x00209, [(5, -5)] * 4)
+        self.assertEqual(self.word_of(0, 2), (5, -5))
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/rutland_jdc_tb.sv b/tb/rutland_jdc_tb.sv
index 51223f1..f9e2d10 100644
--- a/tb/rutland_jdc_tb.sv
+++ b/tb/rutland_jdc_tb.sv
@@ -144,6 +144,7 @@ module rutland_jdc_tb;
 
   // run state
   string test_name = "";
+  string cases_folder = "tests/cases";
   string case_path = "";
   bit axil_gaps = 1'b0;
   longint max_cycles = 3000000;
@@ -394,7 +395,8 @@ module rutland_jdc_tb;
   // Called at a drive point, returns at a drive point. A transaction is dropped when axil_rst_n is low.
   // The slave's outputs are read just before each register clock edge, so that the handshakes seen are
   // those of that edge even if a READY follows its VALID.
-  task automatic axil_write_now(input logic [7:0] address, input logic [31:0] data, output bit dropped);
+  task automatic axil_write_now(input logic [7:0] address, input logic [31:0] data, output bit dropped,
+                                input logic [3:0] strobes = 4'hf);
     int aw_wait = 0;
     int w_wait = 0;
     int b_wait = 0;
@@ -412,7 +414,7 @@ module rutland_jdc_tb;
     end
     s_axil_awaddr = address;
     s_axil_wdata = data;
-    s_axil_wstrb = 4'hf;
+    s_axil_wstrb = strobes;
     for (int steps = 0; !b_done; steps++) begin
       s_axil_awvalid = !aw_done && steps >= aw_wait;
       s_axil_wvalid = !w_done && steps >= w_wait;
@@ -475,16 +477,19 @@ module rutland_jdc_tb;
     axil_idle();
   endtask
 
-  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int line);
+  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int line,
+                           input logic [3:0] strobes = 4'hf);
     bit dropped;
+    wait (!aimed_busy);
     to_drive_point();
-    axil_write_now(address, data, dropped);
+    axil_write_now(address, data, dropped, strobes);
     if (dropped)
       fail($sformatf("%s: write to 0x%02h dropped by a register reset", where_from(line), address));
   endtask
 
   task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input int line);
     bit dropped;
+    wait (!aimed_busy);
     to_drive_point();
     axil_read_now(address, data, dropped);
     if (dropped)
@@ -512,6 +517,103 @@ module rutland_jdc_tb;
     end
   endtask
 
+  // register write aimed at a first bin
+  bit aimed_pending = 1'b0;
+  bit aimed_busy = 1'b0;
+  logic [7:0] aimed_address = '0;
+  logic [31:0] aimed_data = '0;
+  int aimed_lead = 0;
+  longint aimed_edge = -1;
+  int aimed_line = 0;
+  int aimed_outcome = -1;
+
+  // Offers a bin to the open port so that it is accepted aimed_lead clk edges after the register edge that
+  // takes the aimed write. The slave raises AWREADY one register cycle after both VALIDs and takes the write
+  // at the next register edge, so that edge is known two clk edges ahead. The response is taken in the
+  // background while the symbol goes on.
+  task automatic offer_bin_aimed(input logic [159:0] data, input logic last, output longint accept, input int line);
+    int waited = 0;
+    aimed_pending = 1'b0;
+    aimed_outcome = -1;
+    while (s_bin_tready !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > BIN_TIMEOUT)
+        fail($sformatf("%s: port not open within %0d cycles for the bin of an aimed write", where_from(line),
+                       BIN_TIMEOUT));
+    end
+
+    to_drive_point();
+    s_axil_awaddr = aimed_address;
+    s_axil_wdata = aimed_data;
+    s_axil_wstrb = 4'hf;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    to_drive_point();
+    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
+      fail($sformatf("%s: aimed write to 0x%02h not ready one register cycle after its VALIDs", where_from(line),
+                     aimed_address));
+    aimed_edge = cycle + 2;
+    aimed_line = line;
+    aimed_busy = 1'b1;
+    fork
+      aimed_write_response();
+    join_none
+
+    while (cycle + 1 < aimed_edge + aimed_lead)
+      @(negedge clk);
+    s_bin_tdata = data;
+    s_bin_tlast = last;
+    s_bin_tvalid = 1'b1;
+    if (s_bin_tready !== 1'b1)
+      fail($sformatf("%s: port closed before the bin of an aimed write", where_from(line)));
+    accept = cycle + 1;
+  endtask
+
+  task automatic aimed_write_response();
+    while (cycle + 1 < aimed_edge)
+      @(negedge clk);
+    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
+      fail($sformatf("%s: aimed write to 0x%02h not taken at clk edge %0d", where_from(aimed_line), aimed_address,
+                     aimed_edge));
+    @(negedge clk);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    to_sample_point();
+    if (s_axil_bvalid !== 1'b1)
+      fail($sformatf("%s: no response to the aimed write to 0x%02h", where_from(aimed_line), aimed_address));
+    to_drive_point();
+    axil_idle();
+    aimed_busy = 1'b0;
+  endtask
+
+  // A read after an aimed write may show it taken or not, and every such read must agree.
+  task automatic reg_expect_either(input logic [7:0] address, input logic [31:0] taken, input logic [31:0] missed,
+                                   input logic [31:0] mask, input int line);
+    logic [31:0] seen;
+    bit is_taken;
+    bit is_missed;
+    string earlier = "";
+    reg_read(address, seen, line);
+    is_taken = (seen & mask) === (taken & mask);
+    is_missed = (seen & mask) === (missed & mask);
+    if (aimed_outcome == 1)
+      earlier = ", and earlier reads found it taken";
+    else if (aimed_outcome == 0)
+      earlier = ", and earlier reads found it not taken";
+    if (!(is_taken && aimed_outcome != 0 || is_missed && aimed_outcome != 1))
+      fail($sformatf("%s: register 0x%02h reads %h, expected %h (write taken at the first bin) or %h (not taken)%s, under mask %h",
+                     where_from(line), address, seen, taken, missed, earlier, mask));
+    if (aimed_outcome < 0 && is_taken != is_missed) begin
+      aimed_outcome = is_taken;
+      if (is_taken)
+        $display("info: %s: the register write at the first bin was taken", where_from(line));
+      else
+        $display("info: %s: the register write at the first bin was not taken", where_from(line));
+    end
+  endtask
+
   // resets
   task automatic reset_core(int cycles);
     rst_n = 1'b0;
@@ -594,14 +696,16 @@ module rutland_jdc_tb;
     logic [159:0] data;
     logic [63:0] word;
     logic [31:0] value;
+    logic [31:0] other_value;
     logic [31:0] mask;
+    logic [3:0] strobes;
     logic [7:0] address;
     longint number;
     longint accept;
     expect_t entry;
     bit dropped;
 
-    case_path = {"tests/cases/", name, ".txt"};
+    case_path = {cases_folder, "/", name, ".txt"};
     file = $fopen(case_path, "r");
     if (file == 0)
       fail($sformatf("cannot open %s", case_path));
@@ -624,6 +728,8 @@ module rutland_jdc_tb;
 
       if (command != "bin")
         stream_idle();
+      if (aimed_pending && command != "bin")
+        fail($sformatf("%s line %0d: wrfirst is not followed by a bin", case_path, line));
 
       case (command)
         "bin": begin
@@ -632,7 +738,10 @@ module rutland_jdc_tb;
               || !(dropped ? words[4] == "-" : is_hex(words[3], 16) && (words[4] == "0" || words[4] == "1")))
             fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
           void'($sscanf(words[1], "%h", data));
-          offer_bin(data, words[2] == "1", accept, line);
+          if (aimed_pending)
+            offer_bin_aimed(data, words[2] == "1", accept, line);
+          else
+            offer_bin(data, words[2] == "1", accept, line);
           if (!dropped) begin
             void'($sscanf(words[3], "%h", word));
             entry.word = word;
@@ -659,12 +768,35 @@ module rutland_jdc_tb;
           drain(line);
         end
         "wr": begin
-          if (count != 3 || !is_hex(words[1], words[1].len()) || words[1].len() > 2 || !is_hex(words[2], words[2].len())
-              || words[2].len() > 8)
+          if (!(count == 3 || count == 4 && is_hex(words[3], 1)) || !is_hex(words[1], words[1].len())
+              || words[1].len() > 2 || !is_hex(words[2], words[2].len()) || words[2].len() > 8)
+            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
+          void'($sscanf(words[1], "%h", address));
+          void'($sscanf(words[2], "%h", value));
+          strobes = 4'hf;
+          if (count == 4)
+            void'($sscanf(words[3], "%h", strobes));
+          reg_write(address, value, line, strobes);
+        end
+        "wrfirst": begin
+          if (count != 4 || !is_hex(words[1], words[1].len()) || words[1].len() > 2 || !is_hex(words[2], words[2].len())
+              || words[2].len() > 8 || !(words[3] == "-1" || words[3] == "0" || words[3] == "1"))
+            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
+          void'($sscanf(words[1], "%h", aimed_address));
+          void'($sscanf(words[2], "%h", aimed_data));
+          aimed_lead = words[3].atoi();
+          aimed_pending = 1'b1;
+        end
+        "rdeither": begin
+          if (count != 5 || !is_hex(words[1], words[1].len()) || words[1].len() > 2 || !is_hex(words[2], words[2].len())
+              || words[2].len() > 8 || !is_hex(words[3], words[3].len()) || words[3].len() > 8
+              || !is_hex(words[4], words[4].len()) || words[4].len() > 8)
             fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
           void'($sscanf(words[1], "%h", address));
           void'($sscanf(words[2], "%h", value));
-          reg_write(address, value, line);
+          void'($sscanf(words[3], "%h", other_value));
+          void'($sscanf(words[4], "%h", mask));
+          reg_expect_either(address, value, other_value, mask, line);
         end
         "rd", "poll": begin
           if (count != (command == "rd" ? 4 : 5) || !is_hex(words[1], words[1].len()) || words[1].len() > 2
@@ -685,6 +817,7 @@ module rutland_jdc_tb;
           if (count != 3 || !(words[1] == "core" || words[1] == "axil" || words[1] == "both") || !is_decimal(words[2]))
             fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
           void'($sscanf(words[2], "%d", number));
+          wait (!aimed_busy);
           if (words[1] == "core")
             reset_core(int'(number));
           else
@@ -1235,7 +1368,7 @@ module rutland_jdc_tb;
     // identity, and the store's own lanes
     step++;
     reg_read(ADDR_ID, value, step);
-    if (value[31:4] !== 28'h4a44430 || value[3:0] < 1 || value[3:0] > 3)
+    if (value[31:4] !== 28'h4a44431 || value[3:0] < 1 || value[3:0] > 3)
       fail($sformatf("%s step %0d: ID reads %h", test_name, step, value));
     taps = int'(value[3:0]);
     for (int lane = 0; lane < 2 * taps; lane++)
@@ -1303,6 +1436,7 @@ module rutland_jdc_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     axil_gaps = $test$plusargs("axil_gaps");
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("max_cycles=%d", max_cycles));
     $display("info: test %s, clk period %0.3f ns", test_name, clock_period());
     if (axil_gaps)
