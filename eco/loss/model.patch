diff --git a/model/README.rst b/model/README.rst
index 4dbd3e4..69ec1eb 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -45,9 +45,14 @@ out as in the register map of the Abha-SDM interface.
      - Magnitudes, strains, edge flags, outputs and the sixteen result words of a sweep
    * - bank_location(core, address, half)
      - Bank and bank address of a store word
+   * - write_status(address, data, run, idle, clk_sel)
+     - Status of one register write word (OK, REFUSED or BAD_ADDRESS) under the write rules
+   * - LossRegister
+     - The LOSS flags: clock() takes one clk_core edge with its three loss events and a clearing write's data, reset() is the core reset
 
 ``run_sweep`` also takes a dictionary in which it counts the saturated parts of
-each transform (``range_clips`` and ``inverse_clips``).
+each transform (``range_clips`` and ``inverse_clips``). IDENTIFIER holds the
+value that ID reads (0xAB5D0101).
 
 Self-test
 ---------
@@ -56,7 +61,10 @@ Run ``python3 model/test_model.py``. It compares the range transform with a
 direct DFT divided by 512, the segment transforms with a direct 32-point
 inverse DFT, the interpolation with a float parabola, the window with sin^2 and
 the magnitude with the true modulus, and checks hand-computed butterflies,
-correlations, combiner roundings and word layouts. It prints one line per test
+correlations, combiner roundings and word layouts. It also checks ID, the
+setting, holding and clearing of each LOSS flag, a count that meets its clear,
+and the status of writes to LOSS, CTRL, the tables and the read-only and unused
+addresses. It prints one line per test
 and ``N passed, N failed``, and exits with status 1 on any failure.
 
 Test cases
diff --git a/model/abha_model.py b/model/abha_model.py
index a3670dc..37eb052 100644
--- a/model/abha_model.py
+++ b/model/abha_model.py
@@ -272,6 +272,62 @@ def result_word(kappa_x, kappa_y, twist, segment, sequence, edges):
     return word
 
 
+# Registers
+
+IDENTIFIER = 0xAB5D0101
+
+ADDRESS_ID = 0x0000
+ADDRESS_CTRL = 0x0001
+ADDRESS_LOSS = 0x0008
+
+STATUS_OK = 0x00
+STATUS_REFUSED = 0x02
+STATUS_BAD_ADDRESS = 0x03
+
+LOSS_SWEEP_DROPPED = 0x1
+LOSS_SWEEP_ABORTED = 0x2
+LOSS_HOST_DROPPED = 0x4
+
+
+def is_table(address):
+    matrix = 0x0010 <= address <= 0x001B
+    return matrix or 0x0100 <= address <= 0x03FF
+
+
+def write_status(address, data, run, idle, clk_sel):
+    if address == ADDRESS_CTRL:
+        changes_clock = ((data >> 1) & 1) != clk_sel
+        return STATUS_REFUSED if run and changes_clock else STATUS_OK
+    if address == ADDRESS_LOSS:
+        return STATUS_OK
+    if is_table(address):
+        return STATUS_OK if not run and idle else STATUS_REFUSED
+    return STATUS_BAD_ADDRESS
+
+
+class LossRegister:
+    def __init__(self):
+        self.value = 0
+
+    def reset(self):
+        self.value = 0
+
+    def read(self):
+        return self.value
+
+    # Advance one clk_core edge. A count on the edge of a clearing write wins.
+    def clock(self, sweep_dropped=False, sweep_aborted=False, host_dropped=False, clear=0):
+        events = 0
+        if sweep_dropped:
+            events |= LOSS_SWEEP_DROPPED
+        if sweep_aborted:
+            events |= LOSS_SWEEP_ABORTED
+        if host_dropped:
+            events |= LOSS_HOST_DROPPED
+        self.value = (self.value & ~clear) | events
+        return self.value
+
+
 # Whole sweep
 
 def core_spectra(samples, twiddles, window_bypass, events=None):
diff --git a/model/test_model.py b/model/test_model.py
index bee57f2..f4bd77c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,6 +218,75 @@ def test_bank_mapping():
                       "operand outside its group")
 
 
+def test_identifier():
+    check(model.IDENTIFIER == 0xAB5D0101, f"ID {model.IDENTIFIER:08x}")
+
+
+def test_loss_events():
+    loss = model.LossRegister()
+    check(loss.read() == 0, "LOSS after construction")
+    events = [
+        ({"sweep_dropped": True}, 0x1),
+        ({"sweep_aborted": True}, 0x2),
+        ({"host_dropped": True}, 0x4),
+    ]
+    for event, bit in events:
+        loss.reset()
+        before = loss.read()
+        after = loss.clock(**event)
+        check(before == 0 and after == bit, f"{event} gave {before:x} then {after:x}")
+        for _ in range(3):
+            loss.clock()
+        check(loss.read() == bit, f"{event} did not hold its bit")
+
+    loss.reset()
+    check(loss.clock(sweep_dropped=True, sweep_aborted=True, host_dropped=True) == 0x7,
+          "three events on one edge")
+    loss.reset()
+    check(loss.read() == 0, "reset leaves bits set")
+
+
+def test_loss_clear():
+    loss = model.LossRegister()
+    loss.clock(sweep_dropped=True, host_dropped=True)
+    check(loss.clock(clear=0x0) == 0x5, "a write of 0 clears a bit")
+    check(loss.clock(clear=0x4) == 0x1, "write 1 to bit 2")
+    check(loss.clock(clear=0x2) == 0x1, "clearing a clear bit sets it")
+    check(loss.clock(clear=0xFFFFFFFF) == 0, "write of all ones")
+
+    # Let a count on the clearing edge win
+    loss.clock(sweep_aborted=True)
+    check(loss.clock(sweep_aborted=True, clear=0x2) == 0x2, "clear beat a count on its edge")
+    check(loss.clock(sweep_dropped=True, clear=0x3) == 0x1, "clear of bit 1 beside a count of bit 0")
+
+    # Keep bits 31 to 3 at 0
+    loss.reset()
+    for clear in (0xFFFFFFF8, 0x8, 0x80000000):
+        value = loss.clock(sweep_dropped=True, sweep_aborted=True, host_dropped=True, clear=clear)
+        check(value == 0x7, f"clear {clear:08x} gave {value:08x}")
+        check(loss.read() >> 3 == 0, "bits 31 to 3 are not 0")
+
+
+def test_write_status():
+    ok = model.STATUS_OK
+    refused = model.STATUS_REFUSED
+    bad = model.STATUS_BAD_ADDRESS
+    for run in (0, 1):
+        for idle in (0, 1):
+            for data in (0x0, 0x7, 0xFFFFFFFF):
+                status = model.write_status(model.ADDRESS_LOSS, data, run, idle, 0)
+                check(status == ok, f"LOSS write of {data:x} with run {run}, idle {idle}: {status}")
+    for address in (0x0000, 0x0002, 0x0003, 0x0004, 0x0005, 0x0006, 0x0007,
+                    0x0009, 0x000F, 0x001C, 0x0020, 0x0400, 0xFFFF):
+        check(model.write_status(address, 1, 0, 1, 0) == bad, f"write to {address:04x}")
+    check(model.write_status(model.ADDRESS_CTRL, 0x3, 1, 0, 0) == refused, "clk_sel change while run")
+    check(model.write_status(model.ADDRESS_CTRL, 0x5, 1, 0, 0) == ok, "CTRL write that keeps clk_sel")
+    for address in (0x0010, 0x001B, 0x0100, 0x03FF):
+        check(model.write_status(address, 1, 1, 1, 0) == refused, f"table {address:04x} while run")
+        check(model.write_status(address, 1, 0, 0, 0) == refused, f"table {address:04x} while busy")
+        check(model.write_status(address, 1, 0, 1, 0) == ok, f"table {address:04x} while idle")
+
+
 TESTS = [
     test_window_against_hann,
     test_twiddle_table,
@@ -231,6 +300,10 @@ TESTS = [
     test_combiner,
     test_result_word,
     test_bank_mapping,
+    test_identifier,
+    test_loss_events,
+    test_loss_clear,
+    test_write_status,
 ]
 
 
