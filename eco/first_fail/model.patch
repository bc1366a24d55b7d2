diff -u a/model/acct_model.py b/model/acct_model.py
--- a/model/acct_model.py
+++ b/model/acct_model.py
@@ -40,7 +40,8 @@
 RESULT_PACKETS_LO = 0x068
 RESULT_PACKETS_HI = 0x06C
 
-ID_VALUE = 0x4143_0100
+ID_VALUE = 0x4143_0101
+METAL_REVISION = ID_VALUE & 0xFF
 
 CMD_BUSY = 1 << 0
 CMD_DONE = 1 << 1
@@ -48,6 +49,8 @@
 CMD_CORRECTED = 1 << 3
 CMD_UNCORRECTABLE = 1 << 4
 
+FAIL_VALID = 1 << 31
+
 IRQ_UNCORR = 1 << 0
 IRQ_LIMIT = 1 << 1
 IRQ_BITS = IRQ_UNCORR | IRQ_LIMIT
@@ -269,14 +272,24 @@
     # error reporting
 
     def uncorrectable_events(self, counters, ctl_in_reset=False):
-        """Detections of one core cycle; the control side may be in reset."""
+        """Detections of one core cycle; the control side may be in reset.
+
+        ECC_LAST_FAIL takes the lowest BFR-id of the cycle only while it is
+        not valid, so it keeps the first failure since the count was cleared.
+        """
         if not counters:
             return
         self.uncorr_count = min(self.uncorr_count + len(counters), COUNT_MASK)
-        self.last_fail = (1 << 31) | (min(counters) + 1)
+        if not self.last_fail & FAIL_VALID:
+            self.last_fail = FAIL_VALID | (min(counters) + 1)
         if not ctl_in_reset:
             self.irq_status |= IRQ_UNCORR
 
+    def clear_uncorr(self):
+        """A count clear drops the valid bit and keeps the BFR-id."""
+        self.uncorr_count = 0
+        self.last_fail &= ~FAIL_VALID
+
     def irq(self):
         """Level that irq takes one edge after the present state."""
         return bool(self.irq_status & self.irq_enable)
@@ -313,12 +326,16 @@
             self.ctl_cycle()
 
     def core_cycle(self, clear_corr=False, clear_uncorr=False, corr_events=0, uncorr_events=()):
-        """One core cycle in which a count clear and new events may meet."""
+        """One core cycle in which a count clear and new events may meet.
+
+        The clear acts first, so the cleared count and ECC_LAST_FAIL take
+        the detections of the clear's own cycle.
+        """
         if clear_corr:
             self.corr_count = 0
             self.count_cleared = True
         if clear_uncorr:
-            self.uncorr_count = 0
+            self.clear_uncorr()
         self.corr_count = min(self.corr_count + corr_events, COUNT_MASK)
         self.uncorrectable_events(list(uncorr_events))
 
@@ -437,7 +454,7 @@
             self.corr_count = 0
             self.count_cleared = True
         elif addr == ECC_UNCORR_COUNT:
-            self.uncorr_count = 0
+            self.clear_uncorr()
         elif addr == INJ_CTRL:
             if data & strobe_mask(strobe) & 1:
                 self.armed = (self.inj_target, flip_mask(self.inj_bits))
diff -u a/model/test_acct_model.py b/model/test_acct_model.py
--- a/model/test_acct_model.py
+++ b/model/test_acct_model.py
@@ -227,6 +227,7 @@
     model.core_cycle(uncorr_events=[1])
     model.core_cycle(clear_uncorr=True, uncorr_events=[2])
     assert model.uncorr_count == 1
+    assert model.last_fail == m.FAIL_VALID | 3
     model.core_cycle(corr_events=2)
     model.core_cycle(clear_corr=True, corr_events=1)
     assert model.corr_count == 1
@@ -268,6 +269,177 @@
     assert model.irq_status == 0
 
 
+# first failure
+
+def last_fail(model):
+    return model.read(m.ECC_LAST_FAIL)[0]
+
+
+def test_id_carries_the_metal_revision():
+    model = m.AcctModel()
+    assert model.read(m.ID) == (0x4143_0101, m.OKAY)
+    assert m.METAL_REVISION == 1
+
+
+def test_first_failure_is_kept():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.core_cycle(uncorr_events=[6])
+    model.core_cycle(uncorr_events=[2000])
+    assert model.uncorr_count == 3
+    assert last_fail(model) == 0x8000_0028
+
+
+def test_clear_then_failure_is_taken():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.write(m.ECC_UNCORR_COUNT, 0)
+    assert (model.uncorr_count, last_fail(model)) == (0, 0x0000_0028)
+    model.write(m.ECC_UNCORR_COUNT, 0)
+    assert last_fail(model) == 0x0000_0028
+    model.core_cycle(uncorr_events=[99])
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0064)
+
+
+def test_count_write_with_no_strobe_leaves_the_register():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.write(m.ECC_UNCORR_COUNT, 0xFFFF_FFFF, 0x0)
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0028)
+    model.write(m.ECC_LAST_FAIL, 0)
+    assert last_fail(model) == 0x8000_0028
+
+
+def test_interface_example():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.core_cycle(uncorr_events=[6])
+    assert (last_fail(model), model.uncorr_count) == (0x8000_0028, 2)
+
+    same_cycle = m.AcctModel()
+    same_cycle.core_cycle(uncorr_events=[39])
+    same_cycle.core_cycle(uncorr_events=[6])
+    same_cycle.core_cycle(clear_uncorr=True, uncorr_events=[8])
+    assert (same_cycle.uncorr_count, last_fail(same_cycle)) == (1, 0x8000_0009)
+
+    model.core_cycle(uncorr_events=[8])
+    model.core_cycle(clear_uncorr=True)
+    assert (model.uncorr_count, last_fail(model)) == (0, 0x0000_0028)
+    model.core_cycle(uncorr_events=[500])
+    assert last_fail(model) == 0x8000_01F5
+
+
+@pytest.mark.parametrize("valid", [False, True])
+def test_failure_in_the_clear_cycle_is_taken(valid):
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    if not valid:
+        model.core_cycle(clear_uncorr=True)
+    assert bool(last_fail(model) & m.FAIL_VALID) == valid
+    model.core_cycle(clear_uncorr=True, uncorr_events=[8])
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0009)
+    model.core_cycle(uncorr_events=[2])
+    assert (model.uncorr_count, last_fail(model)) == (2, 0x8000_0009)
+
+
+@pytest.mark.parametrize("valid", [False, True])
+def test_failure_a_cycle_before_the_clear_is_dropped(valid):
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    if not valid:
+        model.core_cycle(clear_uncorr=True)
+    model.core_cycle(uncorr_events=[8])
+    model.core_cycle(clear_uncorr=True)
+    held = 0x28 if valid else 0x09
+    assert (model.uncorr_count, last_fail(model)) == (0, held)
+    model.core_cycle()
+    assert last_fail(model) == held
+    model.core_cycle(uncorr_events=[100])
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0065)
+
+
+def test_several_banks_in_the_clear_cycle_take_the_lowest():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.core_cycle(clear_uncorr=True, uncorr_events=[900, 17, 3000, 18])
+    assert (model.uncorr_count, last_fail(model)) == (4, 0x8000_0012)
+    model.core_cycle(uncorr_events=[1, 0])
+    assert (model.uncorr_count, last_fail(model)) == (6, 0x8000_0012)
+
+
+def test_saturated_count_keeps_the_first_failure():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.uncorr_count = m.COUNT_MASK - 1
+    model.core_cycle(uncorr_events=[1, 2])
+    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0028)
+    model.core_cycle(uncorr_events=[0])
+    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0028)
+    model.core_cycle(clear_uncorr=True, uncorr_events=[4095])
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_1000)
+
+
+def test_saturation_reached_from_a_clear():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.write(m.ECC_UNCORR_COUNT, 0)
+    model.core_cycle(uncorr_events=[7])
+    model.uncorr_count = m.COUNT_MASK
+    model.core_cycle(uncorr_events=[6])
+    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0008)
+
+
+def test_resets_and_the_first_failure():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.reset_ctl()
+    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0028)
+    model.write(m.ECC_UNCORR_COUNT, 0)
+    model.reset_ctl()
+    assert last_fail(model) == 0x0000_0028
+    model.core_cycle(uncorr_events=[6])
+    model.reset_core()
+    model.release_core()
+    model.end_init()
+    assert (model.uncorr_count, last_fail(model)) == (0, 0)
+    model.core_cycle(uncorr_events=[99])
+    assert last_fail(model) == 0x8000_0064
+
+
+def test_clear_held_by_a_core_reset_finds_the_register_cleared():
+    model = m.AcctModel()
+    model.core_cycle(uncorr_events=[39])
+    model.reset_core()
+    assert model.write(m.ECC_UNCORR_COUNT, 0) == m.OKAY
+    model.release_core()
+    model.end_init()
+    assert (model.uncorr_count, last_fail(model)) == (0, 0)
+    model.core_cycle(uncorr_events=[6])
+    assert last_fail(model) == 0x8000_0007
+
+
+def test_register_names_the_first_detection_that_the_count_holds():
+    rng = random.Random(21)
+    model = m.AcctModel()
+    held = []
+    kept_id = 0
+    for _ in range(3000):
+        clear = rng.random() < 0.15
+        events = rng.sample(range(m.COUNTERS), rng.choice([0, 0, 0, 1, 1, 2, 4]))
+        model.core_cycle(clear_uncorr=clear, uncorr_events=events)
+        if clear:
+            held = []
+        if events:
+            held.append(sorted(events))
+        if held:
+            kept_id = held[0][0] + 1
+        value = last_fail(model)
+        assert model.uncorr_count == sum(len(cycle) for cycle in held)
+        assert bool(value & m.FAIL_VALID) == bool(held)
+        assert value & 0x1FFF == kept_id
+        assert value & 0x7FFF_E000 == 0
+
+
 # registers
 
 def test_reset_values():
@@ -319,7 +491,7 @@
     model.uncorrectable_events([1])
     model.write(m.ECC_UNCORR_COUNT, 0, 0x8)
     assert model.uncorr_count == 0
-    assert model.last_fail != 0
+    assert model.last_fail == 2
 
 
 # corrected-error limit
