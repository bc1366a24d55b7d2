// Counter bank SRAM, 256 words of 128 bits
module acct_counter_ram
  import acct_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  // The macro's Liberty charges every clock edge, enabled or not, so its clock
  // runs only in a cycle that samples an access. The chip enable is a
  // register, valid in exactly that cycle, and the gate's latch holds it.
  logic macro_clk;

  acct_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
