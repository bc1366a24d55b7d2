// AXI4-Lite slave rules and interrupt rules seen at the control port
module acct_axi_checker (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        judge,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        irq,
  output int          errors
);

  // Every output is a register on ctl_clk, and the registered reset is two
  // synchronizer stages behind the pin. We sample half a core cycle before
  // each ctl_clk rising edge, and from the fourth such point of a reset on
  // nothing may be ready or valid.
  localparam int RESET_SETTLE = 4;

  int reset_points;
  logic b_pending;
  logic r_pending;
  logic [1:0] bresp_held;
  logic [31:0] rdata_held;
  logic [1:0] rresp_held;
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;

  initial begin
    errors = 0;
    reset_points = 0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    bresp_held = '0;
    rdata_held = '0;
    rresp_held = '0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t axi: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    if (ctl_clk === 1'b0) begin
      if (ctl_rst_n !== 1'b1) begin
        reset_points++;
        b_pending = 1'b0;
        r_pending = 1'b0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end else begin
        reset_points = 0;
      end

      if (judge) begin
        // known outputs
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
          report("unknown ready, valid or irq after reset");
        end
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report("unknown bresp");
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) report("unknown rdata or rresp");

        // quiet during reset
        if (reset_points >= RESET_SETTLE) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready) report("ready high during control reset");
          if (s_axi_bvalid || s_axi_rvalid) report("response valid during control reset");
          if (irq) report("irq high during control reset");
        end

        if (ctl_rst_n === 1'b1) begin
          // responses held until taken
          if (b_pending) begin
            if (s_axi_bvalid !== 1'b1) report("bvalid dropped before bready");
            else if (s_axi_bresp !== bresp_held) report("bresp changed before bready");
          end
          if (r_pending) begin
            if (s_axi_rvalid !== 1'b1) report("rvalid dropped before rready");
            else if (s_axi_rdata !== rdata_held || s_axi_rresp !== rresp_held) report("rdata or rresp changed before rready");
          end

          // responses only for accepted requests
          if (s_axi_bvalid === 1'b1 && !b_pending) begin
            if (aw_count <= b_count || w_count <= b_count) report("write response without an accepted write");
            if (s_axi_bresp !== 2'd0 && s_axi_bresp !== 2'd2) report($sformatf("bresp %0d is neither OKAY nor SLVERR", s_axi_bresp));
          end
          if (s_axi_rvalid === 1'b1 && !r_pending) begin
            if (ar_count <= r_count) report("read response without an accepted read");
            if (s_axi_rresp !== 2'd0 && s_axi_rresp !== 2'd2) report($sformatf("rresp %0d is neither OKAY nor SLVERR", s_axi_rresp));
          end
        end
      end

      // handshakes at the coming edge
      if (ctl_rst_n === 1'b1) begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_count++;
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_count++;
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ar_count++;
        b_pending = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        r_pending = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) b_count++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) r_count++;
        bresp_held = s_axi_bresp;
        rdata_held = s_axi_rdata;
        rresp_held = s_axi_rresp;
      end
    end
  end

endmodule
