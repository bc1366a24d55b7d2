// Command result beats, ECC event outputs and the injection target of the partition.
// A finished command is captured from its bank in the cycle after its merge and sent as
// four beats. The armed injection is held here until one bank writes the target word.
module acct_part_response
  import acct_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,
  input  logic [BANKS-1:0]                        event_corr,
  input  logic [BANKS-1:0]                        event_uncorr,
  input  logic [BANKS-1:0][7:0]                   event_addr,
  input  logic [BANKS-1:0]                        command_done,
  input  logic [BANKS-1:0][BYTE_COUNT_BITS-1:0]   command_bytes,
  input  logic [BANKS-1:0][PACKET_COUNT_BITS-1:0] command_packets,
  input  logic [BANKS-1:0]                        command_corr,
  input  logic [BANKS-1:0]                        command_uncorr,
  input  logic [BANKS-1:0]                        sweep_done,
  input  logic                                    inj_valid,
  input  logic                                    inj_select,
  input  logic [1:0]                              inj_bank,
  input  logic [7:0]                              inj_addr,
  input  logic [14:0]                             inj_bits,
  input  logic [BANKS-1:0]                        inject_taken,
  output logic                                    inject_armed,
  output logic [1:0]                              inject_bank,
  output logic [7:0]                              inject_addr,
  output logic [14:0]                             inject_bits,
  output logic                                    rsp_valid,
  output logic [31:0]                             rsp_data,
  output logic [BANKS-1:0]                        ecc_corr,
  output logic [BANKS-1:0]                        ecc_uncorr,
  output logic [1:0]                              ecc_fail_bank,
  output logic [7:0]                              ecc_fail_addr,
  output logic                                    init_done
);

  // result of the finishing command
  logic                         capture;
  logic [BYTE_COUNT_BITS-1:0]   result_bytes;
  logic [PACKET_COUNT_BITS-1:0] result_packets;
  logic                         result_corr;
  logic                         result_uncorr;

  assign capture = |command_done;

  always_comb begin
    result_bytes = '0;
    result_packets = '0;
    result_corr = 1'b0;
    result_uncorr = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      result_bytes = result_bytes | ({BYTE_COUNT_BITS{command_done[b]}} & command_bytes[b]);
      result_packets = result_packets | ({PACKET_COUNT_BITS{command_done[b]}} & command_packets[b]);
      result_corr = result_corr || (command_done[b] && command_corr[b]);
      result_uncorr = result_uncorr || (command_done[b] && command_uncorr[b]);
    end
  end

  // beats 1 to 3 wait here
  logic [31:0]                  held_bytes_high;
  logic [PACKET_COUNT_BITS-1:0] held_packets;
  logic                         held_corr;
  logic                         held_uncorr;
  logic                         result_clk;

  acct_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    held_bytes_high <= result_bytes[63:32];
    held_packets <= result_packets;
    held_corr <= result_corr;
    held_uncorr <= result_uncorr;
  end

  // beats
  logic [1:0] next_beat;
  logic       more_beats;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      next_beat <= '0;
      more_beats <= 1'b0;
    end else if (capture) begin
      rsp_valid <= 1'b1;
      next_beat <= 2'd1;
      more_beats <= 1'b1;
    end else if (more_beats) begin
      rsp_valid <= 1'b1;
      next_beat <= next_beat + 2'd1;
      more_beats <= (next_beat != 2'd3);
    end else begin
      rsp_valid <= 1'b0;
    end
  end

  // beat data, clocked only while beats go out
  logic beat_clk;

  acct_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (!reset_n || capture || more_beats),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!reset_n) begin
      rsp_data <= '0;
    end else if (capture) begin
      rsp_data <= result_bytes[31:0];
    end else begin
      case (next_beat)
        2'd1: rsp_data <= held_bytes_high;
        2'd2: rsp_data <= held_packets[31:0];
        default: rsp_data <= {14'd0, held_uncorr, held_corr, held_packets[47:32]};
      endcase
    end
  end

  // ECC events, lowest failing counter index first
  logic [1:0] fail_bank;
  logic [9:0] fail_index;
  logic       fail_found;

  always_comb begin
    fail_bank = '0;
    fail_index = '1;
    fail_found = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (event_uncorr[b] && (!fail_found || {event_addr[b], 2'(b)} < fail_index)) begin
        fail_bank = 2'(b);
        fail_index = {event_addr[b], 2'(b)};
        fail_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ecc_corr <= '0;
      ecc_uncorr <= '0;
      ecc_fail_bank <= '0;
      ecc_fail_addr <= '0;
    end else begin
      ecc_corr <= event_corr;
      ecc_uncorr <= event_uncorr;
      if (|event_uncorr) begin
        ecc_fail_bank <= fail_bank;
        ecc_fail_addr <= event_addr[fail_bank];
      end
    end
  end

  // injection target; a new arm replaces the old one even in the cycle it is taken
  logic target_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (inj_valid) begin
      inject_armed <= inj_select;
    end else if (|inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  acct_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (inj_valid),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always_ff @(posedge target_clk) begin
    inject_bank <= inj_bank;
    inject_addr <= inj_addr;
    inject_bits <= inj_bits;
  end

  // init sweep end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &sweep_done;
    end
  end

  // The checks below hold once reset has acted, also from a random start, so
  // they wait for the first reset. Only the checks read this flag.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one command at a time
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) capture |-> ((command_done & (command_done - 1'b1)) == '0) && !more_beats);

endmodule
