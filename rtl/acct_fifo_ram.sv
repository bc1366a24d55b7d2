// Descriptor FIFO store: five 64x64 register-file macros side by side
module acct_fifo_ram
  import acct_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = BITSTRING_BITS + SI_BITS + LEN_BITS
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [DESCRIPTOR_BITS-1:0] write_data,
  input  logic                 read_enable,
  input  logic [5:0]           read_address,
  output logic [DESCRIPTOR_BITS-1:0] read_data
);

  localparam int MACROS = 5;
  localparam int MACRO_BITS = 64;
  localparam int STORE_BITS = MACROS * MACRO_BITS;

  logic [STORE_BITS-1:0] write_word;
  logic [STORE_BITS-1:0] read_word;
  logic [STORE_BITS-DESCRIPTOR_BITS-1:0] unused_read_bits;

  assign write_word = {{(STORE_BITS - DESCRIPTOR_BITS){1'b0}}, write_data};

  // Each port's clock runs only in cycles that use it, which keeps the
  // macros' clock power off the supply in the descriptor arm.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read_clk;
    logic write_clk;

    acct_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    acct_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    fakeregfile_64x64 u_ram (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_word[m*MACRO_BITS +: MACRO_BITS]),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_word[m*MACRO_BITS +: MACRO_BITS]),
      .wmask_in  ({MACRO_BITS{1'b1}})
    );
  end

  assign read_data = read_word[DESCRIPTOR_BITS-1:0];
  assign unused_read_bits = read_word[STORE_BITS-1:DESCRIPTOR_BITS];

endmodule
