// Set-bit compactor. The count and sum stages give every 8-bit segment of the BitString the rank
// of its first set bit among all set bits. The emit stage keeps each segment's rank less the rank of
// the current group's first lane, and lowers these offsets by W for each group it sends, so every
// lane finds its bit by comparing offsets and the only loop is that countdown. A packet of a
// disabled set or without set bits leaves the count stage and sends nothing.
module acct_compactor
  import acct_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [15:0]                   set_enable,
  input  logic                          pkt_valid,
  input  logic [BITSTRING_BITS-1:0]     pkt_bitstring,
  input  logic [SI_BITS-1:0]            pkt_si,
  input  logic [LEN_BITS-1:0]           pkt_len,
  output logic                          pkt_ready,
  output logic                          grp_valid,
  output logic [COMPACT_WIDTH-1:0]      grp_lane_valid,
  output logic [8*COMPACT_WIDTH-1:0]    grp_lane_index,
  output logic [SI_BITS-1:0]            grp_si,
  output logic [LEN_BITS-1:0]           grp_len,
  input  logic                          grp_ready
);

  localparam int W = COMPACT_WIDTH;
  localparam int SEGMENT_BITS = 8;
  localparam int SEGMENTS = BITSTRING_BITS / SEGMENT_BITS;
  localparam int GROUP_SEGMENTS = 4;
  localparam int GROUPS = SEGMENTS / GROUP_SEGMENTS;
  localparam int RANK_BITS = 9;
  localparam int OFFSET_BITS = RANK_BITS + 1;

  // handshake
  logic count_valid;
  logic count_live;
  logic count_free;
  logic sum_valid;
  logic sum_free;
  logic sum_take;
  logic emit_valid;
  logic emit_last;
  logic emit_fire;
  logic emit_room;
  logic emit_take;
  logic emit_step;
  logic lane_stage_valid;
  logic lane_stage_free;
  logic lane_stage_fire;
  logic group_free;

  assign group_free = !grp_valid || grp_ready;
  assign lane_stage_fire = lane_stage_valid && group_free;
  assign lane_stage_free = !lane_stage_valid || group_free;
  assign emit_fire = emit_valid && lane_stage_free;
  assign emit_room = !emit_valid || (lane_stage_free && emit_last);
  assign emit_take = sum_valid && emit_room;
  assign emit_step = emit_take || emit_fire;
  assign sum_free = !sum_valid || emit_room;
  assign sum_take = count_valid && count_live && sum_free;
  assign count_free = !count_valid || !count_live || sum_free;
  assign pkt_ready = count_free;

  // count stage
  logic                                  count_clk;
  logic [BITSTRING_BITS-1:0]             count_zeros;
  logic [SEGMENTS-1:0][3:0]              count_segment;
  logic [SI_BITS-1:0]                    count_si;
  logic [LEN_BITS-1:0]                   count_len;
  logic [SEGMENTS-1:0][3:0]              segment_count;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment_count
    logic [1:0] pair_count [4];
    logic [2:0] quad_count [2];

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_count[p] = 2'(pkt_bitstring[s*SEGMENT_BITS + 2*p]) + 2'(pkt_bitstring[s*SEGMENT_BITS + 2*p + 1]);
    end

    assign quad_count[0] = 3'(pair_count[0]) + 3'(pair_count[1]);
    assign quad_count[1] = 3'(pair_count[2]) + 3'(pair_count[3]);
    assign segment_count[s] = 4'(quad_count[0]) + 4'(quad_count[1]);
  end

  acct_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (pkt_valid && pkt_ready),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // The count and emit stages hold the BitString inverted. The flip-flops
  // have only an inverted output, so alternating the polarity from stage to
  // stage saves an inverter on every bit.
  always_ff @(posedge count_clk) begin
    count_zeros <= ~pkt_bitstring;
    count_segment <= segment_count;
    count_si <= pkt_si;
    count_len <= pkt_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_live <= 1'b0;
    end else begin
      if (pkt_ready) begin
        count_valid <= pkt_valid;
        count_live <= pkt_valid && set_enable[pkt_si] && (pkt_bitstring != '0);
      end
    end
  end

  // sums inside each group of four segments
  logic [GROUPS-1:0][GROUP_SEGMENTS-1:1][4:0] local_offset;
  logic [GROUPS-1:0][5:0]                     group_total;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [4:0] first_pair;
    logic [4:0] second_pair;

    assign first_pair = 5'(count_segment[4*g]) + 5'(count_segment[4*g+1]);
    assign second_pair = 5'(count_segment[4*g+2]) + 5'(count_segment[4*g+3]);
    assign local_offset[g][1] = 5'(count_segment[4*g]);
    assign local_offset[g][2] = first_pair;
    assign local_offset[g][3] = first_pair + 5'(count_segment[4*g+2]);
    assign group_total[g] = 6'(first_pair) + 6'(second_pair);
  end

  // sum stage
  logic                                       sum_clk;
  logic [BITSTRING_BITS-1:0]                  sum_bits;
  logic [GROUPS-1:0][GROUP_SEGMENTS-1:1][4:0] sum_local_offset;
  logic [GROUPS-1:0][5:0]                     sum_group_total;
  logic [SI_BITS-1:0]                         sum_si;
  logic [LEN_BITS-1:0]                        sum_len;

  acct_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_take),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_bits <= ~count_zeros;
    sum_local_offset <= local_offset;
    sum_group_total <= group_total;
    sum_si <= count_si;
    sum_len <= count_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      if (sum_free) begin
        sum_valid <= sum_take;
      end
    end
  end

  // segment start ranks
  logic [GROUPS-1:0][RANK_BITS-1:0]   group_base;
  logic [RANK_BITS-1:0]               packet_total;
  logic [SEGMENTS-1:0][RANK_BITS-1:0] segment_start;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_base[g] = '0;
      for (int h = 0; h < g; h++) begin
        group_base[g] = group_base[g] + RANK_BITS'(sum_group_total[h]);
      end
    end
  end

  always_comb begin
    packet_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      packet_total = packet_total + RANK_BITS'(sum_group_total[g]);
    end
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_start
    if (s % GROUP_SEGMENTS == 0) begin : g_first
      assign segment_start[s] = group_base[s / GROUP_SEGMENTS];
    end else begin : g_inner
      assign segment_start[s] = group_base[s / GROUP_SEGMENTS]
                              + RANK_BITS'(sum_local_offset[s / GROUP_SEGMENTS][s % GROUP_SEGMENTS]);
    end
  end

  // emit stage
  logic                                  emit_take_clk;
  logic                                  emit_step_clk;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] emit_zeros;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] emit_bits;
  logic [SEGMENTS-1:0][OFFSET_BITS-1:0]  emit_offset;
  logic [RANK_BITS-1:0]                  emit_remaining;
  logic [SI_BITS-1:0]                    emit_si;
  logic [LEN_BITS-1:0]                   emit_len;

  acct_clock_gate u_emit_take_gate (
    .clk       (clk),
    .enable    (emit_take),
    .scan_en   (scan_en),
    .gated_clk (emit_take_clk)
  );

  acct_clock_gate u_emit_step_gate (
    .clk       (clk),
    .enable    (emit_step),
    .scan_en   (scan_en),
    .gated_clk (emit_step_clk)
  );

  always_ff @(posedge emit_take_clk) begin
    emit_zeros <= ~sum_bits;
    emit_si <= sum_si;
    emit_len <= sum_len;
  end

  always_ff @(posedge emit_step_clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (emit_take) begin
        emit_offset[s] <= OFFSET_BITS'(segment_start[s]);
      end else begin
        emit_offset[s] <= emit_offset[s] - OFFSET_BITS'(W);
      end
    end
    if (emit_take) begin
      emit_remaining <= packet_total;
    end else begin
      emit_remaining <= emit_remaining - RANK_BITS'(W);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit_take || (emit_valid && !(emit_fire && emit_last));
    end
  end

  assign emit_last = emit_remaining <= RANK_BITS'(W);
  assign emit_bits = ~emit_zeros;

  // segment of each lane
  logic [SEGMENTS-1:0]                offset_negative;
  logic [SEGMENTS-1:0]                offset_small;
  logic [SEGMENTS-1:0][2:0]           offset_low;
  logic [W-1:0][4:0]                  chosen_segment;
  logic [W-1:0][SEGMENT_BITS-1:0]     chosen_bits;
  logic [W-1:0][2:0]                  chosen_low;
  logic [W-1:0]                       chosen_valid;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_offset
    assign offset_negative[s] = emit_offset[s][OFFSET_BITS-1];
    assign offset_small[s] = (emit_offset[s][OFFSET_BITS-1:3] == '0);
    assign offset_low[s] = emit_offset[s][2:0];
  end

  for (genvar k = 0; k < W; k++) begin : g_lane
    acct_compactor_lane #(
      .LANE         (k),
      .SEGMENTS     (SEGMENTS),
      .SEGMENT_BITS (SEGMENT_BITS)
    ) u_lane (
      .bits            (emit_bits),
      .offset_negative (offset_negative),
      .offset_small    (offset_small),
      .offset_low      (offset_low),
      .segment         (chosen_segment[k]),
      .segment_bits    (chosen_bits[k]),
      .segment_low     (chosen_low[k])
    );

    assign chosen_valid[k] = emit_remaining > RANK_BITS'(k);
  end

  // lane stage
  logic                               lane_stage_clk;
  logic [W-1:0][4:0]                  lane_segment;
  logic [W-1:0][SEGMENT_BITS-1:0]     lane_bits;
  logic [W-1:0][2:0]                  lane_low;
  logic [W-1:0]                       lane_valid;
  logic [SI_BITS-1:0]                 lane_si;
  logic [LEN_BITS-1:0]                lane_len;
  logic [W-1:0][7:0]                  lane_index;

  acct_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (emit_fire),
    .scan_en   (scan_en),
    .gated_clk (lane_stage_clk)
  );

  always_ff @(posedge lane_stage_clk) begin
    lane_segment <= chosen_segment;
    lane_bits <= chosen_bits;
    lane_low <= chosen_low;
    lane_valid <= chosen_valid;
    lane_si <= emit_si;
    lane_len <= emit_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_stage_valid <= 1'b0;
    end else begin
      if (lane_stage_free) begin
        lane_stage_valid <= emit_fire;
      end
    end
  end

  for (genvar k = 0; k < W; k++) begin : g_pick
    acct_compactor_pick #(
      .LANE         (k),
      .SEGMENT_BITS (SEGMENT_BITS)
    ) u_pick (
      .segment_bits (lane_bits[k]),
      .segment_low  (lane_low[k]),
      .position     (lane_index[k][2:0])
    );

    assign lane_index[k][7:3] = lane_segment[k];
  end

  // group output
  logic group_clk;

  acct_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (lane_stage_fire),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    grp_lane_valid <= lane_valid;
    grp_lane_index <= lane_index;
    grp_si <= lane_si;
    grp_len <= lane_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= lane_stage_fire || (grp_valid && !grp_ready);
    end
  end

endmodule
