// North-edge input registers of the partition
module acct_lane_input
  import acct_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic [COMPACT_WIDTH-1:0]                 lane_valid,
  input  logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index,
  input  logic [SI_BITS-1:0]                       lane_si,
  input  logic [LEN_BITS-1:0]                      lane_len,
  input  logic                                     cmd_valid,
  input  logic                                     cmd_clear,
  input  logic [1:0]                               cmd_bank,
  input  logic [7:0]                               cmd_addr,
  input  logic                                     inj_valid,
  input  logic                                     inj_select,
  input  logic [1:0]                               inj_bank,
  input  logic [7:0]                               inj_addr,
  input  logic [14:0]                              inj_bits,
  output logic [COMPACT_WIDTH-1:0]                 lane_valid_q,
  output logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index_q,
  output logic [SI_BITS-1:0]                       lane_si_q,
  output logic [LEN_BITS-1:0]                      lane_len_q,
  output logic                                     cmd_valid_q,
  output logic                                     cmd_clear_q,
  output logic [1:0]                               cmd_bank_q,
  output logic [7:0]                               cmd_addr_q,
  output logic                                     inj_valid_q,
  output logic                                     inj_select_q,
  output logic [1:0]                               inj_bank_q,
  output logic [7:0]                               inj_addr_q,
  output logic [14:0]                              inj_bits_q
);

  // valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= '0;
      cmd_valid_q <= 1'b0;
      inj_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      cmd_valid_q <= cmd_valid;
      inj_valid_q <= inj_valid;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    lane_index_q <= lane_index;
    lane_si_q <= lane_si;
    lane_len_q <= lane_len;
    cmd_clear_q <= cmd_clear;
    cmd_bank_q <= cmd_bank;
    cmd_addr_q <= cmd_addr;
    inj_select_q <= inj_select;
    inj_bank_q <= inj_bank;
    inj_addr_q <= inj_addr;
    inj_bits_q <= inj_bits;
  end

endmodule
