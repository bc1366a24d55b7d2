// Lane distributor with credit flow control towards the sixteen bank queues.
// A lane group from the compactor waits in the hold stage together with its per-bank
// demand, counted on the way in. It issues when every bank queue has credit for its
// demand, and the credit counters close their loop within the cycle of the issue.
module acct_distributor
  import acct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  grp_valid,
  input  logic [COMPACT_WIDTH-1:0]              grp_lane_valid,
  input  logic [8*COMPACT_WIDTH-1:0]            grp_lane_index,
  input  logic [SI_BITS-1:0]                    grp_si,
  input  logic [LEN_BITS-1:0]                   grp_len,
  output logic                                  grp_ready,
  input  logic [PARTITIONS*BANKS-1:0]           credit,
  output logic [PARTITIONS*COMPACT_WIDTH-1:0]   lane_valid,
  output logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index,
  output logic [SI_BITS-1:0]                    lane_si,
  output logic [LEN_BITS-1:0]                   lane_len
);

  localparam int W = COMPACT_WIDTH;
  localparam int QUEUES = PARTITIONS * BANKS;
  localparam int CREDIT_BITS = 5;
  localparam int DEMAND_BITS = 4;

  logic [W-1:0][7:0] group_index;
  logic              issue;

  assign group_index = grp_lane_index;

  // per-bank demand of the arriving group
  logic [QUEUES-1:0][DEMAND_BITS-1:0] demand;
  logic [PARTITIONS-1:0][W-1:0]       partition_valid;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      demand[q] = '0;
      for (int k = 0; k < W; k++) begin
        if (grp_lane_valid[k] && ({group_index[k][1:0], group_index[k][3:2]} == 4'(q))) begin
          demand[q] = demand[q] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < W; k++) begin
        partition_valid[p][k] = grp_lane_valid[k] && (group_index[k][1:0] == 2'(p));
      end
    end
  end

  // hold stage
  logic                                hold_valid;
  logic [QUEUES-1:0][DEMAND_BITS-1:0]  hold_demand;
  logic [PARTITIONS-1:0][W-1:0]        hold_partition_valid;
  logic [W-1:0][LANE_INDEX_BITS-1:0]   hold_index;
  logic [SI_BITS-1:0]                  hold_si;
  logic [LEN_BITS-1:0]                 hold_len;

  assign grp_ready = !hold_valid || issue;

  always_ff @(posedge clk) begin
    if (grp_ready) begin
      hold_demand <= demand;
      hold_partition_valid <= partition_valid;
      for (int k = 0; k < W; k++) begin
        hold_index[k] <= group_index[k][7:2];
      end
      hold_si <= grp_si;
      hold_len <= grp_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= grp_valid || (hold_valid && !issue);
    end
  end

  // credit counters
  logic [QUEUES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [QUEUES-1:0]                  room;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign room[q] = credit_count[q] >= CREDIT_BITS'(hold_demand[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[q] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit_count[q] <= credit_count[q]
                         - (issue ? CREDIT_BITS'(hold_demand[q]) : '0)
                         + CREDIT_BITS'(credit[q]);
      end
    end
  end

  assign issue = hold_valid && (&room);

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= issue ? hold_partition_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= hold_index;
    lane_si <= hold_si;
    lane_len <= hold_len;
  end

endmodule
