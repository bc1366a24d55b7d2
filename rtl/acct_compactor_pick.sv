// One compactor lane, second step: the position of the wanted set bit inside its segment
module acct_compactor_pick #(
  parameter int LANE = 0,
  parameter int SEGMENT_BITS = 8
) (
  input  logic [SEGMENT_BITS-1:0] segment_bits,
  input  logic [2:0]              segment_low,
  output logic [2:0]              position
);

  logic [2:0]              wanted_rank;
  logic [SEGMENT_BITS-1:0] hit;

  // Offsets below zero wrap in three bits, which still gives the right local
  // rank because a segment holds at most eight set bits.
  assign wanted_rank = 3'(LANE) - segment_low;

  // set bits below each position
  for (genvar u = 0; u < SEGMENT_BITS; u++) begin : g_hit
    logic [2:0] below;

    always_comb begin
      below = '0;
      for (int v = 0; v < u; v++) begin
        below = below + 3'(segment_bits[v]);
      end
    end

    assign hit[u] = segment_bits[u] && (below == wanted_rank);
  end

  always_comb begin
    position = '0;
    for (int u = 0; u < SEGMENT_BITS; u++) begin
      position = position | ({3{hit[u]}} & 3'(u));
    end
  end

endmodule
