// Register stage in the channel for one partition's lanes and credits
module acct_lane_relay
  import acct_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  output logic                                     out_rst_n,
  input  logic [COMPACT_WIDTH-1:0]                 in_lane_valid,
  input  logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] in_lane_index,
  input  logic [SI_BITS-1:0]                       in_lane_si,
  input  logic [LEN_BITS-1:0]                      in_lane_len,
  output logic [COMPACT_WIDTH-1:0]                 out_lane_valid,
  output logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] out_lane_index,
  output logic [SI_BITS-1:0]                       out_lane_si,
  output logic [LEN_BITS-1:0]                      out_lane_len,
  input  logic [BANKS-1:0]                         in_credit,
  output logic [BANKS-1:0]                         out_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_lane_valid <= '0;
      out_credit <= '0;
    end else begin
      out_lane_valid <= in_lane_valid;
      out_credit <= in_credit;
    end
  end

  // reset copy for the partition, so that its wire starts in the channel
  always_ff @(posedge clk) begin
    out_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    out_lane_index <= in_lane_index;
    out_lane_si <= in_lane_si;
    out_lane_len <= in_lane_len;
  end

endmodule
