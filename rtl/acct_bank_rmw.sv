// Read-modify-write pipeline of one counter bank.
// A read held in the request register in cycle 0 is registered off the SRAM at the end of
// cycle 1. Cycle 2 forms the syndrome and the forwarding select, cycle 3 corrects the word
// and picks the state to start from, cycle 4 adds and cycle 5 encodes, and the request
// register holds the write in cycle 7, always a write slot. The new states of the last
// three read slots stay in a history, and an operation whose address is found there starts
// from the newest matching state, because the SRAM does not hold it yet. The history is a
// ring of three slots, so a move writes one slot and turns the newest-slot pointer.
module acct_bank_rmw
  import acct_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         read_phase,
  input  logic                         issue_valid,
  input  logic                         issue_command,
  input  logic                         issue_clear,
  input  logic [7:0]                   issue_addr,
  input  logic [LEN_BITS-1:0]          issue_len,
  input  logic                         sweep_valid,
  input  logic [7:0]                   sweep_addr,
  input  logic                         inject_armed,
  input  logic [1:0]                   inject_bank,
  input  logic [7:0]                   inject_addr,
  input  logic [14:0]                  inject_bits,
  output logic                         inject_taken,
  output logic                         ram_ce,
  output logic                         ram_we,
  output logic [7:0]                   ram_addr,
  output logic [WORD_BITS-1:0]         ram_write_data,
  input  logic [WORD_BITS-1:0]         ram_read_data,
  output logic                         event_corr,
  output logic                         event_uncorr,
  output logic [7:0]                   event_addr,
  output logic                         command_done,
  output logic [BYTE_COUNT_BITS-1:0]   command_bytes,
  output logic [PACKET_COUNT_BITS-1:0] command_packets,
  output logic                         command_corr,
  output logic                         command_uncorr
);

  localparam int COUNT_BITS = BYTE_COUNT_BITS + PACKET_COUNT_BITS;
  localparam int HIGH_BITS = WORD_BITS - COUNT_BITS;
  localparam int RESERVED_BITS = HIGH_BITS - CHECK_BITS;

  // operation valid by cycle
  logic [6:0] op_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[5:0], issue_valid};
    end
  end

  // history ring; valids are by age, newest first, and the oldest needs none
  logic [2:1]                   history_valid;
  logic [2:0]                   history_newest;
  logic [2:0]                   history_older;
  logic [2:0]                   history_next;
  wire  [7:0]                   slot_addr [3];
  wire                          slot_bad [3];
  wire  [BYTE_COUNT_BITS-1:0]   slot_bytes [3];
  wire  [PACKET_COUNT_BITS-1:0] slot_packets [3];
  wire  [HIGH_BITS-1:0]         slot_high [3];
  logic [CHECK_BITS-1:0]        encoded_check;

  // slots by age, from the one-hot pointer to the newest
  assign history_older = {history_newest[0], history_newest[2:1]};
  assign history_next = {history_newest[1:0], history_newest[2]};

  // newest entry and the address of the one before it
  logic [7:0]                   newest_addr;
  logic                         newest_bad;
  logic [BYTE_COUNT_BITS-1:0]   newest_bytes;
  logic [PACKET_COUNT_BITS-1:0] newest_packets;
  logic [HIGH_BITS-1:0]         newest_high;
  logic [7:0]                   older_addr;

  always_comb begin
    newest_addr = '0;
    newest_bad = 1'b0;
    newest_bytes = '0;
    newest_packets = '0;
    newest_high = '0;
    older_addr = '0;
    for (int k = 0; k < 3; k++) begin
      newest_addr = newest_addr | ({8{history_newest[k]}} & slot_addr[k]);
      newest_bad = newest_bad || (history_newest[k] && slot_bad[k]);
      newest_bytes = newest_bytes | ({BYTE_COUNT_BITS{history_newest[k]}} & slot_bytes[k]);
      newest_packets = newest_packets | ({PACKET_COUNT_BITS{history_newest[k]}} & slot_packets[k]);
      newest_high = newest_high | ({HIGH_BITS{history_newest[k]}} & slot_high[k]);
      older_addr = older_addr | ({8{history_older[k]}} & slot_addr[k]);
    end
  end

  // write-back and init sweep
  logic                 writeback_due;
  logic                 write_valid;
  logic [7:0]           write_addr;
  logic [WORD_BITS-1:0] write_word;

  assign writeback_due = op_valid[6];
  assign write_valid = writeback_due || sweep_valid;
  assign write_addr = sweep_valid ? sweep_addr : newest_addr;

  // An uncorrectable word goes back as it was read, check bits included, so it stays detectable.
  always_comb begin
    if (sweep_valid) begin
      write_word = '0;
    end else if (newest_bad) begin
      write_word = {newest_high, newest_packets, newest_bytes};
    end else begin
      write_word = {encoded_check, RESERVED_BITS'(0), newest_packets, newest_bytes};
    end
  end

  // error injection
  logic                 inject_hit;
  logic [WORD_BITS-1:0] inject_mask;

  logic                 inject_cancel;
  logic                 inject_flip;

  assign inject_hit = inject_armed && (inject_bank == BANK) && (inject_addr == write_addr) && write_valid;
  assign inject_taken = inject_hit;

  // A bit named twice with flip-both set is inverted twice, so the pair flips
  // nothing. One compare of the two fields does this for all 128 mask bits,
  // where an XOR in each of them would add about 440 cells to a bank.
  assign inject_cancel = inject_bits[14] && (inject_bits[13:7] == inject_bits[6:0]);
  assign inject_flip = inject_hit && !inject_cancel;

  always_comb begin
    for (int j = 0; j < WORD_BITS; j++) begin
      inject_mask[j] = inject_flip && ((inject_bits[6:0] == 7'(j)) || (inject_bits[14] && (inject_bits[13:7] == 7'(j))));
    end
  end

  // request register at the SRAM pins
  logic write_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= issue_valid || write_valid;
      ram_we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= write_valid ? write_addr : issue_addr;
  end

  acct_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= write_word ^ inject_mask;
  end

  // cycle 0: operation fields
  logic                read_command;
  logic                read_clear;
  logic [7:0]          read_addr;
  logic [LEN_BITS-1:0] read_len;
  logic                issue_clk;

  acct_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_command <= issue_command;
    read_clear <= issue_clear;
    read_addr <= issue_addr;
    read_len <= issue_len;
  end

  // cycle 2: SRAM output register, held through cycle 3
  logic                 check_command;
  logic                 check_clear;
  logic [7:0]           check_addr;
  logic [LEN_BITS-1:0]  check_len;
  logic [WORD_BITS-1:0] sram_word;
  logic                 sram_clk;

  acct_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (op_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_word <= ram_read_data;
    check_command <= read_command;
    check_clear <= read_clear;
    check_addr <= read_addr;
    check_len <= read_len;
  end

  // cycle 4 operation fields, compared one cycle ahead
  logic                         merge_command;
  logic                         merge_clear;
  logic [7:0]                   merge_addr;
  logic [LEN_BITS-1:0]          merge_len;

  // cycle 2: syndrome and forwarding select
  logic [CHECK_BITS-1:0] recomputed_check;
  logic [CHECK_BITS-1:0] syndrome;
  logic [3:1]            history_hit;
  logic [3:0]            next_select;
  logic [2:0]            next_slot_select;
  logic [3:0]            select;
  logic                  syndrome_clk;

  acct_ecc_encode u_check (
    .data  (sram_word[DATA_BITS-1:0]),
    .check (recomputed_check)
  );

  // The history moves at the end of this cycle, so the operation now merging and the two
  // newest history entries are the three that the history will hold in cycle 3.
  assign history_hit[1] = op_valid[4] && (merge_addr == check_addr);
  assign history_hit[2] = history_valid[1] && (newest_addr == check_addr);
  assign history_hit[3] = history_valid[2] && (older_addr == check_addr);

  assign next_select[1] = history_hit[1];
  assign next_select[2] = history_hit[2] && !history_hit[1];
  assign next_select[3] = history_hit[3] && !history_hit[2] && !history_hit[1];
  assign next_select[0] = !(|history_hit);

  // After the move the merging operation is in the next slot, and the two
  // newest entries stay where they are. Without a hit there may be no move.
  assign next_slot_select = ({3{next_select[1]}} & history_next)
                          | ({3{next_select[2]}} & history_newest)
                          | ({3{next_select[3]}} & history_older);

  acct_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (op_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome <= recomputed_check ^ sram_word[WORD_BITS-1 -: CHECK_BITS];
    select <= {next_slot_select, next_select[0]};
  end

  // cycle 3: correction and forwarding mux
  logic [COUNT_BITS-1:0]        corrected_counts;
  logic                         word_corrected;
  logic                         word_uncorrectable;
  logic [BYTE_COUNT_BITS-1:0]   forward_bytes;
  logic [PACKET_COUNT_BITS-1:0] forward_packets;
  logic [HIGH_BITS-1:0]         forward_high;
  logic                         forward_bad;

  acct_ecc_decode u_correct (
    .word          (sram_word),
    .syndrome      (syndrome),
    .counts        (corrected_counts),
    .corrected     (word_corrected),
    .uncorrectable (word_uncorrectable)
  );

  always_comb begin
    forward_bytes = {BYTE_COUNT_BITS{select[0]}} & corrected_counts[BYTE_COUNT_BITS-1:0];
    forward_packets = {PACKET_COUNT_BITS{select[0]}} & corrected_counts[COUNT_BITS-1:BYTE_COUNT_BITS];
    forward_high = {HIGH_BITS{select[0]}} & sram_word[WORD_BITS-1:COUNT_BITS];
    forward_bad = select[0] && word_uncorrectable;
    for (int k = 0; k < 3; k++) begin
      forward_bytes = forward_bytes | ({BYTE_COUNT_BITS{select[k+1]}} & slot_bytes[k]);
      forward_packets = forward_packets | ({PACKET_COUNT_BITS{select[k+1]}} & slot_packets[k]);
      forward_high = forward_high | ({HIGH_BITS{select[k+1]}} & slot_high[k]);
      forward_bad = forward_bad || (select[k+1] && slot_bad[k]);
    end
  end

  // cycle 4: merge register
  logic [BYTE_COUNT_BITS-1:0]   selected_bytes;
  logic [PACKET_COUNT_BITS-1:0] selected_packets;
  logic [HIGH_BITS-1:0]         selected_high;
  logic                         selected_bad;
  logic                         sram_corrected;
  logic                         sram_uncorrectable;
  logic                         merge_clk;

  acct_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (op_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_command <= check_command;
    merge_clear <= check_clear;
    merge_addr <= check_addr;
    merge_len <= check_len;
    selected_bytes <= forward_bytes;
    selected_packets <= forward_packets;
    selected_high <= forward_high;
    selected_bad <= forward_bad;
    sram_corrected <= select[0] && word_corrected;
    sram_uncorrectable <= select[0] && word_uncorrectable;
  end

  // cycle 4: add
  logic [BYTE_COUNT_BITS-1:0]   byte_sum;
  logic [PACKET_COUNT_BITS-1:0] packet_sum;
  logic                         add_state;
  logic                         clear_state;
  logic [BYTE_COUNT_BITS-1:0]   next_bytes;
  logic [PACKET_COUNT_BITS-1:0] next_packets;
  logic                         next_bad;

  assign byte_sum = selected_bytes + BYTE_COUNT_BITS'(merge_len);
  assign packet_sum = selected_packets + PACKET_COUNT_BITS'(1);
  assign add_state = !merge_command && !selected_bad;
  assign clear_state = merge_command && merge_clear;

  // A bad word keeps its count and flag. A clear passes on zero and drops the flag.
  always_comb begin
    if (clear_state) begin
      next_bytes = '0;
      next_packets = '0;
    end else if (add_state) begin
      next_bytes = byte_sum;
      next_packets = packet_sum;
    end else begin
      next_bytes = selected_bytes;
      next_packets = selected_packets;
    end
  end

  assign next_bad = selected_bad && !clear_state;

  // history move at the end of a merge slot
  logic history_shift;
  logic history_move;

  assign history_shift = !read_phase;

  // The entries must move on an empty merge slot while any of them is valid,
  // because next_select counts on that move when an empty slot lies between
  // two operations on one counter. Only an empty history may stand still.
  assign history_move = history_shift && (op_valid[4] || (|history_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid <= '0;
      history_newest <= 3'b001;
    end else begin
      if (history_shift) begin
        history_valid <= {history_valid[1], op_valid[4]};
      end
      if (history_move) begin
        history_newest <= history_next;
      end
    end
  end

  // a move writes the oldest slot alone
  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic                         slot_clk;
    logic [7:0]                   addr;
    logic                         bad;
    logic [BYTE_COUNT_BITS-1:0]   bytes;
    logic [PACKET_COUNT_BITS-1:0] packets;
    logic [HIGH_BITS-1:0]         high;

    acct_clock_gate u_history_gate (
      .clk       (clk),
      .enable    (history_move && history_next[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= merge_addr;
      bad <= next_bad;
      bytes <= next_bytes;
      packets <= next_packets;
      high <= selected_high;
    end

    assign slot_addr[k] = addr;
    assign slot_bad[k] = bad;
    assign slot_bytes[k] = bytes;
    assign slot_packets[k] = packets;
    assign slot_high[k] = high;
  end

  // cycle 5: encode the newest state
  logic encode_clk;
  logic [CHECK_BITS-1:0] next_check;

  acct_ecc_encode u_encode (
    .data  ({RESERVED_BITS'(0), newest_packets, newest_bytes}),
    .check (next_check)
  );

  acct_clock_gate u_encode_gate (
    .clk       (clk),
    .enable    (op_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encoded_check <= next_check;
  end

  // ECC events and command result, from the operations that read the SRAM
  assign event_corr = op_valid[4] && sram_corrected;
  assign event_uncorr = op_valid[4] && sram_uncorrectable;
  assign event_addr = merge_addr;
  assign command_done = op_valid[4] && merge_command;
  assign command_bytes = selected_bytes;
  assign command_packets = selected_packets;
  assign command_corr = sram_corrected;
  assign command_uncorr = selected_bad;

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

  // write-backs land in write slots only
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) writeback_due |-> !read_phase && !sweep_valid);

endmodule
