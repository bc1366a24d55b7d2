diff -ru a/rtl/acct_core_ctl.sv b/rtl/acct_core_ctl.sv
--- a/rtl/acct_core_ctl.sv
+++ b/rtl/acct_core_ctl.sv
@@ -287,16 +287,29 @@
   // final round and BFR-id
   logic        pick_high;
   logic [11:0] fail_index;
+  logic        fail_detect;
+  logic        fail_take;
 
   assign pick_high = high_valid & (~low_valid | (high_key < low_key));
   assign fail_index = pick_high ? {high_key, 1'b1, high_part} : {low_key, 1'b0, low_part};
+  assign fail_detect = low_valid | high_valid;
+
+  // First failure since the last clear. A detection at the clear's own edge is the one that the
+  // cleared count keeps, so it is taken even when the register was already valid.
+  assign fail_take = fail_detect & (~last_fail_valid | uncorr_clear);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_fail_valid <= 1'b0;
+    end else begin
+      last_fail_valid <= fail_detect | (last_fail_valid & ~uncorr_clear);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       last_fail_id <= '0;
-    end else if (low_valid || high_valid) begin
-      last_fail_valid <= 1'b1;
+    end else if (fail_take) begin
       last_fail_id <= {1'b0, fail_index} + 13'd1;
     end
   end
diff -ru a/rtl/acct_ctl_port.sv b/rtl/acct_ctl_port.sv
--- a/rtl/acct_ctl_port.sv
+++ b/rtl/acct_ctl_port.sv
@@ -83,7 +83,7 @@
   localparam logic [11:0] ADDR_RESULT_PACKETS_LO = 12'h068;
   localparam logic [11:0] ADDR_RESULT_PACKETS_HI = 12'h06C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
