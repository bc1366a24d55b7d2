--- a/rtl/acct_ctl_port.sv
+++ b/rtl/acct_ctl_port.sv
@@ -17,9 +17,7 @@
   input  logic [11:0] s_axi_awaddr,
   input  logic        s_axi_wvalid,
   output logic        s_axi_wready,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] s_axi_wdata,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0]  s_axi_wstrb,
   output logic        s_axi_bvalid,
   input  logic        s_axi_bready,
@@ -71,6 +69,7 @@
   localparam logic [11:0] ADDR_SET_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
+  localparam logic [11:0] ADDR_ECC_CORR_LIMIT = 12'h028;
   localparam logic [11:0] ADDR_ECC_CORR_COUNT = 12'h030;
   localparam logic [11:0] ADDR_ECC_UNCORR_COUNT = 12'h034;
   localparam logic [11:0] ADDR_ECC_LAST_FAIL = 12'h038;
@@ -112,7 +111,7 @@
   logic        write_response;
   logic        write_pending;
   logic [11:0] write_address;
-  logic [16:0] write_value;
+  logic [31:0] write_value;
   logic [3:0]  write_strobes;
   logic        write_offer;
   logic        write_accept;
@@ -140,7 +139,7 @@
       if (write_accept) begin
         write_pending <= 1'b1;
         write_address <= s_axi_awaddr;
-        write_value <= s_axi_wdata[16:0];
+        write_value <= s_axi_wdata;
         write_strobes <= s_axi_wstrb;
       end else if (write_perform) begin
         write_pending <= 1'b0;
@@ -237,6 +236,7 @@
       ADDR_SET_ENABLE,
       ADDR_IRQ_ENABLE,
       ADDR_IRQ_STATUS,
+      ADDR_ECC_CORR_LIMIT,
       ADDR_ECC_CORR_COUNT,
       ADDR_ECC_UNCORR_COUNT,
       ADDR_ECC_LAST_FAIL,
@@ -271,26 +271,70 @@
     end
   end
 
+  // corrected-error limit
+  // A write to the limit reads at_limit low for one cycle, so the old limit's result is never
+  // compared against the new limit, and that low cycle re-arms the crossing. The count clear
+  // re-arms it one cycle after the request reaches the core, because a clear keeps the corrected
+  // words of its own core cycle and at_limit may then never fall.
+  logic [31:0] corr_limit;
+  logic        limit_write;
+  logic        at_limit;
+  logic        armed;
+
+  assign limit_write = write_perform & (write_address == ADDR_ECC_CORR_LIMIT) & write_any;
+
+  always_ff @(posedge ctl_clk) begin
+    if (!ctl_rst_n) begin
+      corr_limit <= '0;
+    end else if (write_perform && write_address == ADDR_ECC_CORR_LIMIT) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (write_strobes[lane]) begin
+          corr_limit[8*lane +: 8] <= write_value[8*lane +: 8];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge ctl_clk) begin
+    if (!ctl_rst_n) begin
+      at_limit <= 1'b0;
+      armed <= 1'b1;
+    end else begin
+      at_limit <= ~limit_write & (corr_limit != '0) & (corr_count >= corr_limit);
+      armed <= ~at_limit | limit_write | corr_count_clear;
+    end
+  end
+
   // interrupt
   logic irq_enable;
   logic irq_status;
   logic irq_set;
   logic irq_clear;
+  logic limit_enable;
+  logic limit_status;
+  logic limit_set;
+  logic limit_clear;
 
   assign irq_set = uncorr_event & core_active;
   assign irq_clear = write_perform & (write_address == ADDR_IRQ_STATUS) & write_strobes[0] & write_value[0];
+  assign limit_set = at_limit & armed;
+  assign limit_clear = write_perform & (write_address == ADDR_IRQ_STATUS) & write_strobes[0] & write_value[1];
 
   always_ff @(posedge ctl_clk) begin
     if (!ctl_rst_n) begin
       irq_enable <= 1'b0;
       irq_status <= 1'b0;
+      limit_enable <= 1'b0;
+      limit_status <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (write_perform && write_address == ADDR_IRQ_ENABLE && write_strobes[0]) begin
         irq_enable <= write_value[0];
+        limit_enable <= write_value[1];
       end
       irq_status <= irq_set | (irq_status & ~irq_clear);
-      irq <= irq_status & irq_enable;
+      limit_status <= limit_set | (limit_status & ~limit_clear);
+      irq <= (irq_status & irq_enable) | (limit_status & limit_enable);
     end
   end
 
@@ -445,8 +489,9 @@
       ADDR_CONFIG: read_value = {28'd0, 4'(COMPACT_WIDTH)};
       ADDR_STATUS: read_value = {29'd0, injection_armed, core_ready, ~core_active};
       ADDR_SET_ENABLE: read_value = {16'd0, set_enable};
-      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
-      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
+      ADDR_IRQ_ENABLE: read_value = {30'd0, limit_enable, irq_enable};
+      ADDR_IRQ_STATUS: read_value = {30'd0, limit_status, irq_status};
+      ADDR_ECC_CORR_LIMIT: read_value = corr_limit;
       ADDR_ECC_CORR_COUNT: read_value = corr_count;
       ADDR_ECC_UNCORR_COUNT: read_value = uncorr_count;
       ADDR_ECC_LAST_FAIL: read_value = {last_fail_valid, 18'd0, last_fail_id};
