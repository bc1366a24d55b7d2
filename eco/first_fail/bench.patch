diff -u a/tb/acct_tb_pkg.sv b/tb/acct_tb_pkg.sv
--- a/tb/acct_tb_pkg.sv
+++ b/tb/acct_tb_pkg.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] RESULT_PACKETS_LO_ADDR = 12'h068;
   localparam logic [11:0] RESULT_PACKETS_HI_ADDR = 12'h06C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
diff -u a/tb/ambleside_acct_tb.sv b/tb/ambleside_acct_tb.sv
--- a/tb/ambleside_acct_tb.sv
+++ b/tb/ambleside_acct_tb.sv
@@ -157,6 +157,7 @@
   string test_name;
   int seed;
   int errors;
+  int error_limit;
   longint watchdog_cycles;
   logic [63:0] rng_state;
 
@@ -176,7 +177,7 @@
   task automatic fail(input string message);
     errors++;
     $display("ERROR %0t %s: %s", $realtime, test_name, message);
-    if (errors + axi_errors + desc_errors >= MAX_ERRORS) finish_run();
+    if (errors + axi_errors + desc_errors >= error_limit) finish_run();
   endtask
 
   // stimulus generator, seeded by +seed
@@ -906,6 +907,8 @@
     scan_mode = 1'b0;
     scan_in = '0;
     errors = 0;
+    error_limit = MAX_ERRORS;
+    void'($value$plusargs("max_errors=%d", error_limit));
     set_enable_model = 16'hFFFF;
     foreach (touched[n]) touched[n] = 1'b0;
   end
@@ -1300,6 +1303,11 @@
     return {1'b1, 18'd0, 13'(n + 1)};
   endfunction
 
+  // ECC_LAST_FAIL after a count clear, the BFR-id kept without [31]
+  function automatic logic [31:0] held_log(input int n);
+    return {19'd0, 13'(n + 1)};
+  endfunction
+
   // make counter n hold an uncorrectable word; returns that word
   task automatic make_bad(input int n, input logic [31:0] inj_bits, output logic [127:0] raw);
     send_update(n, random_len());
@@ -1382,12 +1390,14 @@
   endtask
 
   // The count clear is swept across an error: the count ends at one while
-  // the clear comes first or in the same cycle, then at zero.
+  // the clear comes first or in the same cycle, then at zero. ECC_LAST_FAIL
+  // is valid exactly when the count is nonzero.
   task automatic count_clear_sweep(input int n, input longint error_latency);
     longint error_at;
     longint clear_at;
     longint base_ctl;
     logic [31:0] value;
+    logic [31:0] last_fail;
     int ends [$];
     bit dropped;
     for (longint delta = -6; delta <= error_latency + 12; delta++) begin
@@ -1402,7 +1412,11 @@
       reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
       ctl_steps(error_latency + 24);
       reg_read(ECC_UNCORR_COUNT_ADDR, value);
+      reg_read(ECC_LAST_FAIL_ADDR, last_fail);
       if (value > 1) fail($sformatf("clear %0d cycles from one error leaves a count of %0d", delta, value));
+      if (last_fail !== (value != 0 ? fail_log(n) : held_log(n))) begin
+        fail($sformatf("clear %0d cycles from one error: ECC_LAST_FAIL 0x%08h with a count of %0d", delta, last_fail, value));
+      end
       ends.push_back(int'(value));
     end
     dropped = 1'b0;
@@ -1476,6 +1490,7 @@
     logic [31:0] inj;
     logic [127:0] raw;
     logic [127:0] raw2;
+    logic [31:0] first_logged;
     longint error_latency;
 
     single_bits = '{0, 37, 63, 64, 100, 111, 112, 119, 120, 127};
@@ -1520,7 +1535,8 @@
       end
       expect_command(n, 1'b0, status_for(flip_mask(inj)), "read of an uncorrectable word", raw);
       uncorr_expected++;
-      reg_expect(ECC_LAST_FAIL_ADDR, fail_log(n), "uncorrectable read is logged");
+      if (k == 0) first_logged = fail_log(n);
+      reg_expect(ECC_LAST_FAIL_ADDR, first_logged, "the first uncorrectable read is kept");
       reg_expect(IRQ_STATUS_ADDR, 32'd1, "uncorrectable read sets IRQ_STATUS");
       if (k == 0) begin
         expect_irq(1'b0, "IRQ_STATUS set with IRQ_ENABLE clear");
@@ -1592,13 +1608,17 @@
       expect_counts($sformatf("flip and an update %0d later", distances[k]));
     end
 
-    // two detections in one cycle log the lower BFR-id, also from a higher bank
+    // Two detections in one cycle log the lower BFR-id, also from a higher
+    // bank. The count is cleared first, so that the register takes them.
     pair_counters = '{'{256 * 5 + 8'h0C, 256 * 5 + 8'h10}, '{256 * 6 + 8'h0F, 256 * 6 + 8'h10}, '{256 * 9 + 8'h21, 256 * 9 + 8'h42}};
     foreach (pair_counters[k]) begin
       n1 = pair_counters[k][0];
       n2 = pair_counters[k][1];
       make_bad(n1, {15'd0, 1'b1, 1'b0, 7'd9, 1'b0, 7'd2}, raw);
       make_bad(n2, {15'd0, 1'b1, 1'b0, 7'd99, 1'b0, 7'd77}, raw2);
+      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+      uncorr_expected = 0;
+      reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "count cleared ahead of two detections", 32'h8000_0000);
       send_bits(counter_bit(n1) | counter_bit(n2), n1 / 256, random_len());
       drain(40);
       uncorr_expected += 2;
@@ -1636,6 +1656,7 @@
     reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'h2);
     uncorr_expected = 0;
     expect_counts("counts cleared");
+    reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "counts cleared", 32'h8000_0000);
 
     // second review case, then the clear races on one bad counter
     second_review_case(256 * 3 + 16 * 11 + 13);
@@ -2009,6 +2030,18 @@
         reg_expect(addresses[pick], shadow[pick], $sformatf("after strobed writes (strobe 0x%h)", strb));
       end
     end
+
+    // each byte lane alone, over zeros and over ones
+    foreach (addresses[k]) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        reg_write(addresses[k], 32'd0);
+        reg_write(addresses[k], 32'hFFFF_FFFF, 4'(1 << lane));
+        reg_expect(addresses[k], masks[k] & (32'hFF << (8 * lane)), $sformatf("ones written to byte %0d alone", lane));
+        reg_write(addresses[k], 32'hFFFF_FFFF);
+        reg_write(addresses[k], 32'd0, 4'(1 << lane));
+        reg_expect(addresses[k], masks[k] & ~(32'hFF << (8 * lane)), $sformatf("zeros written to byte %0d alone", lane));
+      end
+    end
     reg_write(SET_ENABLE_ADDR, 32'hFFFF);
     reg_write(IRQ_ENABLE_ADDR, 32'd0);
     reg_write(INJ_TARGET_ADDR, 32'd0);
@@ -3335,6 +3368,267 @@
     check_touched(0);
   endtask
 
+  // first failure
+  // Uncorrectable words are loaded into counters of one set. Each update of
+  // such a counter is one detection and writes the word back as it was read.
+  localparam int FAIL_SI = 6;
+  localparam int FAIL_SWEPT = 256 * FAIL_SI + 8'h25;
+  localparam int FAIL_EARLY = 256 * FAIL_SI + 8'h9A;
+  localparam int FAIL_LOW = 256 * FAIL_SI + 8'h06;
+  localparam int FAIL_PAIR_LOW = 256 * FAIL_SI + 8'h0F;
+  localparam int FAIL_PAIR_HIGH = 256 * FAIL_SI + 8'h10;
+  localparam int FAIL_CLEAR_LEAD = 64;
+  localparam int NO_SHIFT = 1000;
+
+  int fail_bits [9];
+  logic [127:0] fail_raw [9];
+  logic [255:0] fail_group;
+
+  task automatic load_bad_words();
+    logic [127:0] flip;
+    drain(40);
+    foreach (fail_bits[k]) begin
+      flip = (128'd1 << (5 * k + 2)) | (128'd1 << (64 + 3 * k));
+      fail_raw[k] = hsiao_encode({8'd0, 48'(k + 1), 64'(100 * k + 77)}) ^ flip;
+      backdoor_load(256 * FAIL_SI + fail_bits[k], 64'(100 * k + 77), 48'(k + 1), flip);
+    end
+    backdoor_wait("uncorrectable words");
+  endtask
+
+  task automatic fail_update(input int n);
+    send_update(n, random_len());
+    drain(40);
+  endtask
+
+  task automatic expect_first(input logic [31:0] count, input logic [31:0] value, input string what);
+    reg_expect(ECC_UNCORR_COUNT_ADDR, count, {what, ", count"});
+    reg_expect(ECC_LAST_FAIL_ADDR, value, what);
+  endtask
+
+  // The count clear is written at a fixed edge while the descriptor that
+  // brings a detection moves past it one clk cycle at a time. The register
+  // is valid beforehand in variants 1 and 2, and variant 2 brings two
+  // detections in one cycle. Returns the first shift whose detection the
+  // cleared count keeps.
+  task automatic clear_edge_sweep(input int variant, input int first, input int last, output int kept_from);
+    logic [255:0] bits;
+    logic [31:0] count;
+    logic [31:0] value;
+    logic [31:0] prepared;
+    logic [31:0] dropped;
+    logic [31:0] kept_count;
+    longint base;
+    int taken;
+    string name;
+    string what;
+    string pattern;
+
+    if (variant == 2) begin
+      bits = counter_bit(FAIL_PAIR_LOW) | counter_bit(FAIL_PAIR_HIGH);
+      taken = FAIL_PAIR_LOW;
+      kept_count = 2;
+    end else begin
+      bits = counter_bit(FAIL_SWEPT);
+      taken = FAIL_SWEPT;
+      kept_count = 1;
+    end
+    name = (variant == 0) ? "register not valid" : (variant == 1) ? "register valid" : "register valid, two banks";
+    prepared = (variant == 0) ? held_log(FAIL_EARLY) : fail_log(FAIL_EARLY);
+
+    // Dropped with the old count: a register that was not valid took the
+    // detection before the clear, a valid one kept its BFR-id.
+    dropped = (variant == 0) ? held_log(taken) : held_log(FAIL_EARLY);
+    pattern = "";
+    kept_from = NO_SHIFT;
+
+    for (int shift = first; shift <= last; shift++) begin
+      what = $sformatf("%s, descriptor %0d cycles from the count clear", name, shift);
+      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+      fail_update(FAIL_EARLY);
+      if (variant == 0) reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+      reg_expect(ECC_LAST_FAIL_ADDR, prepared, {what, ", before"});
+
+      ctl_align();
+      base = cycle;
+      send(make_descriptor(bits, FAIL_SI, 64), base + FAIL_CLEAR_LEAD + shift);
+      while (cycle < base + FAIL_CLEAR_LEAD) step();
+      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+      drain(40);
+      reg_read(ECC_UNCORR_COUNT_ADDR, count);
+      reg_read(ECC_LAST_FAIL_ADDR, value);
+
+      if (value[31] !== (count != 0)) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h with a count of %0d", what, value, count));
+      if (count == kept_count) begin
+        if (value !== fail_log(taken)) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h, expected 0x%08h", what, value, fail_log(taken)));
+        if (kept_from == NO_SHIFT) kept_from = shift;
+        pattern = {pattern, "k"};
+      end else if (count == 0) begin
+        if (value !== dropped) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h, expected 0x%08h", what, value, dropped));
+        if (kept_from != NO_SHIFT) fail($sformatf("%s: dropped, a clear later against the detection kept it", what));
+        pattern = {pattern, "d"};
+      end else begin
+        fail($sformatf("%s: count %0d, expected 0 or %0d", what, count, kept_count));
+        pattern = {pattern, "?"};
+      end
+    end
+
+    $display("%s: detections kept (k) or dropped (d) by the count clear, descriptor from %0d to %0d cycles: %s",
+             name, first, last, pattern);
+    if (pattern[0] != "d" || pattern[pattern.len() - 1] != "k") fail($sformatf("%s: the sweep did not cross the clear", name));
+  endtask
+
+  // rst_n at every clk cycle of a count clear's write. The register reads
+  // zero after it whether the clear came first or was held behind it.
+  task automatic core_reset_clear_sweep(input int life);
+    logic [1:0] resp;
+    string what;
+
+    for (int k = 0; k <= life; k++) begin
+      what = $sformatf("core reset %0d cycles into a count clear", k);
+      ctl_align();
+      fork
+        axi_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'hF, resp);
+        begin
+          steps(k);
+          pulse_reset(1'b1, 1'b0);
+        end
+      join
+      if (resp !== OKAY) fail($sformatf("%s: answered %0d", what, resp));
+      wait_ready(what);
+      expect_first(32'd0, 32'd0, what);
+      load_bad_words();
+      fail_update(FAIL_SWEPT);
+      expect_first(32'd1, fail_log(FAIL_SWEPT), {what, ", next failure"});
+    end
+  endtask
+
+  // ctl_rst_n at every clk cycle of a count clear's write. The clear may or
+  // may not take effect, and the register must agree with the count.
+  task automatic ctl_reset_clear_sweep(input int life);
+    logic [1:0] resp;
+    logic [31:0] count;
+    logic [31:0] value;
+    string what;
+    string pattern;
+    bit cleared;
+
+    pattern = "";
+    cleared = 1'b0;
+    for (int k = 0; k <= life; k++) begin
+      what = $sformatf("control reset %0d cycles into a count clear", k);
+      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+      fail_update(FAIL_EARLY);
+      ctl_align();
+      fork
+        axi_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'hF, resp);
+        begin
+          steps(k);
+          pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
+        end
+      join
+      ctl_steps(4);
+      reg_read(ECC_UNCORR_COUNT_ADDR, count);
+      reg_read(ECC_LAST_FAIL_ADDR, value);
+      if (count == 0) begin
+        if (value !== held_log(FAIL_EARLY)) fail($sformatf("%s: cleared, ECC_LAST_FAIL 0x%08h", what, value));
+        cleared = 1'b1;
+        pattern = {pattern, "c"};
+        fail_update(FAIL_SWEPT);
+        expect_first(32'd1, fail_log(FAIL_SWEPT), {what, ", next failure"});
+      end else begin
+        if (count != 1) fail($sformatf("%s: count %0d, expected 0 or 1", what, count));
+        if (value !== fail_log(FAIL_EARLY)) fail($sformatf("%s: kept, ECC_LAST_FAIL 0x%08h", what, value));
+        if (cleared) fail($sformatf("%s: count kept, an earlier reset let the clear through", what));
+        pattern = {pattern, "k"};
+        fail_update(FAIL_SWEPT);
+        expect_first(32'd2, fail_log(FAIL_EARLY), {what, ", next failure"});
+      end
+    end
+    $display("count clears cut by a control reset from 0 to %0d cycles, kept (k) or cleared (c): %s", life, pattern);
+    if (pattern[0] != "k" || !cleared) fail("the control resets did not both stop and pass a count clear");
+  endtask
+
+  task automatic test_first_fail();
+    int kept_from [2];
+    int again;
+    int life;
+    longint start;
+
+    check_backdoor();
+    fail_bits = '{8'h25, 8'h9A, 8'h06, 8'h0F, 8'h10, 8'h3C, 8'h41, 8'h47, 8'h5A};
+    fail_group = '0;
+    for (int k = 5; k < 9; k++) fail_group[fail_bits[k]] = 1'b1;
+    reg_expect(ID_ADDR, ID_VALUE, "ID with the metal revision");
+    expect_first(32'd0, 32'd0, "after both resets");
+    load_bad_words();
+
+    // failures in sequence keep the first
+    fail_update(FAIL_SWEPT);
+    expect_first(32'd1, fail_log(FAIL_SWEPT), "first failure");
+    fail_update(FAIL_LOW);
+    expect_first(32'd2, fail_log(FAIL_SWEPT), "second failure, with a lower BFR-id");
+    fail_update(FAIL_EARLY);
+    expect_first(32'd3, fail_log(FAIL_SWEPT), "third failure");
+
+    // only a write with a strobe clears
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'hFFFF_FFFF, 4'h0);
+    expect_first(32'd3, fail_log(FAIL_SWEPT), "count write with no strobe");
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'hFFFF_FFFF, 4'h4);
+    expect_first(32'd0, held_log(FAIL_SWEPT), "count cleared");
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+    expect_first(32'd0, held_log(FAIL_SWEPT), "count cleared again");
+
+    // a clear, then failures
+    fail_update(FAIL_EARLY);
+    expect_first(32'd1, fail_log(FAIL_EARLY), "failure after a clear");
+    fail_update(FAIL_SWEPT);
+    expect_first(32'd2, fail_log(FAIL_EARLY), "second failure after a clear");
+
+    // four banks in one cycle, before and after the first failure
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+    send_bits(fail_group, FAIL_SI, 64);
+    drain(40);
+    expect_first(32'd4, fail_log(256 * FAIL_SI + fail_bits[5]), "four banks in one cycle");
+    fail_update(FAIL_LOW);
+    expect_first(32'd5, fail_log(256 * FAIL_SI + fail_bits[5]), "lower BFR-id after four banks");
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+    fail_update(FAIL_SWEPT);
+    send_bits(fail_group, FAIL_SI, 64);
+    drain(40);
+    expect_first(32'd5, fail_log(FAIL_SWEPT), "four banks after the first failure");
+
+    // count clear against detections, in both slot phases
+    for (int phase = 0; phase < 2; phase++) begin
+      core_reset_at_phase(phase);
+      expect_first(32'd0, 32'd0, $sformatf("core reset at phase %0d", phase));
+      load_bad_words();
+      clear_edge_sweep(0, -48, 16, kept_from[phase]);
+      clear_edge_sweep(1, kept_from[phase] - 6, kept_from[phase] + 6, again);
+      if (again != kept_from[phase]) fail($sformatf("slot phase %0d: kept from shift %0d with the register valid, %0d without", phase, again, kept_from[phase]));
+      clear_edge_sweep(2, kept_from[phase] - 6, kept_from[phase] + 6, again);
+      $display("slot phase %0d: the count clear keeps a detection whose descriptor is offered %0d cycles from the start of its write or later",
+               phase, kept_from[phase]);
+    end
+
+    // the life of a count clear write, from its first AXI cycle to its response
+    ctl_align();
+    start = cycle;
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+    life = int'(cycle - start) + 4;
+
+    // resets around a count clear
+    fail_update(FAIL_SWEPT);
+    expect_first(32'd1, fail_log(FAIL_SWEPT), "failure ahead of the reset sweeps");
+    core_reset_clear_sweep(life);
+    ctl_reset_clear_sweep(life);
+
+    foreach (fail_bits[k]) begin
+      expect_command(256 * FAIL_SI + fail_bits[k], 1'b1, 5'b10010, "read-and-clear of an uncorrectable word", fail_raw[k]);
+    end
+    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
+    check_touched(0);
+  endtask
+
   // main sequence
   event test_go;
   event test_done;
@@ -3370,7 +3664,7 @@
     ->test_go;
     @(test_done);
     if ($value$plusargs("then=%s", then_name)) begin
-      if (!(then_name inside {"corr_limit", "corr_limit_reset"})) begin
+      if (!(then_name inside {"corr_limit", "corr_limit_reset", "first_fail"})) begin
         fail($sformatf("no second test named %s", then_name));
         finish_run();
       end
@@ -3494,9 +3788,19 @@
   end
 
   initial begin
+    forever begin
+      @(test_go);
+      if (test_name == "first_fail") begin
+        test_first_fail();
+        ->test_done;
+      end
+    end
+  end
+
+  initial begin
     @(test_go);
     if (!(test_name inside {"workload", "traffic", "hazard", "ecc", "ecc_sweep", "corner", "axi", "reset_core", "reset_ctl", "reset_sweep",
-                            "wrap", "corr_limit", "corr_limit_reset"})) begin
+                            "wrap", "corr_limit", "corr_limit_reset", "first_fail"})) begin
       fail($sformatf("no test named %s", test_name));
       ->test_done;
     end
