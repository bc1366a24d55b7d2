// Counter partition: four banks of 256 counter words with their update queues.
// Lane updates are registered at the north edge and queued per bank, and each bank runs a
// read-modify-write pipeline on its own SRAM, one operation every other cycle. Commands
// take the next read slot of their bank and return their result as four beats.
module acct_partition
  import acct_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [COMPACT_WIDTH-1:0]                 lane_valid,
  input  logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index,
  input  logic [SI_BITS-1:0]                       lane_si,
  input  logic [LEN_BITS-1:0]                      lane_len,
  output logic [BANKS-1:0]                         credit,
  input  logic                                     cmd_valid,
  input  logic                                     cmd_clear,
  input  logic [1:0]                               cmd_bank,
  input  logic [7:0]                               cmd_addr,
  output logic                                     rsp_valid,
  output logic [31:0]                              rsp_data,
  input  logic                                     inj_valid,
  input  logic                                     inj_select,
  input  logic [1:0]                               inj_bank,
  input  logic [7:0]                               inj_addr,
  input  logic [14:0]                              inj_bits,
  output logic                                     inj_armed,
  output logic [BANKS-1:0]                         ecc_corr,
  output logic [BANKS-1:0]                         ecc_uncorr,
  output logic [1:0]                               ecc_fail_bank,
  output logic [7:0]                               ecc_fail_addr,
  output logic                                     init_done,
  input  logic                                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0]              scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // Local reset register. It is no synchronizer, since rst_n comes registered
  // from the relay stage, so it sits on a scan chain and needs no bypass.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // north-edge registers
  logic [COMPACT_WIDTH-1:0]                 lane_valid_q;
  logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index_q;
  logic [SI_BITS-1:0]                       lane_si_q;
  logic [LEN_BITS-1:0]                      lane_len_q;
  logic                                     cmd_valid_q;
  logic                                     cmd_clear_q;
  logic [1:0]                               cmd_bank_q;
  logic [7:0]                               cmd_addr_q;
  logic                                     inj_valid_q;
  logic                                     inj_select_q;
  logic [1:0]                               inj_bank_q;
  logic [7:0]                               inj_addr_q;
  logic [14:0]                              inj_bits_q;

  acct_lane_input u_lane_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_si      (lane_si),
    .lane_len     (lane_len),
    .cmd_valid    (cmd_valid),
    .cmd_clear    (cmd_clear),
    .cmd_bank     (cmd_bank),
    .cmd_addr     (cmd_addr),
    .inj_valid    (inj_valid),
    .inj_select   (inj_select),
    .inj_bank     (inj_bank),
    .inj_addr     (inj_addr),
    .inj_bits     (inj_bits),
    .lane_valid_q (lane_valid_q),
    .lane_index_q (lane_index_q),
    .lane_si_q    (lane_si_q),
    .lane_len_q   (lane_len_q),
    .cmd_valid_q  (cmd_valid_q),
    .cmd_clear_q  (cmd_clear_q),
    .cmd_bank_q   (cmd_bank_q),
    .cmd_addr_q   (cmd_addr_q),
    .inj_valid_q  (inj_valid_q),
    .inj_select_q (inj_select_q),
    .inj_bank_q   (inj_bank_q),
    .inj_addr_q   (inj_addr_q),
    .inj_bits_q   (inj_bits_q)
  );

  // bank results
  logic [BANKS-1:0]                        event_corr;
  logic [BANKS-1:0]                        event_uncorr;
  logic [BANKS-1:0][7:0]                   event_addr;
  logic [BANKS-1:0]                        command_done;
  logic [BANKS-1:0][BYTE_COUNT_BITS-1:0]   command_bytes;
  logic [BANKS-1:0][PACKET_COUNT_BITS-1:0] command_packets;
  logic [BANKS-1:0]                        command_corr;
  logic [BANKS-1:0]                        command_uncorr;
  logic [BANKS-1:0]                        sweep_done;
  logic [BANKS-1:0]                        inject_taken;
  logic                                    inject_armed;
  logic [1:0]                              inject_bank;
  logic [7:0]                              inject_addr;
  logic [14:0]                             inject_bits;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 queue_pop;
    logic                 queue_nonempty;
    logic [7:0]           queue_head_addr;
    logic [LEN_BITS-1:0]  queue_head_len;
    logic                 read_phase;
    logic                 issue_valid;
    logic                 issue_command;
    logic                 issue_clear;
    logic [7:0]           issue_addr;
    logic [LEN_BITS-1:0]  issue_len;
    logic                 sweep_valid;
    logic [7:0]           sweep_addr;
    logic                 ram_ce;
    logic                 ram_we;
    logic [7:0]           ram_addr;
    logic [WORD_BITS-1:0] ram_write_data;
    logic [WORD_BITS-1:0] ram_read_data;

    acct_bank_queue #(
      .BANK (2'(b))
    ) u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .lane_valid (lane_valid_q),
      .lane_index (lane_index_q),
      .lane_si    (lane_si_q),
      .lane_len   (lane_len_q),
      .pop        (queue_pop),
      .nonempty   (queue_nonempty),
      .head_addr  (queue_head_addr),
      .head_len   (queue_head_len),
      .credit     (credit[b])
    );

    acct_bank_sched #(
      .BANK (2'(b))
    ) u_sched (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .cmd_valid       (cmd_valid_q),
      .cmd_clear       (cmd_clear_q),
      .cmd_bank        (cmd_bank_q),
      .cmd_addr        (cmd_addr_q),
      .queue_nonempty  (queue_nonempty),
      .queue_head_addr (queue_head_addr),
      .queue_head_len  (queue_head_len),
      .queue_pop       (queue_pop),
      .read_phase      (read_phase),
      .issue_valid     (issue_valid),
      .issue_command   (issue_command),
      .issue_clear     (issue_clear),
      .issue_addr      (issue_addr),
      .issue_len       (issue_len),
      .sweep_valid     (sweep_valid),
      .sweep_addr      (sweep_addr),
      .sweep_done      (sweep_done[b])
    );

    acct_bank_rmw #(
      .BANK (2'(b))
    ) u_rmw (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .read_phase      (read_phase),
      .issue_valid     (issue_valid),
      .issue_command   (issue_command),
      .issue_clear     (issue_clear),
      .issue_addr      (issue_addr),
      .issue_len       (issue_len),
      .sweep_valid     (sweep_valid),
      .sweep_addr      (sweep_addr),
      .inject_armed    (inject_armed),
      .inject_bank     (inject_bank),
      .inject_addr     (inject_addr),
      .inject_bits     (inject_bits),
      .inject_taken    (inject_taken[b]),
      .ram_ce          (ram_ce),
      .ram_we          (ram_we),
      .ram_addr        (ram_addr),
      .ram_write_data  (ram_write_data),
      .ram_read_data   (ram_read_data),
      .event_corr      (event_corr[b]),
      .event_uncorr    (event_uncorr[b]),
      .event_addr      (event_addr[b]),
      .command_done    (command_done[b]),
      .command_bytes   (command_bytes[b]),
      .command_packets (command_packets[b]),
      .command_corr    (command_corr[b]),
      .command_uncorr  (command_uncorr[b])
    );

    acct_counter_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // results, ECC events and injection
  acct_part_response u_response (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .event_corr      (event_corr),
    .event_uncorr    (event_uncorr),
    .event_addr      (event_addr),
    .command_done    (command_done),
    .command_bytes   (command_bytes),
    .command_packets (command_packets),
    .command_corr    (command_corr),
    .command_uncorr  (command_uncorr),
    .sweep_done      (sweep_done),
    .inj_valid       (inj_valid_q),
    .inj_select      (inj_select_q),
    .inj_bank        (inj_bank_q),
    .inj_addr        (inj_addr_q),
    .inj_bits        (inj_bits_q),
    .inject_taken    (inject_taken),
    .inject_armed    (inject_armed),
    .inject_bank     (inject_bank),
    .inject_addr     (inject_addr),
    .inject_bits     (inject_bits),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .ecc_corr        (ecc_corr),
    .ecc_uncorr      (ecc_uncorr),
    .ecc_fail_bank   (ecc_fail_bank),
    .ecc_fail_addr   (ecc_fail_addr),
    .init_done       (init_done)
  );

  assign inj_armed = inject_armed;

endmodule
