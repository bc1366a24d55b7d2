// One compactor lane: finds the segment that holds the set bit of rank LANE in the current group
module acct_compactor_lane
  import acct_pkg::*;
#(
  parameter int LANE = 0,
  parameter int SEGMENTS = 32,
  parameter int SEGMENT_BITS = 8
) (
  input  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] bits,
  input  logic [SEGMENTS-1:0]                   offset_negative,
  input  logic [SEGMENTS-1:0]                   offset_small,
  input  logic [SEGMENTS-1:0][2:0]              offset_low,
  output logic [4:0]                            segment,
  output logic [SEGMENT_BITS-1:0]               segment_bits,
  output logic [2:0]                            segment_low
);

  logic [SEGMENTS-1:0] started;
  logic [SEGMENTS-1:0] chosen;

  // segments whose first set bit has a rank at or below this lane
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_started
    if (LANE >= SEGMENT_BITS - 1) begin : g_top_lane
      assign started[s] = offset_negative[s] || offset_small[s];
    end else begin : g_lower_lane
      assign started[s] = offset_negative[s] || (offset_small[s] && (offset_low[s] <= 3'(LANE)));
    end
  end

  // the last started segment holds the bit
  for (genvar s = 0; s < SEGMENTS - 1; s++) begin : g_chosen
    assign chosen[s] = started[s] && !started[s+1];
  end
  assign chosen[SEGMENTS-1] = started[SEGMENTS-1];

  always_comb begin
    segment = '0;
    segment_bits = '0;
    segment_low = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      segment = segment | ({5{chosen[s]}} & 5'(s));
      segment_bits = segment_bits | ({SEGMENT_BITS{chosen[s]}} & bits[s]);
      segment_low = segment_low | ({3{chosen[s]}} & offset_low[s]);
    end
  end

endmodule
