// Descriptor input registers and the 64-entry descriptor FIFO.
// A descriptor goes from the input registers straight to the compactor when the FIFO is
// empty and the compactor takes it, and is written into the macros otherwise. The head of
// the FIFO waits in the macros' read registers, and the next read is issued as soon as the
// head is taken, so the FIFO drains at one descriptor a cycle.
module acct_desc_fifo
  import acct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,
  input  logic                      desc_valid,
  input  logic [BITSTRING_BITS-1:0] desc_bitstring,
  input  logic [SI_BITS-1:0]        desc_si,
  input  logic [LEN_BITS-1:0]       desc_len,
  output logic                      desc_ready,
  output logic                      pkt_valid,
  output logic [BITSTRING_BITS-1:0] pkt_bitstring,
  output logic [SI_BITS-1:0]        pkt_si,
  output logic [LEN_BITS-1:0]       pkt_len,
  input  logic                      pkt_ready
);

  localparam int DESC_BITS = BITSTRING_BITS + SI_BITS + LEN_BITS;
  localparam int DEPTH = 64;
  localparam int ADDRESS_BITS = 6;
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  logic                    accept;
  logic                    input_clk;
  logic                    input_valid;
  logic [DESC_BITS-1:0]    input_data;
  logic                    head_valid;
  logic [DESC_BITS-1:0]    head_data;
  logic [COUNT_BITS-1:0]   stored_count;
  logic [COUNT_BITS-1:0]   count_plus;
  logic [COUNT_BITS-1:0]   count_minus;
  logic                    stored_none;
  logic                    count_up;
  logic                    count_down;
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS-1:0] write_pointer_plus;
  logic [ADDRESS_BITS-1:0] read_pointer_plus;
  logic                    fifo_empty;
  logic                    bypass;
  logic                    write_enable;
  logic                    read_enable;
  logic                    room_for_one;
  logic                    room_for_two;

  // input registers
  assign accept = desc_valid && desc_ready;

  acct_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= {desc_len, desc_si, desc_bitstring};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // bypass, write and read
  assign fifo_empty = stored_none && !head_valid;
  assign bypass = input_valid && fifo_empty && pkt_ready;
  assign write_enable = input_valid && !bypass;
  assign read_enable = !stored_none && (!head_valid || pkt_ready);

  acct_fifo_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (input_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (head_data)
  );

  // pointers and occupancy
  assign count_up = write_enable && !read_enable;
  assign count_down = read_enable && !write_enable;
  assign write_pointer_plus = write_pointer + 1'b1;
  assign read_pointer_plus = read_pointer + 1'b1;
  assign count_plus = stored_count + 1'b1;
  assign count_minus = stored_count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      stored_none <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_plus;
      end
      if (read_enable) begin
        read_pointer <= read_pointer_plus;
      end
      if (count_up) begin
        stored_count <= count_plus;
        stored_none <= 1'b0;
      end else if (count_down) begin
        stored_count <= count_minus;
        stored_none <= (stored_count == COUNT_BITS'(1));
      end
      head_valid <= read_enable || (head_valid && !pkt_ready);
    end
  end

  // Ready leaves room for the descriptor in the input registers and for one
  // more taken in the cycle that ready is seen, because it is a register.
  always_comb begin
    if (count_up) begin
      room_for_one = stored_count <= COUNT_BITS'(DEPTH - 2);
      room_for_two = stored_count <= COUNT_BITS'(DEPTH - 3);
    end else if (count_down) begin
      room_for_one = 1'b1;
      room_for_two = stored_count <= COUNT_BITS'(DEPTH - 1);
    end else begin
      room_for_one = stored_count <= COUNT_BITS'(DEPTH - 1);
      room_for_two = stored_count <= COUNT_BITS'(DEPTH - 2);
    end
  end

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready && (accept ? room_for_two : room_for_one);
    end
  end

  // The registered reset also gates the port, so that no descriptor is taken
  // in the first cycle of a reset, before ready_q has cleared.
  assign desc_ready = ready_q & rst_n;

  // output to the compactor
  assign pkt_valid = head_valid || (input_valid && fifo_empty);
  assign {pkt_len, pkt_si, pkt_bitstring} = head_valid ? head_data : input_data;

endmodule
