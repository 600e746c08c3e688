--- a/model/yasp_model.py
+++ b/model/yasp_model.py
@@ -366,6 +366,73 @@
     return words
 
 
+# Identification and interrupt registers
+
+CHIP_CODE = 0xA5
+VERSION = 2
+
+IRQ_FIT_DONE = 1 << 0
+IRQ_OVERRUN = 1 << 1
+IRQ_LINK_ERR = 1 << 2
+IRQ_RESULT_LOST = 1 << 3
+IRQ_SCAN_DONE = 1 << 4
+
+
+def chip_id(lanes, version=VERSION):
+    assert lanes in (2, 4), "FIT_LANES is 2 or 4"
+    assert version in (1, 2)
+    return (CHIP_CODE << 8) | (version << 4) | lanes
+
+
+def irq_bits(version=VERSION):
+    """Implemented bits of IRQ_EN and IRQ_STATUS, the rest read 0."""
+    return 0x1F if version >= 2 else 0x0F
+
+
+def scan_done(running_before, running_now):
+    """SCAN_DONE set of one cycle: STATUS[4] read 1 in the cycle before and reads 0 now."""
+    return IRQ_SCAN_DONE if running_before and not running_now else 0
+
+
+def irq_status_next(status, events, clear, version=VERSION):
+    """IRQ_STATUS at the end of a cycle, a hardware set winning over the W1C clear."""
+    return ((status & ~clear) | events) & irq_bits(version)
+
+
+def irq_level(status, enable):
+    return bool(status & enable)
+
+
+class InterruptRegisters:
+    """IRQ_EN, IRQ_STATUS and irq, stepped once per core cycle.
+
+    step() takes what the cycle shows (STATUS[4], the events FIT_DONE to
+    RESULT_LOST, the data of a W1C write and of an IRQ_EN write landing at
+    the edge that ends it) and leaves the values read after that edge.
+    """
+
+    def __init__(self, version=VERSION):
+        self.version = version
+        self.reset()
+
+    def reset(self):
+        self.enable = 0
+        self.status = 0
+        self.irq = False
+        self.running = False
+
+    def step(self, running=False, events=0, clear=0, enable=None):
+        if self.version >= 2:
+            events |= scan_done(self.running, running)
+        irq = irq_level(self.status, self.enable)
+        self.status = irq_status_next(self.status, events, clear, self.version)
+        self.irq = irq
+        self.running = bool(running)
+        if enable is not None:
+            self.enable = enable & irq_bits(self.version)
+        return self.status
+
+
 # Link level
 
 EVENT_ADC_A_MALFORMED = 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -336,8 +336,95 @@
     return failures
 
 
+
+def check_registers(bad):
+    failures = []
+    saved = model.irq_status_next
+
+    def clear_wins(status, events, clear, version=model.VERSION):
+        return ((status | events) & ~clear) & model.irq_bits(version)
+
+    if bad:
+        model.irq_status_next = clear_wins
+    try:
+        failures += registers_failures()
+    finally:
+        model.irq_status_next = saved
+    return failures
+
+
+def scan_timeline(version, fall, cycles, enable=model.IRQ_SCAN_DONE, clears=None, events=None):
+    """(IRQ_STATUS, irq) after every edge, STATUS[4] falling at edge fall."""
+    clears = clears or {}
+    events = events or {}
+    registers = model.InterruptRegisters(version)
+    registers.step(enable=enable)
+    reads = [(registers.status, registers.irq)]
+    for edge in range(1, cycles):
+        registers.step(running=edge <= fall, events=events.get(edge, 0), clear=clears.get(edge, 0))
+        reads.append((registers.status, registers.irq))
+    return reads
+
+
+def registers_failures():
+    failures = []
+    done = model.IRQ_SCAN_DONE
+    fit_done = model.IRQ_FIT_DONE
+
+    for lanes, version, expected in ((2, 1, 0xA512), (4, 1, 0xA514), (2, 2, 0xA522), (4, 2, 0xA524)):
+        if model.chip_id(lanes, version) != expected:
+            failures.append("ID of %d lanes, version %d is %04x" % (lanes, version, model.chip_id(lanes, version)))
+
+    # falling edge of STATUS[4] at edge 10
+    fall = 10
+    reads = scan_timeline(2, fall, 16)
+    status_edges = [edge for edge, (status, _) in enumerate(reads) if status & done]
+    irq_edges = [edge for edge, (_, irq) in enumerate(reads) if irq]
+    if status_edges[:1] != [fall + 1] or len(status_edges) != len(reads) - fall - 1:
+        failures.append("SCAN_DONE reads 1 at edges %s, STATUS[4] falling at %d" % (status_edges, fall))
+    if irq_edges[:1] != [fall + 2]:
+        failures.append("irq rises at edge %s, STATUS[4] falling at %d" % (irq_edges[:1], fall))
+    if any(irq for _, irq in scan_timeline(2, fall, 16, enable=fit_done)):
+        failures.append("irq rises with SCAN_DONE not enabled")
+
+    # the clear landing with the set loses, one edge later it clears
+    reads = scan_timeline(2, fall, 16, clears={fall + 1: done})
+    if not reads[fall + 1][0] & done:
+        failures.append("W1C at the setting edge clears SCAN_DONE")
+    reads = scan_timeline(2, fall, 16, clears={fall + 2: done})
+    if reads[fall + 2][0] & done or not reads[fall + 2][1] or reads[fall + 3][1]:
+        failures.append("W1C after the set: reads %s" % reads[fall + 1:fall + 4])
+    reads = scan_timeline(2, fall, 16, clears={fall + 3: fit_done}, events={fall + 3: fit_done})
+    if reads[fall + 3][0] != done | fit_done:
+        failures.append("FIT_DONE set and cleared together reads %04x" % reads[fall + 3][0])
+    reads = scan_timeline(2, fall, 16, clears={fall + 4: fit_done}, events={fall + 3: fit_done})
+    if reads[fall + 4][0] != done:
+        failures.append("clearing FIT_DONE alone reads %04x" % reads[fall + 4][0])
+
+    # unused bits and version 1
+    reads = scan_timeline(2, fall, 16, enable=0xFFE0, clears={fall + 2: 0xFFE0})
+    if reads[-1] != (done, False):
+        failures.append("bits 15:5 written: reads %s" % (reads[-1],))
+    registers = model.InterruptRegisters(1)
+    registers.step(enable=0xFFFF)
+    if registers.enable != 0x000F:
+        failures.append("version 1 IRQ_EN reads %04x" % registers.enable)
+    if any(status & done for status, _ in scan_timeline(1, fall, 16, enable=0x001F)):
+        failures.append("version 1 sets SCAN_DONE")
+
+    # reset in mid-scan
+    registers = model.InterruptRegisters()
+    for running in (True, False, True, True):
+        registers.step(running=running)
+    registers.reset()
+    for _ in range(4):
+        registers.step(running=False)
+    if registers.status:
+        failures.append("reset in mid-scan leaves IRQ_STATUS %04x" % registers.status)
+    return failures
+
 CHECKS = [check_table, check_constants, check_interpolate, check_cordic, check_solve,
-          check_singular, check_correction, check_near_wrap, check_link]
+          check_singular, check_correction, check_near_wrap, check_link, check_registers]
 
 
 def main():
