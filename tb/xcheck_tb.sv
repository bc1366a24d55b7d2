// Four-state reset check of the top: no control output is unknown once both resets have been held for their minimum length
`timescale 1ps/100fs

module xcheck_tb;
  import acct_pkg::*;

  localparam real HALF_PERIOD = 454.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 8;
  localparam int CYCLES_AFTER_RESET = 600;

  // clk, and ctl_clk rising on every other rising edge of clk
  logic clk;
  logic ctl_clk;
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Control inputs are held idle and every data input is left unknown.
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [BITSTRING_BITS-1:0] desc_bitstring = 'x;
  logic [SI_BITS-1:0] desc_si = 'x;
  logic [LEN_BITS-1:0] desc_len = 'x;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr = 'x;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr = 'x;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;

  wire desc_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [AXI_DATA_BITS-1:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [SCAN_CHAINS-1:0] scan_out;

  ambleside_acct dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_bitstring (desc_bitstring),
    .desc_si        (desc_si),
    .desc_len       (desc_len),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // first unknown cycle of each output, in report order
  string names[$];
  int unknown_at[string];
  string unknown_value[string];
  int cycle;

  task automatic check(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
    if (!unknown_at.exists(name)) begin
      names.push_back(name);
      unknown_at[name] = -1;
    end
    if (unknown_at[name] < 0 && $isunknown(value & mask)) begin
      unknown_at[name] = cycle;
      unknown_value[name] = "";
      for (int position = width - 1; position >= 0; position--) begin
        unknown_value[name] = {unknown_value[name], $sformatf("%b", value[position])};
      end
    end
  endtask

  task automatic check_partition(input int index, input logic [BANKS-1:0] credit, input logic rsp_valid,
                                 input logic [31:0] rsp_data, input logic inj_armed, input logic [BANKS-1:0] ecc_corr,
                                 input logic [BANKS-1:0] ecc_uncorr, input logic [1:0] ecc_fail_bank,
                                 input logic [7:0] ecc_fail_addr, input logic init_done,
                                 input logic [PART_SCAN_CHAINS-1:0] part_scan_out);
    string prefix;
    prefix = $sformatf("u_part%0d.", index);
    check({prefix, "credit"}, 64'(credit), BANKS);
    check({prefix, "rsp_valid"}, 64'(rsp_valid), 1);
    check({prefix, "rsp_data"}, 64'(rsp_data), 32);
    check({prefix, "inj_armed"}, 64'(inj_armed), 1);
    check({prefix, "ecc_corr"}, 64'(ecc_corr), BANKS);
    check({prefix, "ecc_uncorr"}, 64'(ecc_uncorr), BANKS);
    check({prefix, "ecc_fail_bank"}, 64'(ecc_fail_bank), 2);
    check({prefix, "ecc_fail_addr"}, 64'(ecc_fail_addr), 8);
    check({prefix, "init_done"}, 64'(init_done), 1);
    check({prefix, "scan_out"}, 64'(part_scan_out), PART_SCAN_CHAINS);
  endtask

  task automatic check_outputs();
    check("desc_ready", 64'(desc_ready), 1);
    check("s_axi_awready", 64'(s_axi_awready), 1);
    check("s_axi_wready", 64'(s_axi_wready), 1);
    check("s_axi_bvalid", 64'(s_axi_bvalid), 1);
    check("s_axi_bresp", 64'(s_axi_bresp), 2);
    check("s_axi_arready", 64'(s_axi_arready), 1);
    check("s_axi_rvalid", 64'(s_axi_rvalid), 1);
    check("s_axi_rresp", 64'(s_axi_rresp), 2);
    check("irq", 64'(irq), 1);
    check_partition(0, dut.u_part0.credit, dut.u_part0.rsp_valid, dut.u_part0.rsp_data, dut.u_part0.inj_armed,
                    dut.u_part0.ecc_corr, dut.u_part0.ecc_uncorr, dut.u_part0.ecc_fail_bank,
                    dut.u_part0.ecc_fail_addr, dut.u_part0.init_done, dut.u_part0.scan_out);
    check_partition(1, dut.u_part1.credit, dut.u_part1.rsp_valid, dut.u_part1.rsp_data, dut.u_part1.inj_armed,
                    dut.u_part1.ecc_corr, dut.u_part1.ecc_uncorr, dut.u_part1.ecc_fail_bank,
                    dut.u_part1.ecc_fail_addr, dut.u_part1.init_done, dut.u_part1.scan_out);
    check_partition(2, dut.u_part2.credit, dut.u_part2.rsp_valid, dut.u_part2.rsp_data, dut.u_part2.inj_armed,
                    dut.u_part2.ecc_corr, dut.u_part2.ecc_uncorr, dut.u_part2.ecc_fail_bank,
                    dut.u_part2.ecc_fail_addr, dut.u_part2.init_done, dut.u_part2.scan_out);
    check_partition(3, dut.u_part3.credit, dut.u_part3.rsp_valid, dut.u_part3.rsp_data, dut.u_part3.inj_armed,
                    dut.u_part3.ecc_corr, dut.u_part3.ecc_uncorr, dut.u_part3.ecc_fail_bank,
                    dut.u_part3.ecc_fail_addr, dut.u_part3.init_done, dut.u_part3.scan_out);
  endtask

  int ready_at;
  int failed;
  int core_reset_cycles;
  int ctl_reset_cycles;
  int reset_cycles;

  initial begin
    // Both pins are low from the start and rise together once each has been
    // low for its length, counted in rising edges of its own clock.
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = CORE_RESET_CYCLES;
    end
    if (!$value$plusargs("ctl_reset_cycles=%d", ctl_reset_cycles)) begin
      ctl_reset_cycles = CTL_RESET_CYCLES;
    end
    reset_cycles = (core_reset_cycles > 2 * ctl_reset_cycles) ? core_reset_cycles : 2 * ctl_reset_cycles;
    $display("rst_n low for %0d clk cycles, ctl_rst_n for %0d ctl_clk cycles", core_reset_cycles, ctl_reset_cycles);
    cycle = 0;
    ready_at = -1;
    repeat (reset_cycles) begin
      @(posedge clk);
      cycle++;
    end

    // From here on every output is checked in the middle of each clk cycle.
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (CYCLES_AFTER_RESET) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_outputs();
      if (ready_at < 0 && desc_ready === 1'b1) begin
        ready_at = cycle;
      end
    end

    failed = 0;
    foreach (names[i]) begin
      if (unknown_at[names[i]] < 0) begin
        $display("PASS xcheck %s: known from cycle %0d to %0d", names[i], reset_cycles, cycle);
      end else begin
        failed++;
        $display("FAIL xcheck %s: %s at cycle %0d", names[i], unknown_value[names[i]], unknown_at[names[i]]);
      end
    end
    $display("desc_ready first high at cycle %0d", ready_at);
    if (names.size() == 0) begin
      $display("XCHECK FAIL: no output was checked");
    end else if (failed == 0) begin
      $display("XCHECK PASS: %0d outputs", names.size());
    end else begin
      $display("XCHECK FAIL: %0d of %0d outputs unknown", failed, names.size());
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * HALF_PERIOD * (CYCLES_AFTER_RESET + 1000));
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
