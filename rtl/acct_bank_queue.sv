// Update queue of one counter bank.
// Every lane whose bank field names this bank is written at the tail in lane order, up to
// COMPACT_WIDTH entries a cycle, and the scheduler pops the head one entry at a time. Each
// pop returns one credit to the distributor, which never sends more entries than it holds
// credits for.
module acct_bank_queue
  import acct_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic [COMPACT_WIDTH-1:0]                 lane_valid,
  input  logic [LANE_INDEX_BITS*COMPACT_WIDTH-1:0] lane_index,
  input  logic [SI_BITS-1:0]                       lane_si,
  input  logic [LEN_BITS-1:0]                      lane_len,
  input  logic                                     pop,
  output logic                                     nonempty,
  output logic [7:0]                               head_addr,
  output logic [LEN_BITS-1:0]                      head_len,
  output logic                                     credit
);

  localparam int LANES = COMPACT_WIDTH;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS = SI_BITS + 4 + LEN_BITS;

  // pointers carry a wrap bit, so occupancy needs no counter of its own
  logic [POINTER_BITS:0] head;
  logic [POINTER_BITS:0] tail;
  logic [POINTER_BITS:0] count;

  // lanes for this bank and their tail positions
  logic [LANES-1:0]        match;
  logic [POINTER_BITS-1:0] position [LANES];
  logic [POINTER_BITS:0]   enqueue_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      match[k] = lane_valid[k] && (lane_index[LANE_INDEX_BITS*k +: 2] == BANK);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      position[k] = tail[POINTER_BITS-1:0];
      for (int j = 0; j < k; j++) begin
        position[k] = position[k] + POINTER_BITS'(match[j]);
      end
    end
  end

  always_comb begin
    enqueue_count = '0;
    for (int k = 0; k < LANES; k++) begin
      enqueue_count = enqueue_count + (POINTER_BITS+1)'(match[k]);
    end
  end

  // entry write selects
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [3:0]             entry_addr [QUEUE_DEPTH];
  logic                   lane_select;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_write[e] = 1'b0;
      entry_addr[e] = '0;
      for (int k = 0; k < LANES; k++) begin
        lane_select = match[k] && (position[k] == POINTER_BITS'(e));
        entry_write[e] = entry_write[e] || lane_select;
        entry_addr[e] = entry_addr[e] | ({4{lane_select}} & lane_index[LANE_INDEX_BITS*k+2 +: 4]);
      end
    end
  end

  // entries
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    acct_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {lane_si, entry_addr[e], lane_len};
    end

    assign entry[e] = stored;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      credit <= 1'b0;
    end else begin
      head <= head + (POINTER_BITS+1)'(pop);
      tail <= tail + enqueue_count;
      credit <= pop;
    end
  end

  assign count = tail - head;
  assign nonempty = (tail != head);
  assign head_addr = entry[head[POINTER_BITS-1:0]][ENTRY_BITS-1 -: 8];
  assign head_len = entry[head[POINTER_BITS-1:0]][LEN_BITS-1:0];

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

  // credit checks
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) count <= (POINTER_BITS+1)'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) pop |-> nonempty);

endmodule
