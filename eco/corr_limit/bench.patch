--- a/tb/acct_tb_pkg.sv
+++ b/tb/acct_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam logic [11:0] SET_ENABLE_ADDR = 12'h010;
   localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h020;
   localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;
+  localparam logic [11:0] ECC_CORR_LIMIT_ADDR = 12'h028;
   localparam logic [11:0] ECC_CORR_COUNT_ADDR = 12'h030;
   localparam logic [11:0] ECC_UNCORR_COUNT_ADDR = 12'h034;
   localparam logic [11:0] ECC_LAST_FAIL_ADDR = 12'h038;
@@ -33,6 +34,10 @@
   localparam int CMD_CORRECTED = 3;
   localparam int CMD_UNCORRECTABLE = 4;
 
+  // IRQ_ENABLE and IRQ_STATUS bits
+  localparam logic [31:0] IRQ_UNCORR = 32'h1;
+  localparam logic [31:0] IRQ_LIMIT = 32'h2;
+
   // STATUS bits
   localparam int STATUS_CORE_RESET = 0;
   localparam int STATUS_INIT_DONE = 1;
--- a/tb/ambleside_acct_tb.sv
+++ b/tb/ambleside_acct_tb.sv
@@ -1862,6 +1862,7 @@
     if (control) begin
       reg_expect(IRQ_ENABLE_ADDR, 32'd0, what);
       reg_expect(IRQ_STATUS_ADDR, 32'd0, what);
+      reg_expect(ECC_CORR_LIMIT_ADDR, 32'd0, what);
       reg_expect(INJ_TARGET_ADDR, 32'd0, what);
       reg_expect(INJ_BITS_ADDR, 32'd0, what);
       reg_expect(CMD_ADDR, 32'd0, what);
@@ -1913,16 +1914,57 @@
     settle(n, clear, result.bytes, result.packets, 1'b1, what);
   endtask
 
+  // A read whose address moves to another register right after the
+  // handshake must still return the register it was taken for.
+  task automatic read_moved_address(input logic [11:0] addr, input logic [11:0] other, input logic [31:0] value,
+                                    input logic [1:0] expect_resp, input int r_delay);
+    bit taken;
+    bit done;
+    int waited;
+    logic [31:0] data;
+    logic [1:0] resp;
+    ctl_align();
+    s_axi_araddr = addr;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b0;
+    taken = 1'b0;
+    done = 1'b0;
+    waited = 0;
+    for (int t = 0; t < 200 && !done; t++) begin
+      if (taken) begin
+        s_axi_arvalid = 1'b0;
+        s_axi_araddr = other;
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) taken = 1'b1;
+      if (s_axi_rvalid === 1'b1) waited++;
+      s_axi_rready = waited > r_delay;
+      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
+        data = s_axi_rdata;
+        resp = s_axi_rresp;
+        done = 1'b1;
+      end
+      ctl_step();
+    end
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    if (!done) fail($sformatf("read of 0x%03h with a moved address not answered", addr));
+    else if (data !== value || resp !== expect_resp) begin
+      fail($sformatf("read of 0x%03h, address moved to 0x%03h: 0x%08h answered %0d, expected 0x%08h answered %0d", addr,
+                     other, data, resp, value, expect_resp));
+    end
+  endtask
+
   task automatic test_axi();
-    logic [11:0] unmapped [17];
+    logic [11:0] unmapped [18];
     logic [11:0] read_only [9];
     logic [31:0] original [9];
     logic [31:0] data;
     logic [31:0] value;
-    logic [31:0] shadow [4];
+    logic [31:0] shadow [5];
     logic [31:0] running_result [4];
-    logic [31:0] masks [4];
-    logic [11:0] addresses [4];
+    logic [31:0] masks [5];
+    logic [11:0] addresses [5];
+    logic [31:0] limits [4];
     logic [3:0] strb;
     logic [1:0] resp;
     int pick;
@@ -1943,9 +1985,9 @@
     expect_irq(1'b0, "after reset");
 
     // read/write masks
-    addresses = '{SET_ENABLE_ADDR, IRQ_ENABLE_ADDR, INJ_TARGET_ADDR, INJ_BITS_ADDR};
-    masks = '{32'h0000_FFFF, 32'h0000_0001, 32'h0000_0FFF, 32'h0001_7F7F};
-    shadow = '{32'h0000_FFFF, 32'd0, 32'd0, 32'd0};
+    addresses = '{SET_ENABLE_ADDR, IRQ_ENABLE_ADDR, INJ_TARGET_ADDR, INJ_BITS_ADDR, ECC_CORR_LIMIT_ADDR};
+    masks = '{32'h0000_FFFF, 32'h0000_0003, 32'h0000_0FFF, 32'h0001_7F7F, 32'hFFFF_FFFF};
+    shadow = '{32'h0000_FFFF, 32'd0, 32'd0, 32'd0, 32'd0};
     foreach (addresses[k]) begin
       reg_write(addresses[k], 32'hFFFF_FFFF);
       reg_expect(addresses[k], masks[k], "all ones written");
@@ -1953,8 +1995,8 @@
       reg_expect(addresses[k], 32'd0, "zero written");
       shadow[k] = 32'd0;
     end
-    for (int k = 0; k < 80; k++) begin
-      pick = random_below(4);
+    for (int k = 0; k < 100; k++) begin
+      pick = random_below(5);
       value = random32();
       strb = 4'(random_below(16));
       if (chance(50)) begin
@@ -1971,6 +2013,16 @@
     reg_write(IRQ_ENABLE_ADDR, 32'd0);
     reg_write(INJ_TARGET_ADDR, 32'd0);
     reg_write(INJ_BITS_ADDR, 32'd0);
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
+
+    // every bit of the limit, answered OKAY
+    limits = '{32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'hFFFF_FFFF};
+    foreach (limits[k]) begin
+      reg_write(ECC_CORR_LIMIT_ADDR, limits[k]);
+      reg_expect(ECC_CORR_LIMIT_ADDR, limits[k], "limit written");
+    end
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after limit writes with no corrected word");
 
     // read-only registers ignore writes
     read_only = '{ID_ADDR, CONFIG_ADDR, STATUS_ADDR, ECC_LAST_FAIL_ADDR, CMD_STATUS_ADDR, RESULT_BYTES_LO_ADDR,
@@ -1982,8 +2034,8 @@
     end
 
     // unmapped addresses
-    unmapped = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h058, 12'h05C,
-                 12'h070, 12'h074, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h02A, 12'h02C, 12'h03C, 12'h04C, 12'h058, 12'h05C,
+                 12'h070, 12'h074, 12'h080, 12'h0A8, 12'h100, 12'h400, 12'h800, 12'hFFC};
     foreach (unmapped[k]) begin
       reg_read(unmapped[k], data, SLVERR);
       if (data !== 32'd0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[k], data));
@@ -2050,6 +2102,17 @@
     reg_expect(SET_ENABLE_ADDR, 32'h7FFF, "data before address with bready low");
     axi_read(SET_ENABLE_ADDR, data, resp, 3);
     if (data !== 32'h7FFF) fail("SET_ENABLE read with rready low");
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'hC0DE_0042);
+    for (int delay = 0; delay < 3; delay += 2) begin
+      read_moved_address(SET_ENABLE_ADDR, ID_ADDR, 32'h7FFF, OKAY, delay);
+      read_moved_address(SET_ENABLE_ADDR, 12'h0A8, 32'h7FFF, OKAY, delay);
+      read_moved_address(ECC_CORR_LIMIT_ADDR, SET_ENABLE_ADDR, 32'hC0DE_0042, OKAY, delay);
+      read_moved_address(ID_ADDR, ECC_CORR_LIMIT_ADDR, ID_VALUE, OKAY, delay);
+      read_moved_address(ECC_CORR_COUNT_ADDR, SET_ENABLE_ADDR, 32'd0, OKAY, delay);
+      read_moved_address(12'h02C, ECC_CORR_LIMIT_ADDR, 32'd0, SLVERR, delay);
+      read_moved_address(12'h02C, SET_ENABLE_ADDR, 32'd0, SLVERR, delay);
+    end
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
     reg_write(SET_ENABLE_ADDR, 32'hFFFF);
 
     // a read and a write of one register taken together
@@ -2676,9 +2739,619 @@
     expect_counts("end of the wrap run");
   endtask
 
+  // corrected-error limit
+  // Flips are loaded into counters of one set, bit i of that set's BitString
+  // in bank i % 16, and the next update of each counter corrects its flip.
+  localparam int LIMIT_SI = 11;
+  localparam longint NEVER = 64'h4000_0000_0000_0000;
+
+  longint write_lag;
+  longint handshake_lag;
+  longint cross_lag;
+
+  task automatic load_flips(input int count);
+    int n;
+    drain(40);
+    for (int i = 0; i < count; i++) begin
+      n = 256 * LIMIT_SI + i;
+      backdoor_load(n, expected_bytes(n), expected_packets(n), 128'd1 << ((37 * i + 5) % 128));
+    end
+    backdoor_wait("flipped counters");
+  endtask
+
+  // The words go in one descriptor at a fixed phase of ctl_clk, so that a
+  // crossing by the first of them shows cross_lag edges after base.
+  task automatic corrected_words(input int count, output longint base);
+    load_flips(count);
+    ctl_align();
+    base = ctl_cycle;
+    send(make_descriptor(low_bits(count), LIMIT_SI, 64), cycle + 8);
+    corr_expected += count;
+  endtask
+
+  task automatic settle_words(input int count);
+    longint base;
+    corrected_words(count, base);
+    while (ctl_cycle < base + cross_lag + 8) ctl_step();
+  endtask
+
+  // Over edges from to to, irq must be high from edge rise up to edge
+  // fall - 1 and low at the others.
+  task automatic expect_irq_edges(input longint from, input longint rise, input longint fall, input longint to,
+                                  input string what);
+    bit level;
+    while (ctl_cycle <= to) ctl_step();
+    for (longint t = from; t <= to; t++) begin
+      level = t >= rise && t < fall;
+      if (!irq_trace.exists(t) || irq_trace[t] != level) begin
+        fail($sformatf("%s: irq %s at edge %0d, expected %b (rise at %0d, fall at %0d)", what,
+                       irq_trace.exists(t) ? (irq_trace[t] ? "1" : "0") : "x", t - from, level,
+                       rise >= NEVER ? -1 : rise - from, fall >= NEVER ? -1 : fall - from));
+        return;
+      end
+    end
+  endtask
+
+  // A control register write whose effect reaches irq `after` edges past
+  // the edge that performs it.
+  task automatic write_then_irq(input logic [11:0] addr, input logic [31:0] data, input int after, input bit level,
+                                input string what);
+    longint performed;
+    longint from;
+    bit before_level;
+    before_level = irq === 1'b1;
+    reg_write(addr, data);
+    performed = write_accept_ctl + write_lag;
+    from = write_accept_ctl - 1;
+    if (before_level == level) expect_irq_edges(from, level ? 0 : NEVER, NEVER, performed + after + 6, what);
+    else if (level) expect_irq_edges(from, performed + after, NEVER, performed + after + 6, what);
+    else expect_irq_edges(from, 0, performed + after, performed + after + 6, what);
+  endtask
+
+  // Starts a write so that an idle port takes it at edge `accept`, and
+  // returns the edge that performs it.
+  task automatic write_at(input longint accept, input logic [11:0] addr, input logic [31:0] data,
+                          output longint performed);
+    logic [1:0] resp;
+    ctl_align();
+    if (ctl_cycle > accept - handshake_lag) begin
+      fail($sformatf("write to 0x%03h planned %0d edges too late", addr, ctl_cycle - accept + handshake_lag));
+    end
+    while (ctl_cycle < accept - handshake_lag) ctl_step();
+    axi_write(addr, data, 4'hF, resp);
+    if (resp !== OKAY) fail($sformatf("write to 0x%03h answered %0d", addr, resp));
+    if (write_accept_ctl != accept) fail($sformatf("write to 0x%03h taken %0d edges after the planned edge", addr, write_accept_ctl - accept));
+    performed = write_accept_ctl + write_lag;
+  endtask
+
+  // count back to zero with the crossing re-armed and IRQ_STATUS[1] clear
+  task automatic limit_restart(input logic [31:0] limit);
+    reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
+    corr_expected = 0;
+    reg_write(ECC_CORR_LIMIT_ADDR, limit);
+    ctl_steps(4);
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+    ctl_steps(4);
+  endtask
+
+  task automatic measure_write_lag();
+    longint start;
+    longint rise;
+
+    // IRQ_STATUS[1] set with IRQ_ENABLE clear
+    ctl_align();
+    start = ctl_cycle;
+    reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
+    handshake_lag = write_accept_ctl - start;
+    ctl_steps(8);
+    rise = first_level(write_accept_ctl, write_accept_ctl + 8, 1'b1);
+    write_lag = rise - write_accept_ctl - 1;
+    $display("a control register write is taken %0d edges after it starts and performed %0d edges after that",
+             handshake_lag, write_lag);
+    if (rise < 0 || write_lag < 0 || write_lag > 2) begin
+      fail("irq did not follow IRQ_ENABLE[1] within three edges");
+      write_lag = 0;
+    end
+  endtask
+
+  task automatic measure_cross_lag(input string what);
+    longint base;
+    longint rise;
+    longint second;
+    for (int k = 0; k < 2; k++) begin
+      limit_restart(32'd1);
+      corrected_words(1, base);
+      ctl_steps(60);
+      rise = first_level(base, base + 60, 1'b1);
+      if (rise < 0) begin
+        fail($sformatf("%s: a crossing of limit 1 raised no irq", what));
+        rise = base + 20;
+      end
+      if (k == 0) cross_lag = rise - base;
+      else second = rise - base;
+    end
+    $display("%s: irq rises %0d edges after a corrected word is sent", what, cross_lag);
+    if (second != cross_lag) fail($sformatf("%s: crossing latency %0d, then %0d", what, cross_lag, second));
+    if (cross_lag < 8) fail($sformatf("%s: crossing latency of %0d edges is too short to schedule writes against", what, cross_lag));
+  endtask
+
+  // single corrected words up to the limit
+  task automatic limit_steps(input logic [31:0] limit);
+    longint base;
+    limit_restart(limit);
+    for (int k = 1; k <= int'(limit); k++) begin
+      corrected_words(1, base);
+      if (k < int'(limit)) begin
+        expect_irq_edges(base, NEVER, NEVER, base + cross_lag + 6, $sformatf("step %0d to limit %0d", k, limit));
+        reg_expect(IRQ_STATUS_ADDR, 32'd0, $sformatf("step %0d to limit %0d", k, limit));
+      end else begin
+        expect_irq_edges(base, base + cross_lag, NEVER, base + cross_lag + 6, $sformatf("step onto limit %0d", limit));
+        reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, $sformatf("step onto limit %0d", limit));
+      end
+      reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, $sformatf("step %0d to limit %0d", k, limit));
+    end
+  endtask
+
+  // a jump of count words from below the limit to at or above it
+  task automatic limit_jump(input logic [31:0] limit, input int start, input int count);
+    longint base;
+    longint rise;
+    string what;
+    what = $sformatf("jump from %0d by %0d to limit %0d", start, count, limit);
+    limit_restart(limit);
+    if (start > 0) begin
+      settle_words(start);
+      reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", below the limit"});
+    end
+    corrected_words(count, base);
+    ctl_steps(cross_lag + 12);
+    rise = first_level(base, base + cross_lag + 12, 1'b1);
+    if (rise < base + cross_lag || rise > base + cross_lag + 4) begin
+      fail($sformatf("%s: irq rose %0d edges after the words, expected %0d to %0d", what, rise < 0 ? -1 : rise - base,
+                     cross_lag, cross_lag + 4));
+    end
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, what);
+    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, what);
+  endtask
+
+  // A limit that the count stays below: nothing is set, before or after more words.
+  task automatic limit_out_of_reach(input logic [31:0] limit);
+    longint performed;
+    write_at(ctl_cycle + 2, ECC_CORR_LIMIT_ADDR, limit, performed);
+    expect_irq_edges(performed - 1, NEVER, NEVER, performed + 8, $sformatf("limit 0x%08h above the count", limit));
+    settle_words(16);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, $sformatf("limit 0x%08h above the count", limit));
+    reg_expect(ECC_CORR_LIMIT_ADDR, limit, $sformatf("limit 0x%08h kept", limit));
+  endtask
+
+  // The limit is rewritten around the edge at which at_limit first reads the
+  // crossing. A crossing seen before the write sets the bit, and the write
+  // reads at_limit false for one edge.
+  task automatic limit_write_sweep();
+    longint base;
+    longint seen;
+    longint performed;
+    longint rise;
+    logic [31:0] new_limit;
+    for (int variant = 0; variant < 2; variant++) begin
+      new_limit = 32'(variant);
+      for (int delta = -2; delta <= 2; delta++) begin
+        limit_restart(32'd1);
+        corrected_words(1, base);
+        seen = base + cross_lag - 2;
+        write_at(seen + delta - write_lag, ECC_CORR_LIMIT_ADDR, new_limit, performed);
+        if (variant == 0) rise = (performed > seen) ? seen + 2 : NEVER;
+        else rise = (performed == seen) ? seen + 3 : seen + 2;
+        expect_irq_edges(base, rise, NEVER, seen + 10,
+                         $sformatf("limit %0d written %0d edges from the crossing of limit 1", new_limit, performed - seen));
+        reg_expect(IRQ_STATUS_ADDR, (rise == NEVER) ? 32'd0 : IRQ_LIMIT,
+                   $sformatf("limit %0d written %0d edges from the crossing of limit 1", new_limit, performed - seen));
+      end
+    end
+  endtask
+
+  // The write-1-to-clear of IRQ_STATUS[1] is swept across the edge that sets
+  // it. The set wins in its own edge, and a clear after it holds while the
+  // count stays at the limit.
+  task automatic limit_clear_race();
+    longint base;
+    longint set_at;
+    longint performed;
+    longint fall;
+    string what;
+    for (int delta = -2; delta <= 2; delta++) begin
+      limit_restart(32'd1);
+      corrected_words(1, base);
+      set_at = base + cross_lag - 1;
+      write_at(set_at + delta - write_lag, IRQ_STATUS_ADDR, IRQ_LIMIT, performed);
+      what = $sformatf("IRQ_STATUS[1] cleared %0d edges from its set", performed - set_at);
+      fall = (performed > set_at) ? performed + 1 : NEVER;
+      expect_irq_edges(base, set_at + 1, fall, set_at + 10, what);
+      reg_expect(IRQ_STATUS_ADDR, (fall == NEVER) ? IRQ_LIMIT : 32'd0, what);
+      if (fall != NEVER) begin
+        settle_words(1);
+        reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", then a word above the limit"});
+        if (irq !== 1'b0) fail({what, ": irq high with the count above the limit"});
+      end
+    end
+  endtask
+
+  // The count is cleared with a corrected word near the clear's own core
+  // cycle, so the count ends at 0 or 1. The bit must end set exactly when
+  // that count is at the limit, and the next crossing must set it again.
+  task automatic count_clear_race(input logic [31:0] limit, input int first, input int last);
+    longint base;
+    longint event_at;
+    longint rise;
+    logic [31:0] value;
+    int ends [$];
+    bit dropped;
+    string what;
+    string pattern;
+
+    // at the limit with IRQ_STATUS[1] cleared, so the crossing is spent
+    limit_restart(limit);
+    settle_words(int'(limit));
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, $sformatf("limit %0d reached ahead of the count clears", limit));
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+
+    for (int delta = first; delta <= last; delta++) begin
+      what = $sformatf("limit %0d, count cleared %0d edges from a corrected word", limit, delta);
+      load_flips(1);
+      ctl_align();
+      base = ctl_cycle;
+      event_at = base + 10;
+      send(make_descriptor(low_bits(1), LIMIT_SI, 64), cycle + 2 * (event_at - base));
+      while (ctl_cycle < event_at + delta) ctl_step();
+      reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
+      while (ctl_cycle < event_at + cross_lag + 8) ctl_step();
+      reg_read(ECC_CORR_COUNT_ADDR, value);
+      if (value > 1) fail($sformatf("%s: count %0d", what, value));
+      ends.push_back(int'(value));
+      corr_expected = value;
+      reg_expect(IRQ_STATUS_ADDR, (value >= limit) ? IRQ_LIMIT : 32'd0, what);
+
+      // spent again once cleared, until the count falls
+      if (value >= limit) begin
+        reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+        ctl_steps(12);
+        reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", cleared at the limit"});
+        reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
+        corr_expected = 0;
+        ctl_steps(4);
+      end
+
+      // second crossing
+      corrected_words(int'(limit) - int'(corr_expected), base);
+      ctl_steps(cross_lag + 12);
+      rise = first_level(base, base + cross_lag + 12, 1'b1);
+      if (rise < base + cross_lag || rise > base + cross_lag + 4) begin
+        fail($sformatf("%s: the next crossing raised irq %0d edges after its words", what, rise < 0 ? -1 : rise - base));
+      end
+      reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, {what, ", next crossing"});
+      reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+    end
+
+    pattern = "";
+    foreach (ends[k]) pattern = {pattern, ends[k] ? "1" : "0"};
+    $display("limit %0d: counts left by the clears from %0d to %0d edges: %s", limit, first, last, pattern);
+    dropped = 1'b0;
+    foreach (ends[k]) begin
+      if (ends[k] == 0) dropped = 1'b1;
+      else if (dropped) fail($sformatf("limit %0d: a corrected word kept by a later count clear but lost by an earlier one", limit));
+    end
+    if (ends[0] != 1) fail($sformatf("limit %0d: a corrected word after the count clear was not counted", limit));
+    if (ends[ends.size() - 1] != 0) fail($sformatf("limit %0d: the count clear after a corrected word left it counted", limit));
+  endtask
+
+  // core reset released at a chosen clk phase against ctl_clk, which sets
+  // the slot phase of the banks against the control port
+  task automatic core_reset_at_phase(input int phase);
+    wait_sent();
+    drain(40);
+    ctl_align();
+    steps(phase);
+    pulse_reset(1'b1, 1'b0);
+    wait_ready("a core reset");
+    corr_expected = 0;
+    uncorr_expected = 0;
+  endtask
+
+  task automatic test_corr_limit();
+    longint base;
+    longint performed;
+
+    irq_trace.delete();
+    irq_tracing = 1'b1;
+    check_backdoor();
+
+    // byte strobes of the limit and the wider IRQ_ENABLE
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'hFFFF_FFFF);
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'h1234_5678, 4'h6);
+    reg_expect(ECC_CORR_LIMIT_ADDR, 32'hFF34_56FF, "limit after a write of the middle bytes");
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0, 4'h0);
+    reg_expect(ECC_CORR_LIMIT_ADDR, 32'hFF34_56FF, "limit after a write with no strobe");
+    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE after all ones");
+    reg_write(IRQ_ENABLE_ADDR, 32'd0);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS with a count of zero");
+
+    // first crossing with irq disabled, then the enable and clear timing
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd1);
+    cross_lag = 24;
+    settle_words(1);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit 1 reached with IRQ_ENABLE clear");
+    expect_irq_edges(ctl_cycle - 30, NEVER, NEVER, ctl_cycle, "limit reached with IRQ_ENABLE clear");
+    measure_write_lag();
+    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR, 1, 1'b0, "IRQ_ENABLE[0] alone over IRQ_STATUS[1]");
+    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT, 1, 1'b1, "IRQ_ENABLE[1] set again");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_UNCORR, 1, 1'b1, "IRQ_STATUS[0] cleared");
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT, 4'h0);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "IRQ_STATUS after a clear with no strobe");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared");
+    ctl_steps(20);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] cleared at the limit");
+
+    // A write at or below the count re-arms: at_limit reads false at the
+    // write's edge and true at the next, the bit follows, then irq.
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd1, 3, 1'b1, "limit rewritten at the count");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd0, 1, 1'b1, "limit 0 written over a set bit");
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit 0 leaves IRQ_STATUS[1]");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared with the limit off");
+    settle_words(3);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "corrected words with the limit off");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd4, 3, 1'b1, "limit written at the count");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd2, 3, 1'b1, "limit lowered below the count");
+    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR, 1, 1'b0, "IRQ_ENABLE[1] cleared over IRQ_STATUS[1]");
+    write_then_irq(IRQ_ENABLE_ADDR, IRQ_LIMIT, 1, 1'b1, "IRQ_ENABLE[1] set over IRQ_STATUS[1]");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd5, 1, 1'b1, "limit raised over a set bit");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared below the limit");
+    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, "count of the first crossings");
+
+    // crossings by corrected words
+    measure_cross_lag("first slot phase");
+    limit_steps(32'd5);
+    limit_jump(32'd16, 15, 1);
+    limit_jump(32'd16, 9, 8);
+    limit_jump(32'd16, 15, 16);
+    limit_jump(32'd16, 0, 16);
+
+    // limits the count stays below
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared above the limit");
+    limit_out_of_reach(32'd0);
+    limit_out_of_reach(32'h8000_0000);
+    limit_out_of_reach(32'hFFFF_FFFF);
+    limit_out_of_reach(32'h0000_0100);
+
+    // a count past bit 8 from one fully set BitString
+    limit_restart(32'h0000_0101);
+    load_flips(256);
+    send_bits('1, LIMIT_SI, 64);
+    corr_expected += 256;
+    drain(40);
+    ctl_steps(cross_lag);
+    reg_expect(ECC_CORR_COUNT_ADDR, 32'd256, "count after a fully set BitString of flips");
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "count of 256 under limit 0x101");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'h0000_0100, 3, 1'b1, "limit 0x100 written at a count of 256");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared at a count of 256");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'h0000_0101, 3, 1'b0, "limit 0x101 written at a count of 256");
+    corrected_words(1, base);
+    expect_irq_edges(base, base + cross_lag, NEVER, base + cross_lag + 6, "step onto limit 0x101");
+
+    // order where a crossing meets a limit write or a status clear
+    limit_write_sweep();
+    limit_clear_race();
+
+    // count clear with a corrected word in its core cycle, in both slot phases
+    for (int phase = 0; phase < 2; phase++) begin
+      core_reset_at_phase(phase);
+      measure_cross_lag($sformatf("slot phase %0d", phase));
+      count_clear_race(32'd1, cross_lag - 15, cross_lag - 6);
+      count_clear_race(32'd16, cross_lag - 15, cross_lag - 6);
+    end
+
+    write_then_irq(IRQ_ENABLE_ADDR, 32'd0, 1, 1'b0, "IRQ_ENABLE cleared");
+    irq_tracing = 1'b0;
+    for (int i = 0; i < 16; i++) check_counter(256 * LIMIT_SI + i, 1'b0, 1'b1, "read of a counter that held flips");
+    reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd0, "no flip was taken as uncorrectable");
+  endtask
+
+  // ctl_rst_n cuts a count clear at every clk cycle of its write. The clear
+  // may or may not take effect, and after the reset the limit must work
+  // from its reset state: one set for a limit written at the count, and no
+  // set again after the clear of the bit.
+  task automatic count_clear_reset_sweep();
+    logic [1:0] resp;
+    logic [31:0] value;
+    longint start;
+    int life;
+    string what;
+    string pattern;
+    bit cleared;
+
+    ctl_align();
+    start = cycle;
+    reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
+    corr_expected = 0;
+    life = int'(cycle - start) + 4;
+    pattern = "";
+    cleared = 1'b0;
+
+    for (int k = 0; k <= life; k++) begin
+      what = $sformatf("control reset %0d cycles into a count clear", k);
+      settle_words(2);
+      ctl_align();
+      fork
+        axi_write(ECC_CORR_COUNT_ADDR, 32'd0, 4'hF, resp);
+        begin
+          steps(k);
+          pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
+        end
+      join
+      ctl_steps(4);
+      reg_read(ECC_CORR_COUNT_ADDR, value);
+      if (value != 0 && value != corr_expected) fail($sformatf("%s: count %0d, expected 0 or %0d", what, value, corr_expected));
+      if (value != 0 && cleared) fail($sformatf("%s: count kept, an earlier reset let the clear through", what));
+      cleared |= value == 0;
+      pattern = {pattern, (value == 0) ? "c" : "k"};
+      corr_expected = value;
+      if (value == 0) settle_words(1);
+      reg_expect(ECC_CORR_LIMIT_ADDR, 32'd0, what);
+      reg_expect(IRQ_STATUS_ADDR, 32'd0, what);
+      reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
+      write_then_irq(ECC_CORR_LIMIT_ADDR, corr_expected, 3, 1'b1, {what, ", limit written at the count"});
+      write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, {what, ", IRQ_STATUS[1] cleared"});
+      ctl_steps(16);
+      reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", IRQ_STATUS[1] cleared at the limit"});
+      if (irq !== 1'b0) fail({what, ": irq high after the clear at the limit"});
+      reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
+    end
+    $display("count clears cut by a control reset from 0 to %0d cycles, kept (k) or cleared (c): %s", life, pattern);
+    if (pattern[0] != "k" || !cleared) fail("the control resets did not both stop and pass a count clear");
+  endtask
+
+  task automatic test_corr_limit_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint answered;
+    longint mark;
+
+    irq_trace.delete();
+    irq_tracing = 1'b1;
+    check_backdoor();
+    choose_live_bits(2);
+    cross_lag = 24;
+    write_lag = 0;
+    handshake_lag = 1;
+
+    // limit reached, bit set and enabled
+    reg_write(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT);
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd4);
+    settle_words(6);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached ahead of a core reset");
+    expect_irq(1'b1, "limit reached ahead of a core reset");
+
+    // rst_n alone at its minimum length in mid-traffic
+    queue_traffic(300, 1, 2, 3);
+    steps(150);
+    fork
+      pulse_reset(1'b1, 1'b0, RESET_CYCLES);
+      begin
+        steps(2);
+        reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit read during a core reset");
+        axi_read(ECC_CORR_COUNT_ADDR, data, resp);
+        answered = cycle;
+      end
+    join
+    if (answered <= last_core_release) fail("ECC_CORR_COUNT read answered while the core was in reset");
+    if (data !== 32'd0 || resp !== OKAY) fail($sformatf("ECC_CORR_COUNT read across a core reset returned %0d", data));
+    corr_expected = 0;
+    wait_ready("a core reset with the limit reached");
+    reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit kept by a core reset");
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT, "IRQ_ENABLE kept by a core reset");
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "IRQ_STATUS[1] kept by a core reset");
+    reg_expect(ECC_CORR_COUNT_ADDR, 32'd0, "count cleared by a core reset");
+    expect_irq(1'b1, "irq kept by a core reset");
+
+    // cleared at the limit, then re-armed by the count that a core reset clears
+    wait_sent();
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+    settle_words(4);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached after a core reset");
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+    settle_words(2);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] cleared above the limit");
+    queue_traffic(300, 1, 2, 3);
+    steps(100 + random_below(100));
+    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
+    corr_expected = 0;
+    wait_ready("a core reset with the crossing spent");
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] kept clear by a core reset");
+    reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit kept by a core reset");
+    wait_sent();
+    settle_words(3);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "count under the limit after a core reset");
+    settle_words(1);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "crossing re-armed by a core reset");
+    expect_irq(1'b1, "crossing re-armed by a core reset");
+
+    // ctl_rst_n alone at its minimum length in mid-traffic, with corrected
+    // words counted around it and a read held through it
+    load_flips(5);
+    mark = accepted_total;
+    queue_traffic(100, 1, 2, 3);
+    send_bits(low_bits(5), LIMIT_SI, 64);
+    corr_expected += 5;
+    queue_traffic(200, 1, 2, 3);
+    while (accepted_total < mark + 101) step();
+    fork
+      pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
+      begin
+        steps(6);
+        axi_read(ECC_CORR_LIMIT_ADDR, data, resp, 0, 4000, 1'b1);
+        answered = cycle;
+      end
+    join
+    if (answered <= last_ctl_release) fail("limit read answered during the control reset");
+    if (data !== 32'd0 || resp !== OKAY) fail($sformatf("first limit read after a control reset returned 0x%08h", data));
+    expect_irq(1'b0, "after a control reset");
+    reg_expect(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE after a control reset");
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after a control reset");
+    drain(40);
+    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, "count kept by a control reset");
+
+    // the limit works again from the reset state
+    reg_write(ECC_CORR_LIMIT_ADDR, corr_expected);
+    ctl_steps(8);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit written at the count after a control reset");
+    measure_write_lag();
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared after a control reset");
+    write_then_irq(ECC_CORR_LIMIT_ADDR, corr_expected, 3, 1'b1, "limit rewritten at the count after a control reset");
+    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared again");
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
+    count_clear_reset_sweep();
+
+    // both resets together at the minimum length
+    queue_traffic(200, 1, 2, 3);
+    steps(80);
+    pulse_reset(1'b1, 1'b1, RESET_CYCLES);
+    corr_expected = 0;
+    wait_ready("both resets");
+    expect_irq(1'b0, "after both resets");
+    expect_reset_values("after both resets", 1'b1, 1'b1);
+    wait_sent();
+    settle_words(2);
+    reg_expect(IRQ_STATUS_ADDR, 32'd0, "corrected words after both resets, limit cleared");
+    reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
+    reg_write(ECC_CORR_LIMIT_ADDR, 32'd3);
+    settle_words(1);
+    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached after both resets");
+    expect_irq(1'b1, "limit reached after both resets");
+    reg_write(IRQ_ENABLE_ADDR, 32'd0);
+    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
+
+    irq_tracing = 1'b0;
+    check_touched(0);
+  endtask
+
   // main sequence
   event test_go;
   event test_done;
+  string then_name;
+
+  // A second test runs after both resets in the same simulation, which
+  // keeps the design file within its twelve runs.
+  task automatic start_again();
+    wait_sent();
+    drain();
+    pulse_reset(1'b1, 1'b1);
+    wait_ready("both resets ahead of the second test");
+    corr_expected = 0;
+    uncorr_expected = 0;
+    foreach (touched[n]) touched[n] = 1'b0;
+    live_bits = '0;
+  endtask
 
   initial begin
     verbose = $test$plusargs("verbose");
@@ -2696,6 +3369,17 @@
 
     ->test_go;
     @(test_done);
+    if ($value$plusargs("then=%s", then_name)) begin
+      if (!(then_name inside {"corr_limit", "corr_limit_reset"})) begin
+        fail($sformatf("no second test named %s", then_name));
+        finish_run();
+      end
+      test_name = then_name;
+      $display("test %s follows", test_name);
+      start_again();
+      ->test_go;
+      @(test_done);
+    end
     finish_run();
   end
 
@@ -2790,8 +3474,29 @@
   end
 
   initial begin
+    forever begin
+      @(test_go);
+      if (test_name == "corr_limit") begin
+        test_corr_limit();
+        ->test_done;
+      end
+    end
+  end
+
+  initial begin
+    forever begin
+      @(test_go);
+      if (test_name == "corr_limit_reset") begin
+        test_corr_limit_reset();
+        ->test_done;
+      end
+    end
+  end
+
+  initial begin
     @(test_go);
-    if (!(test_name inside {"workload", "traffic", "hazard", "ecc", "ecc_sweep", "corner", "axi", "reset_core", "reset_ctl", "reset_sweep", "wrap"})) begin
+    if (!(test_name inside {"workload", "traffic", "hazard", "ecc", "ecc_sweep", "corner", "axi", "reset_core", "reset_ctl", "reset_sweep",
+                            "wrap", "corr_limit", "corr_limit_reset"})) begin
       fail($sformatf("no test named %s", test_name));
       ->test_done;
     end
