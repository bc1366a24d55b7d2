// ambleside-acct top level
module ambleside_acct
  import acct_pkg::*;
(
  input  logic                     clk,
  input  logic                     ctl_clk,
  input  logic                     rst_n,
  input  logic                     ctl_rst_n,

  // descriptor link
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [255:0]             desc_bitstring,
  input  logic [3:0]               desc_si,
  input  logic [13:0]              desc_len,

  // control port
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     irq,

  // test
  input  logic                     scan_en,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ctl_sync_rst_n;

  acct_reset_sync u_rst_sync_core (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  acct_reset_sync u_rst_sync_ctl (
    .clk         (ctl_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (ctl_rst_n),
    .reset_out_n (ctl_sync_rst_n)
  );

  // control port
  logic        command_request;
  logic [11:0] command_index;
  logic        command_clear;
  logic        set_enable_write;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        corr_count_clear;
  logic        uncorr_count_clear;
  logic        injection_arm;
  logic [11:0] injection_target;
  logic [14:0] injection_bits;
  logic        core_ready;
  logic [3:0]  part_rst_n;
  logic        injection_armed;
  logic        uncorr_event;
  logic        command_busy;
  logic        command_done;
  logic        command_error;
  logic        command_corrected;
  logic        command_uncorrectable;
  logic [63:0] result_bytes;
  logic [47:0] result_packets;
  logic [15:0] set_enable;
  logic [31:0] corr_count;
  logic [31:0] uncorr_count;
  logic [12:0] last_fail_id;
  logic        last_fail_valid;

  acct_ctl_port u_ctl_port (
    .ctl_clk               (ctl_clk),
    .ctl_rst_n             (ctl_sync_rst_n),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .irq                   (irq),
    .command_request       (command_request),
    .command_index         (command_index),
    .command_clear         (command_clear),
    .set_enable_write      (set_enable_write),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .corr_count_clear      (corr_count_clear),
    .uncorr_count_clear    (uncorr_count_clear),
    .injection_arm         (injection_arm),
    .injection_target      (injection_target),
    .injection_bits        (injection_bits),
    .core_ready            (core_ready),
    .injection_armed       (injection_armed),
    .uncorr_event          (uncorr_event),
    .command_busy          (command_busy),
    .command_done          (command_done),
    .command_error         (command_error),
    .command_corrected     (command_corrected),
    .command_uncorrectable (command_uncorrectable),
    .result_bytes          (result_bytes),
    .result_packets        (result_packets),
    .set_enable            (set_enable),
    .corr_count            (corr_count),
    .uncorr_count          (uncorr_count),
    .last_fail_id          (last_fail_id),
    .last_fail_valid       (last_fail_valid)
  );

  // core-domain control
  logic [3:0]   cmd_valid;
  logic         cmd_clear;
  logic [1:0]   cmd_bank;
  logic [7:0]   cmd_addr;
  logic [3:0]   rsp_valid;
  logic [127:0] rsp_data;
  logic         inj_valid;
  logic [3:0]   inj_select;
  logic [1:0]   inj_bank;
  logic [7:0]   inj_addr;
  logic [14:0]  inj_bits;
  logic [3:0]   inj_armed;
  logic [15:0]  ecc_corr;
  logic [15:0]  ecc_uncorr;
  logic [7:0]   ecc_fail_bank;
  logic [31:0]  ecc_fail_addr;
  logic [3:0]   init_done;

  acct_core_ctl u_core_ctl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ctl_rst_n             (ctl_sync_rst_n),
    .scan_en               (scan_en),
    .command_request       (command_request),
    .command_index         (command_index),
    .command_clear         (command_clear),
    .set_enable_write      (set_enable_write),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .corr_count_clear      (corr_count_clear),
    .uncorr_count_clear    (uncorr_count_clear),
    .injection_arm         (injection_arm),
    .injection_target      (injection_target),
    .injection_bits        (injection_bits),
    .core_ready            (core_ready),
    .injection_armed       (injection_armed),
    .uncorr_event          (uncorr_event),
    .command_busy          (command_busy),
    .command_done          (command_done),
    .command_error         (command_error),
    .command_corrected     (command_corrected),
    .command_uncorrectable (command_uncorrectable),
    .result_bytes          (result_bytes),
    .result_packets        (result_packets),
    .set_enable            (set_enable),
    .corr_count            (corr_count),
    .uncorr_count          (uncorr_count),
    .last_fail_id          (last_fail_id),
    .last_fail_valid       (last_fail_valid),
    .cmd_valid             (cmd_valid),
    .cmd_clear             (cmd_clear),
    .cmd_bank              (cmd_bank),
    .cmd_addr              (cmd_addr),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .inj_valid             (inj_valid),
    .inj_select            (inj_select),
    .inj_bank              (inj_bank),
    .inj_addr              (inj_addr),
    .inj_bits              (inj_bits),
    .inj_armed             (inj_armed),
    .ecc_corr              (ecc_corr),
    .ecc_uncorr            (ecc_uncorr),
    .ecc_fail_bank         (ecc_fail_bank),
    .ecc_fail_addr         (ecc_fail_addr),
    .init_done             (init_done)
  );

  // descriptor FIFO
  logic         pkt_valid;
  logic         pkt_ready;
  logic [255:0] pkt_bitstring;
  logic [3:0]   pkt_si;
  logic [13:0]  pkt_len;

  acct_desc_fifo u_desc_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_bitstring (desc_bitstring),
    .desc_si        (desc_si),
    .desc_len       (desc_len),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_bitstring  (pkt_bitstring),
    .pkt_si         (pkt_si),
    .pkt_len        (pkt_len)
  );

  // compactor
  logic                         grp_valid;
  logic                         grp_ready;
  logic [COMPACT_WIDTH-1:0]     grp_lane_valid;
  logic [8*COMPACT_WIDTH-1:0]   grp_lane_index;
  logic [3:0]                   grp_si;
  logic [13:0]                  grp_len;

  acct_compactor u_compactor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .set_enable     (set_enable),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_bitstring  (pkt_bitstring),
    .pkt_si         (pkt_si),
    .pkt_len        (pkt_len),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_lane_valid (grp_lane_valid),
    .grp_lane_index (grp_lane_index),
    .grp_si         (grp_si),
    .grp_len        (grp_len)
  );

  // distributor
  logic [15:0]                  credit;
  logic [4*COMPACT_WIDTH-1:0]   lane_valid;
  logic [6*COMPACT_WIDTH-1:0]   lane_index;
  logic [3:0]                   lane_si;
  logic [13:0]                  lane_len;

  acct_distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_lane_valid (grp_lane_valid),
    .grp_lane_index (grp_lane_index),
    .grp_si         (grp_si),
    .grp_len        (grp_len),
    .credit         (credit),
    .lane_valid     (lane_valid),
    .lane_index     (lane_index),
    .lane_si        (lane_si),
    .lane_len       (lane_len)
  );

  // channel relays and partitions
  logic [4*COMPACT_WIDTH-1:0]   part_lane_valid;
  logic [24*COMPACT_WIDTH-1:0]  part_lane_index;
  logic [15:0]                  part_lane_si;
  logic [55:0]                  part_lane_len;
  logic [15:0]                  part_credit;

  // partition 0
  acct_lane_relay u_relay0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_rst_n      (part_rst_n[0]),
    .in_lane_valid  (lane_valid[0 +: COMPACT_WIDTH]),
    .in_lane_index  (lane_index),
    .in_lane_si     (lane_si),
    .in_lane_len    (lane_len),
    .out_lane_valid (part_lane_valid[0 +: COMPACT_WIDTH]),
    .out_lane_index (part_lane_index[0 +: 6*COMPACT_WIDTH]),
    .out_lane_si    (part_lane_si[0 +: 4]),
    .out_lane_len   (part_lane_len[0 +: 14]),
    .in_credit      (part_credit[0 +: 4]),
    .out_credit     (credit[0 +: 4])
  );

  acct_partition u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .lane_valid    (part_lane_valid[0 +: COMPACT_WIDTH]),
    .lane_index    (part_lane_index[0 +: 6*COMPACT_WIDTH]),
    .lane_si       (part_lane_si[0 +: 4]),
    .lane_len      (part_lane_len[0 +: 14]),
    .credit        (part_credit[0 +: 4]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_clear     (cmd_clear),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .rsp_valid     (rsp_valid[0]),
    .rsp_data      (rsp_data[0 +: 32]),
    .inj_valid     (inj_valid),
    .inj_select    (inj_select[0]),
    .inj_bank      (inj_bank),
    .inj_addr      (inj_addr),
    .inj_bits      (inj_bits),
    .inj_armed     (inj_armed[0]),
    .ecc_corr      (ecc_corr[0 +: 4]),
    .ecc_uncorr    (ecc_uncorr[0 +: 4]),
    .ecc_fail_bank (ecc_fail_bank[0 +: 2]),
    .ecc_fail_addr (ecc_fail_addr[0 +: 8]),
    .init_done     (init_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: PART_SCAN_CHAINS])
  );

  // partition 1
  acct_lane_relay u_relay1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_rst_n      (part_rst_n[1]),
    .in_lane_valid  (lane_valid[COMPACT_WIDTH*1 +: COMPACT_WIDTH]),
    .in_lane_index  (lane_index),
    .in_lane_si     (lane_si),
    .in_lane_len    (lane_len),
    .out_lane_valid (part_lane_valid[COMPACT_WIDTH*1 +: COMPACT_WIDTH]),
    .out_lane_index (part_lane_index[6*COMPACT_WIDTH*1 +: 6*COMPACT_WIDTH]),
    .out_lane_si    (part_lane_si[4*1 +: 4]),
    .out_lane_len   (part_lane_len[14*1 +: 14]),
    .in_credit      (part_credit[4*1 +: 4]),
    .out_credit     (credit[4*1 +: 4])
  );

  acct_partition u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .lane_valid    (part_lane_valid[COMPACT_WIDTH*1 +: COMPACT_WIDTH]),
    .lane_index    (part_lane_index[6*COMPACT_WIDTH*1 +: 6*COMPACT_WIDTH]),
    .lane_si       (part_lane_si[4*1 +: 4]),
    .lane_len      (part_lane_len[14*1 +: 14]),
    .credit        (part_credit[4*1 +: 4]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_clear     (cmd_clear),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .rsp_valid     (rsp_valid[1]),
    .rsp_data      (rsp_data[32*1 +: 32]),
    .inj_valid     (inj_valid),
    .inj_select    (inj_select[1]),
    .inj_bank      (inj_bank),
    .inj_addr      (inj_addr),
    .inj_bits      (inj_bits),
    .inj_armed     (inj_armed[1]),
    .ecc_corr      (ecc_corr[4*1 +: 4]),
    .ecc_uncorr    (ecc_uncorr[4*1 +: 4]),
    .ecc_fail_bank (ecc_fail_bank[2*1 +: 2]),
    .ecc_fail_addr (ecc_fail_addr[8*1 +: 8]),
    .init_done     (init_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS])
  );

  // partition 2
  acct_lane_relay u_relay2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_rst_n      (part_rst_n[2]),
    .in_lane_valid  (lane_valid[COMPACT_WIDTH*2 +: COMPACT_WIDTH]),
    .in_lane_index  (lane_index),
    .in_lane_si     (lane_si),
    .in_lane_len    (lane_len),
    .out_lane_valid (part_lane_valid[COMPACT_WIDTH*2 +: COMPACT_WIDTH]),
    .out_lane_index (part_lane_index[6*COMPACT_WIDTH*2 +: 6*COMPACT_WIDTH]),
    .out_lane_si    (part_lane_si[4*2 +: 4]),
    .out_lane_len   (part_lane_len[14*2 +: 14]),
    .in_credit      (part_credit[4*2 +: 4]),
    .out_credit     (credit[4*2 +: 4])
  );

  acct_partition u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .lane_valid    (part_lane_valid[COMPACT_WIDTH*2 +: COMPACT_WIDTH]),
    .lane_index    (part_lane_index[6*COMPACT_WIDTH*2 +: 6*COMPACT_WIDTH]),
    .lane_si       (part_lane_si[4*2 +: 4]),
    .lane_len      (part_lane_len[14*2 +: 14]),
    .credit        (part_credit[4*2 +: 4]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_clear     (cmd_clear),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .rsp_valid     (rsp_valid[2]),
    .rsp_data      (rsp_data[32*2 +: 32]),
    .inj_valid     (inj_valid),
    .inj_select    (inj_select[2]),
    .inj_bank      (inj_bank),
    .inj_addr      (inj_addr),
    .inj_bits      (inj_bits),
    .inj_armed     (inj_armed[2]),
    .ecc_corr      (ecc_corr[4*2 +: 4]),
    .ecc_uncorr    (ecc_uncorr[4*2 +: 4]),
    .ecc_fail_bank (ecc_fail_bank[2*2 +: 2]),
    .ecc_fail_addr (ecc_fail_addr[8*2 +: 8]),
    .init_done     (init_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS])
  );

  // partition 3
  acct_lane_relay u_relay3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_rst_n      (part_rst_n[3]),
    .in_lane_valid  (lane_valid[COMPACT_WIDTH*3 +: COMPACT_WIDTH]),
    .in_lane_index  (lane_index),
    .in_lane_si     (lane_si),
    .in_lane_len    (lane_len),
    .out_lane_valid (part_lane_valid[COMPACT_WIDTH*3 +: COMPACT_WIDTH]),
    .out_lane_index (part_lane_index[6*COMPACT_WIDTH*3 +: 6*COMPACT_WIDTH]),
    .out_lane_si    (part_lane_si[4*3 +: 4]),
    .out_lane_len   (part_lane_len[14*3 +: 14]),
    .in_credit      (part_credit[4*3 +: 4]),
    .out_credit     (credit[4*3 +: 4])
  );

  acct_partition u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .lane_valid    (part_lane_valid[COMPACT_WIDTH*3 +: COMPACT_WIDTH]),
    .lane_index    (part_lane_index[6*COMPACT_WIDTH*3 +: 6*COMPACT_WIDTH]),
    .lane_si       (part_lane_si[4*3 +: 4]),
    .lane_len      (part_lane_len[14*3 +: 14]),
    .credit        (part_credit[4*3 +: 4]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_clear     (cmd_clear),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .rsp_valid     (rsp_valid[3]),
    .rsp_data      (rsp_data[32*3 +: 32]),
    .inj_valid     (inj_valid),
    .inj_select    (inj_select[3]),
    .inj_bank      (inj_bank),
    .inj_addr      (inj_addr),
    .inj_bits      (inj_bits),
    .inj_armed     (inj_armed[3]),
    .ecc_corr      (ecc_corr[4*3 +: 4]),
    .ecc_uncorr    (ecc_uncorr[4*3 +: 4]),
    .ecc_fail_bank (ecc_fail_bank[2*3 +: 2]),
    .ecc_fail_addr (ecc_fail_addr[8*3 +: 8]),
    .init_done     (init_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out      (scan_out[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

endmodule
