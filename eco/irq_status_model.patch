--- a/model/ofi_model.py
+++ b/model/ofi_model.py
@@ -322,6 +322,75 @@
     return n_zero, n_fallback
 
 
+# APB registers
+
+# offset, name, access, reset value, bits that a write or a read can reach
+REGISTERS = (
+    (0x000, "ID", "RO", 0x4F464901, 0xFFFFFFFF),
+    (0x004, "FIT_THRESH", "RW", 0x00001000, 0xFFFFFFFF),
+    (0x008, "FRAME_SIZE", "RW", 0x021C03C0, 0x03FF03FF),
+    (0x00C, "TILE_GRID", "RW", 0x00001423, 0x00001F3F),
+    (0x010, "STATUS", "RO", 0x00000001, 0x00000003),
+    (0x014, "EVENTS", "RW1C", 0, 0x1F),
+    (0x018, "IRQ_ENABLE", "RW", 0, 0x1F),
+    (0x01C, "IRQ_STATUS", "RO", 0, 0x1F),
+    (0x020, "ZERO_NODES", "RO, core", 0, 0xFFFFFFFF),
+    (0x024, "FALLBACK_NODES", "RO, core", 0, 0xFFFFFFFF),
+    (0x028, "FRAMES_DONE", "RO, core", 0, 0xFFFFFFFF),
+    (0x02C, "MISMATCH_TILES", "RO, core", 0, 0xFFFFFFFF),
+)
+BY_OFFSET = {offset: (name, access, mask) for offset, name, access, _reset, mask in REGISTERS}
+
+
+class RegisterFile:
+    """The APB registers as software sees them, one access at a time."""
+
+    def __init__(self):
+        self.core_reset = True
+        self.config_pending = False
+        self.apb_reset()
+
+    def apb_reset(self):
+        self.values = {name: reset for _offset, name, _access, reset, _mask in REGISTERS}
+
+    def reset_core(self):
+        for name in ("ZERO_NODES", "FALLBACK_NODES", "FRAMES_DONE", "MISMATCH_TILES"):
+            self.values[name] = 0
+
+    def raise_events(self, bits):
+        self.values["EVENTS"] |= bits & 0x1F
+
+    @property
+    def irq(self):
+        return int(self.values["EVENTS"] & self.values["IRQ_ENABLE"] != 0)
+
+    def read(self, address):
+        """Returns (prdata, pslverr)."""
+        if address & 0xFFC not in BY_OFFSET:
+            return 0, 0
+        name, access, mask = BY_OFFSET[address & 0xFFC]
+        if access == "RO, core" and self.core_reset:
+            return 0, 1
+        if name == "STATUS":
+            return int(self.core_reset) | int(self.config_pending) << 1, 0
+        if name == "IRQ_STATUS":
+            return self.values["EVENTS"] & self.values["IRQ_ENABLE"], 0
+        return self.values[name] & mask, 0
+
+    def write(self, address, data):
+        """Returns pslverr, always 0."""
+        if address & 0xFFC not in BY_OFFSET:
+            return 0
+        name, access, mask = BY_OFFSET[address & 0xFFC]
+        if access == "RW":
+            self.values[name] = data & mask
+            if name in ("FIT_THRESH", "FRAME_SIZE", "TILE_GRID"):
+                self.config_pending = True
+        elif access == "RW1C":
+            self.values[name] &= ~data & mask
+        return 0
+
+
 # self-test
 
 def _show(value):
@@ -485,6 +554,55 @@
     _check(failures, "edge line", edge_line(edge_beats[63])[:2], "20")
 
 
+def _selftest_registers(failures):
+    regs = RegisterFile()
+    _check(failures, "register resets", [regs.read(offset) for offset in range(0, 0x20, 4)],
+           [(0x4F464901, 0), (0x1000, 0), (0x021C03C0, 0), (0x1423, 0), (1, 0), (0, 0), (0, 0), (0, 0)])
+    _check(failures, "counter in core reset", regs.read(0x028), (0, 1))
+    regs.core_reset = False
+    regs.config_pending = False
+    _check(failures, "counter", regs.read(0x028), (0, 0))
+
+    # every EVENTS bit with its enable set and clear
+    regs.raise_events(0x3F)
+    statuses = []
+    for k in range(5):
+        regs.write(0x018, 1 << k)
+        statuses.append((regs.read(0x01C)[0], regs.irq))
+        regs.write(0x018, 0x1F ^ 1 << k)
+        statuses.append(regs.read(0x01C)[0])
+    _check(failures, "irq status bits", statuses,
+           [(1, 1), 0x1E, (2, 1), 0x1D, (4, 1), 0x1B, (8, 1), 0x17, (0x10, 1), 0x0F])
+
+    # writes to read-only and unmapped offsets
+    regs.write(0x018, 0x16)
+    for address in (0x01C, 0x01E, 0x000, 0x010, 0x020, 0x030, 0xFFC):
+        _check(failures, f"write to 0x{address:03x}", regs.write(address, 0xFFFFFFFF), 0)
+    regs.write(0x01C, 0)
+    _check(failures, "irq status after writes", [regs.read(offset)[0] for offset in (0x014, 0x018, 0x01C, 0x01F)],
+           [0x1F, 0x16, 0x16, 0x16])
+    _check(failures, "no transfer from read-only writes", regs.read(0x010), (0, 0))
+    _check(failures, "unmapped", [regs.read(address) for address in (0x030, 0x03C, 0x100, 0xFFC)], [(0, 0)] * 4)
+
+    # write-one-to-clear and masks
+    regs.write(0x014, 0x02)
+    _check(failures, "clear one event", (regs.read(0x014)[0], regs.read(0x01C)[0], regs.irq), (0x1D, 0x14, 1))
+    regs.write(0x018, 0x02)
+    _check(failures, "enable of a clear event", (regs.read(0x01C)[0], regs.irq), (0, 0))
+    regs.write(0x009, 0xFFFFFFFF)
+    regs.write(0x00C, 0xFFFFFFFF)
+    _check(failures, "write masks", [regs.read(offset)[0] for offset in (0x008, 0x00C, 0x010)],
+           [0x03FF03FF, 0x1F3F, 2])
+
+    # a core reset keeps the APB registers, an APB reset clears them
+    regs.write(0x018, 0x1F)
+    regs.values["FRAMES_DONE"] = 7
+    regs.reset_core()
+    _check(failures, "core reset", (regs.read(0x01C)[0], regs.read(0x028)[0]), (0x1D, 0))
+    regs.apb_reset()
+    _check(failures, "apb reset", (regs.read(0x014)[0], regs.read(0x01C)[0], regs.irq), (0, 0, 0))
+
+
 def selftest():
     failures = []
     _selftest_merge(failures)
@@ -493,6 +611,7 @@
     _selftest_fit(failures)
     _selftest_stitch(failures)
     _selftest_streams(failures)
+    _selftest_registers(failures)
     if failures:
         print(f"selftest: {len(failures)} failed")
         return 1
