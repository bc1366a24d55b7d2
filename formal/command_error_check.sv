// Proof harness: the core's own error answer to a command is never given

module command_error_check #(
  parameter int CORE_RESET_CYCLES = 16,
  parameter int CTL_RESET_CYCLES = 8
) (
  input logic         rst_n,
  input logic         ctl_rst_n,
  input logic         desc_valid,
  input logic [255:0] desc_bitstring,
  input logic [3:0]   desc_si,
  input logic [13:0]  desc_len,
  input logic         s_axi_awvalid,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bready,
  input logic         s_axi_arvalid,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_rready,
  input logic [28:0]  scan_in
);

  // clocks
  // Four formal steps make one ctl_clk cycle. clk rises into phases 1 and 3,
  // and ctl_clk rises with it into phase 1 only.
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       ctl_clk;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[0];
  assign ctl_clk = phase[0] ^ phase[1];

  // design in functional mode
  ambleside_acct u_design (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (),
    .desc_bitstring (desc_bitstring),
    .desc_si        (desc_si),
    .desc_len       (desc_len),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // Signals of u_design.u_core_ctl. The script connects them after flattening,
  // since the front end takes no hierarchical names.
  logic core_reset_n;
  logic command_start;
  logic command_busy;
  logic core_ready;

  // reset pins as the synchronizers take them
  localparam int CORE_COUNT_BITS = $clog2(CORE_RESET_CYCLES + 1);
  localparam int CTL_COUNT_BITS = $clog2(CTL_RESET_CYCLES + 1);

  logic [CORE_COUNT_BITS-1:0] core_edges = '0;
  logic [CORE_COUNT_BITS-1:0] core_low = '0;
  logic [CTL_COUNT_BITS-1:0]  ctl_edges = '0;
  logic [CTL_COUNT_BITS-1:0]  ctl_low = '0;

  always @(posedge clk) begin
    if (core_edges != CORE_RESET_CYCLES) begin
      core_edges <= core_edges + 1'b1;
    end
    if (rst_n) begin
      core_low <= '0;
    end else if (core_low != CORE_RESET_CYCLES) begin
      core_low <= core_low + 1'b1;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_edges != CTL_RESET_CYCLES) begin
      ctl_edges <= ctl_edges + 1'b1;
    end
    if (ctl_rst_n) begin
      ctl_low <= '0;
    end else if (ctl_low != CTL_RESET_CYCLES) begin
      ctl_low <= ctl_low + 1'b1;
    end
  end

  // minimum reset lengths, from the start and at every release
  // A flop takes its input at a rising edge with the value of the step before,
  // so each pin is constrained in the steps where its clock is about to rise.
  always @* begin
`ifndef FREE_CORE_RESET
    if (!clk) begin
      if (core_edges != CORE_RESET_CYCLES) begin
        assume (!rst_n);
      end
      if (rst_n) begin
        assume (core_low == '0 || core_low == CORE_RESET_CYCLES);
      end
    end
`endif
    if (phase == 2'd0) begin
      if (ctl_edges != CTL_RESET_CYCLES) begin
        assume (!ctl_rst_n);
      end
      if (ctl_rst_n) begin
        assume (ctl_low == '0 || ctl_low == CTL_RESET_CYCLES);
      end
    end
  end

  // Every register starts in any state, so the check starts once the core's
  // registered reset has acted.
  logic core_reset_taken = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_reset_taken <= 1'b1;
    end
  end

  // the core's own error answer
  always @* begin
    if (core_reset_taken) begin
      assert (!(command_start && !command_busy && !core_ready));
    end
  end

endmodule
