--- a/model/acct_model.py
+++ b/model/acct_model.py
@@ -26,6 +26,7 @@
 SET_ENABLE = 0x010
 IRQ_ENABLE = 0x020
 IRQ_STATUS = 0x024
+ECC_CORR_LIMIT = 0x028
 ECC_CORR_COUNT = 0x030
 ECC_UNCORR_COUNT = 0x034
 ECC_LAST_FAIL = 0x038
@@ -47,6 +48,10 @@
 CMD_CORRECTED = 1 << 3
 CMD_UNCORRECTABLE = 1 << 4
 
+IRQ_UNCORR = 1 << 0
+IRQ_LIMIT = 1 << 1
+IRQ_BITS = IRQ_UNCORR | IRQ_LIMIT
+
 
 # Hsiao (128,120) code
 
@@ -130,6 +135,10 @@
     Every bank operation reads the SRAM unless it is marked forwarded, in
     which case it takes the state of the previous operation on the same
     counter, which was still in flight when it issued.
+
+    The corrected-error limit is the one part kept by ctl_clk edge, because
+    its outcome depends on which edge sees the count. Call ctl_cycle() for
+    each edge, or settle() once the inputs have stopped changing.
     """
 
     def __init__(self, width=8):
@@ -178,6 +187,12 @@
             self._operate(pending[0], "clear" if pending[1] else "read")
         self.irq_enable = 0
         self.irq_status = 0
+        self.irq_line = False
+        self.corr_limit = 0
+        self.at_limit = False
+        self.limit_armed = True
+        self.limit_written = False
+        self.count_cleared = False
         self.inj_target = 0
         self.inj_bits = 0
         self.cmd = 0
@@ -260,22 +275,48 @@
         self.uncorr_count = min(self.uncorr_count + len(counters), COUNT_MASK)
         self.last_fail = (1 << 31) | (min(counters) + 1)
         if not ctl_in_reset:
-            self.irq_status = 1
+            self.irq_status |= IRQ_UNCORR
 
     def irq(self):
+        """Level that irq takes one edge after the present state."""
         return bool(self.irq_status & self.irq_enable)
 
-    def ctl_cycle(self, clear_status=False, error=False):
-        """One control cycle in which a write-1-to-clear and an error may meet."""
-        if clear_status:
-            self.irq_status = 0
+    def ctl_cycle(self, clear_status=0, error=False):
+        """One ctl_clk edge, at which a write-1-to-clear and new sets may meet.
+
+        clear_status is the mask of bits that a write clears at this edge
+        (True stands for bit 0). A limit write or a count clear made since
+        the previous edge counts as performed at this one.
+        """
+        limit_set = self.at_limit and self.limit_armed
+        rearm = not self.at_limit or self.limit_written or self.count_cleared
+        self.irq_line = self.irq()
+
+        self.irq_status &= ~int(clear_status) & IRQ_BITS
         if error:
-            self.irq_status = 1
+            self.irq_status |= IRQ_UNCORR
+        if limit_set:
+            self.irq_status |= IRQ_LIMIT
+
+        # A limit write reads at_limit false for one edge, so the old
+        # limit's result is never taken against the new one.
+        if self.limit_written:
+            self.at_limit = False
+        else:
+            self.at_limit = self.corr_limit != 0 and self.corr_count >= self.corr_limit
+        self.limit_armed = rearm or (self.limit_armed and not limit_set)
+        self.limit_written = False
+        self.count_cleared = False
+
+    def settle(self, edges=4):
+        for _ in range(edges):
+            self.ctl_cycle()
 
     def core_cycle(self, clear_corr=False, clear_uncorr=False, corr_events=0, uncorr_events=()):
         """One core cycle in which a count clear and new events may meet."""
         if clear_corr:
             self.corr_count = 0
+            self.count_cleared = True
         if clear_uncorr:
             self.uncorr_count = 0
         self.corr_count = min(self.corr_count + corr_events, COUNT_MASK)
@@ -331,6 +372,8 @@
             return self.irq_enable, OKAY
         if addr == IRQ_STATUS:
             return self.irq_status, OKAY
+        if addr == ECC_CORR_LIMIT:
+            return self.corr_limit, OKAY
         if addr == ECC_CORR_COUNT:
             return self.corr_count, OKAY
         if addr == ECC_UNCORR_COUNT:
@@ -355,9 +398,10 @@
 
     def write(self, addr, data, strobe=0xF):
         mapped = {ID, CONFIG, STATUS, SET_ENABLE, IRQ_ENABLE, IRQ_STATUS,
-                  ECC_CORR_COUNT, ECC_UNCORR_COUNT, ECC_LAST_FAIL, INJ_TARGET,
-                  INJ_BITS, INJ_CTRL, CMD, CMD_STATUS, RESULT_BYTES_LO,
-                  RESULT_BYTES_HI, RESULT_PACKETS_LO, RESULT_PACKETS_HI}
+                  ECC_CORR_LIMIT, ECC_CORR_COUNT, ECC_UNCORR_COUNT,
+                  ECC_LAST_FAIL, INJ_TARGET, INJ_BITS, INJ_CTRL, CMD,
+                  CMD_STATUS, RESULT_BYTES_LO, RESULT_BYTES_HI,
+                  RESULT_PACKETS_LO, RESULT_PACKETS_HI}
         if addr not in mapped:
             return SLVERR
         if strobe == 0:
@@ -374,9 +418,12 @@
                 self._write_core(addr, data, strobe)
             return OKAY
         if addr == IRQ_ENABLE:
-            self.irq_enable = merge(self.irq_enable, data, strobe) & 1
+            self.irq_enable = merge(self.irq_enable, data, strobe) & IRQ_BITS
         elif addr == IRQ_STATUS:
-            self.irq_status &= ~(data & strobe_mask(strobe)) & 1
+            self.irq_status &= ~(data & strobe_mask(strobe)) & IRQ_BITS
+        elif addr == ECC_CORR_LIMIT:
+            self.corr_limit = merge(self.corr_limit, data, strobe) & COUNT_MASK
+            self.limit_written = True
         elif addr == INJ_TARGET:
             self.inj_target = merge(self.inj_target, data, strobe) & 0xFFF
         elif addr == INJ_BITS:
@@ -388,6 +435,7 @@
             self.set_enable = merge(self.set_enable, data, strobe) & 0xFFFF
         elif addr == ECC_CORR_COUNT:
             self.corr_count = 0
+            self.count_cleared = True
         elif addr == ECC_UNCORR_COUNT:
             self.uncorr_count = 0
         elif addr == INJ_CTRL:
--- a/model/test_acct_model.py
+++ b/model/test_acct_model.py
@@ -273,14 +273,14 @@
 def test_reset_values():
     model = m.AcctModel(7)
     expected = {m.ID: m.ID_VALUE, m.CONFIG: 7, m.STATUS: 2, m.SET_ENABLE: 0xFFFF,
-                m.IRQ_ENABLE: 0, m.IRQ_STATUS: 0, m.ECC_CORR_COUNT: 0,
+                m.IRQ_ENABLE: 0, m.IRQ_STATUS: 0, m.ECC_CORR_LIMIT: 0, m.ECC_CORR_COUNT: 0,
                 m.ECC_UNCORR_COUNT: 0, m.ECC_LAST_FAIL: 0, m.INJ_TARGET: 0,
                 m.INJ_BITS: 0, m.CMD: 0, m.CMD_STATUS: 0}
     for addr, value in expected.items():
         assert model.read(addr) == (value, m.OKAY)
 
 
-@pytest.mark.parametrize("addr", [0x00C, 0x014, 0x028, 0x03C, 0x04C, 0x058, 0x070, 0xFFC])
+@pytest.mark.parametrize("addr", [0x00C, 0x014, 0x02A, 0x02C, 0x03C, 0x04C, 0x058, 0x070, 0x0A8, 0xFFC])
 def test_unmapped_addresses(addr):
     model = m.AcctModel()
     assert model.read(addr) == (0, m.SLVERR)
@@ -322,6 +322,306 @@
     assert model.last_fail != 0
 
 
+# corrected-error limit
+
+def limit_model(limit, count=0, enable=m.IRQ_LIMIT):
+    model = m.AcctModel()
+    model.write(m.IRQ_ENABLE, enable)
+    model.core_cycle(corr_events=count)
+    model.write(m.ECC_CORR_LIMIT, limit)
+    model.settle()
+    return model
+
+
+def limit_bit(model):
+    return bool(model.read(m.IRQ_STATUS)[0] & m.IRQ_LIMIT)
+
+
+@pytest.mark.parametrize("value", [0x0, 0x1, 0x8000_0000, 0xFFFF_FFFF])
+def test_limit_register_takes_all_32_bits(value):
+    model = m.AcctModel()
+    assert model.write(m.ECC_CORR_LIMIT, value) == m.OKAY
+    assert model.read(m.ECC_CORR_LIMIT) == (value, m.OKAY)
+
+
+def test_limit_register_strobes():
+    model = m.AcctModel()
+    model.write(m.ECC_CORR_LIMIT, 0xFFFF_FFFF)
+    model.write(m.ECC_CORR_LIMIT, 0x1234_5678, 0x4)
+    assert model.corr_limit == 0xFF34_FFFF
+    model.settle()
+
+    # an empty strobe neither writes nor re-arms
+    model.write(m.ECC_CORR_LIMIT, 0, 0x0)
+    assert model.corr_limit == 0xFF34_FFFF
+    assert not model.limit_written
+
+
+def test_interrupt_registers_take_bit_one():
+    model = m.AcctModel()
+    model.write(m.IRQ_ENABLE, 0xFFFF_FFFF)
+    assert model.read(m.IRQ_ENABLE)[0] == 0x3
+    model.irq_status = 0x3
+    model.write(m.IRQ_STATUS, 0x2)
+    assert model.read(m.IRQ_STATUS)[0] == 0x1
+    model.irq_status = 0x3
+    model.write(m.IRQ_STATUS, 0x1)
+    assert model.read(m.IRQ_STATUS)[0] == 0x2
+    model.write(m.IRQ_STATUS, 0xFFFF_FFFF, 0x0)
+    assert model.read(m.IRQ_STATUS)[0] == 0x2
+
+
+def test_limit_reached_by_single_steps():
+    model = limit_model(3)
+    for _ in range(2):
+        model.core_cycle(corr_events=1)
+        model.settle()
+        assert not limit_bit(model)
+    model.core_cycle(corr_events=1)
+    model.ctl_cycle()
+    assert model.at_limit and not limit_bit(model)
+    model.ctl_cycle()
+    assert limit_bit(model) and not model.irq_line
+    model.ctl_cycle()
+    assert model.irq_line
+
+
+@pytest.mark.parametrize("count, jump", [(14, 3), (15, 16), (9, 8), (0, 16)])
+def test_limit_reached_by_a_jump(count, jump):
+    model = limit_model(16, count)
+    assert not limit_bit(model)
+    model.core_cycle(corr_events=jump)
+    model.settle()
+    assert limit_bit(model) and model.irq_line
+
+
+def test_jump_short_of_the_limit():
+    model = limit_model(16)
+    model.core_cycle(corr_events=15)
+    model.settle()
+    assert not limit_bit(model)
+    model.core_cycle(corr_events=1)
+    model.settle()
+    assert limit_bit(model)
+
+
+def test_limit_zero_disables_and_keeps_the_bit():
+    model = limit_model(0, 40)
+    assert not limit_bit(model)
+    model.write(m.ECC_CORR_LIMIT, 40)
+    model.settle()
+    assert limit_bit(model)
+    model.write(m.ECC_CORR_LIMIT, 0)
+    model.settle()
+    assert limit_bit(model) and not model.at_limit
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.core_cycle(corr_events=16)
+    model.settle()
+    assert not limit_bit(model)
+
+
+@pytest.mark.parametrize("limit", [0x8000_0000, 0xFFFF_FFFF])
+def test_large_limits_are_unsigned(limit):
+    model = limit_model(limit, 20)
+    assert not model.at_limit and not limit_bit(model)
+
+
+def test_all_ones_limit_is_reached_at_saturation():
+    model = limit_model(0xFFFF_FFFF)
+    model.corr_count = m.COUNT_MASK - 10
+    model.settle()
+    assert not limit_bit(model)
+    model.core_cycle(corr_events=16)
+    model.settle()
+    assert model.corr_count == m.COUNT_MASK and limit_bit(model)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.core_cycle(corr_events=16)
+    model.settle()
+    assert model.at_limit and not limit_bit(model)
+
+
+def test_limit_written_at_or_below_the_count_sets_the_bit():
+    model = limit_model(0, 7)
+    model.write(m.ECC_CORR_LIMIT, 7)
+    model.ctl_cycle()
+    assert not model.at_limit
+    model.ctl_cycle()
+    assert model.at_limit and not limit_bit(model)
+    model.ctl_cycle()
+    assert limit_bit(model) and not model.irq_line
+    model.ctl_cycle()
+    assert model.irq_line
+
+    # lowered while the bit is clear and the crossing is spent
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    assert not limit_bit(model)
+    model.write(m.ECC_CORR_LIMIT, 3)
+    model.settle()
+    assert limit_bit(model)
+
+
+def test_new_limit_is_first_compared_an_edge_after_the_write():
+    model = limit_model(2, 5)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    model.write(m.ECC_CORR_LIMIT, 4)
+    model.ctl_cycle()
+    model.ctl_cycle()
+    assert not limit_bit(model)
+    model.ctl_cycle()
+    assert limit_bit(model)
+
+
+def test_status_clear_at_the_limit_waits_for_a_rearm():
+    model = limit_model(2, 3)
+    assert limit_bit(model)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.core_cycle(corr_events=5)
+    model.settle(10)
+    assert not limit_bit(model)
+
+    # a limit write re-arms
+    model.write(m.ECC_CORR_LIMIT, 2)
+    model.settle()
+    assert limit_bit(model)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    assert not limit_bit(model)
+
+    # so does a count clear that leaves the count at the limit
+    model.core_cycle(clear_corr=True, corr_events=2)
+    model.settle()
+    assert limit_bit(model)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+
+    # and the count falling below the limit
+    model.write(m.ECC_CORR_COUNT, 0)
+    model.settle()
+    assert not limit_bit(model)
+    model.core_cycle(corr_events=2)
+    model.settle()
+    assert limit_bit(model)
+
+
+@pytest.mark.parametrize("limit", [1, 16])
+def test_count_clear_with_a_word_in_its_cycle(limit):
+    model = limit_model(limit, limit + 1)
+    assert limit_bit(model)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    model.core_cycle(clear_corr=True, corr_events=1)
+    model.settle()
+    assert model.corr_count == 1
+    assert limit_bit(model) == (limit == 1)
+
+    # the second crossing
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    if limit == 1:
+        model.write(m.ECC_CORR_COUNT, 0)
+    model.settle()
+    assert not limit_bit(model)
+    model.core_cycle(corr_events=limit - model.corr_count)
+    model.settle()
+    assert limit_bit(model)
+
+
+def test_count_clear_rearms_even_when_at_limit_never_falls():
+    model = limit_model(1, 1)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    model.core_cycle(clear_corr=True, corr_events=1)
+    model.ctl_cycle()
+    assert model.at_limit and model.limit_armed and not limit_bit(model)
+    model.ctl_cycle()
+    assert limit_bit(model)
+
+
+def test_limit_set_and_clear_at_one_edge_keep_the_bit():
+    model = limit_model(1)
+    model.core_cycle(corr_events=1)
+    model.ctl_cycle()
+    assert model.at_limit and model.limit_armed
+    model.ctl_cycle(clear_status=m.IRQ_LIMIT)
+    assert limit_bit(model)
+    model.ctl_cycle(clear_status=m.IRQ_LIMIT)
+    assert not limit_bit(model)
+    model.settle()
+    assert not limit_bit(model)
+
+
+def test_limit_write_against_a_crossing():
+    # crossing seen at the edge before the write: the bit is set
+    model = limit_model(4, 3)
+    model.core_cycle(corr_events=1)
+    model.ctl_cycle()
+    model.write(m.ECC_CORR_LIMIT, 0)
+    model.ctl_cycle()
+    assert limit_bit(model)
+
+    # crossing and write meet at one edge: only the new limit counts
+    model = limit_model(4, 3)
+    model.core_cycle(corr_events=1)
+    model.write(m.ECC_CORR_LIMIT, 0)
+    model.settle()
+    assert not limit_bit(model)
+    model = limit_model(4, 3)
+    model.core_cycle(corr_events=1)
+    model.write(m.ECC_CORR_LIMIT, 4)
+    model.ctl_cycle()
+    model.ctl_cycle()
+    assert not limit_bit(model)
+    model.ctl_cycle()
+    assert limit_bit(model)
+
+
+def test_irq_follows_the_enable_of_bit_one():
+    model = limit_model(1, 1, enable=0)
+    assert limit_bit(model) and not model.irq_line
+    model.write(m.IRQ_ENABLE, m.IRQ_UNCORR)
+    model.settle()
+    assert not model.irq_line
+    model.write(m.IRQ_ENABLE, m.IRQ_LIMIT)
+    model.ctl_cycle()
+    assert model.irq_line
+    model.write(m.IRQ_ENABLE, 0)
+    model.ctl_cycle()
+    assert not model.irq_line
+
+
+def test_core_reset_keeps_the_limit_and_rearms():
+    model = limit_model(2, 2, enable=m.IRQ_BITS)
+    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
+    model.settle()
+    assert not model.limit_armed
+    model.reset_core()
+    model.settle()
+    model.release_core()
+    model.end_init()
+    assert model.read(m.ECC_CORR_LIMIT)[0] == 2
+    assert model.read(m.IRQ_ENABLE)[0] == m.IRQ_BITS
+    assert model.corr_count == 0 and not limit_bit(model)
+    model.core_cycle(corr_events=2)
+    model.settle()
+    assert limit_bit(model)
+    model.reset_core()
+    model.settle()
+    assert limit_bit(model) and model.irq_line
+
+
+def test_control_reset_clears_the_limit():
+    model = limit_model(2, 5, enable=m.IRQ_BITS)
+    assert model.irq_line
+    model.reset_ctl()
+    assert model.read(m.ECC_CORR_LIMIT)[0] == 0
+    assert model.read(m.IRQ_STATUS)[0] == 0 and model.read(m.IRQ_ENABLE)[0] == 0
+    assert not model.at_limit and model.limit_armed and not model.irq_line
+    assert model.corr_count == 5
+    model.write(m.ECC_CORR_LIMIT, 5)
+    model.settle()
+    assert limit_bit(model)
+
+
 # resets
 
 def test_core_reset():
