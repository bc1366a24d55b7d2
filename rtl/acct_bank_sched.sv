// Slot scheduler of one counter bank.
// After reset the bank writes zero to all its words, one a cycle. From then on a phase bit
// splits the cycles into read slots and write slots, and each read slot issues the command
// register if it is full, else the head of the update queue. A command returns no credit.
module acct_bank_sched
  import acct_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                cmd_valid,
  input  logic                cmd_clear,
  input  logic [1:0]          cmd_bank,
  input  logic [7:0]          cmd_addr,
  input  logic                queue_nonempty,
  input  logic [7:0]          queue_head_addr,
  input  logic [LEN_BITS-1:0] queue_head_len,
  output logic                queue_pop,
  output logic                read_phase,
  output logic                issue_valid,
  output logic                issue_command,
  output logic                issue_clear,
  output logic [7:0]          issue_addr,
  output logic [LEN_BITS-1:0] issue_len,
  output logic                sweep_valid,
  output logic [7:0]          sweep_addr,
  output logic                sweep_done
);

  // init sweep, clocked only until it ends
  logic sweep_clk;

  acct_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (!reset_n || sweep_valid),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b1;
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_valid) begin
      sweep_valid <= (sweep_addr != 8'hFF);
      sweep_addr <= sweep_addr + 8'd1;
      sweep_done <= (sweep_addr == 8'hFF);
    end
  end

  // slot phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  // command register
  logic       command_full;
  logic       command_clear;
  logic [7:0] command_addr;
  logic       command_load;
  logic       read_slot;

  assign command_load = cmd_valid && (cmd_bank == BANK);
  assign read_slot = read_phase && !sweep_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_full <= 1'b0;
    end else if (command_load) begin
      command_full <= 1'b1;
    end else if (read_slot) begin
      command_full <= 1'b0;
    end
  end

  logic command_clk;

  acct_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_clear <= cmd_clear;
    command_addr <= cmd_addr;
  end

  // issue
  assign issue_valid = read_slot && (command_full || queue_nonempty);
  assign queue_pop = read_slot && !command_full && queue_nonempty;
  assign issue_command = command_full;
  assign issue_clear = command_clear;
  assign issue_addr = command_full ? command_addr : queue_head_addr;
  assign issue_len = queue_head_len;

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
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) command_load |-> !command_full || read_slot);

endmodule
