// Hsiao (128,120) correction of the counts in a counter word
module acct_ecc_decode
  import acct_pkg::*;
(
  input  logic [WORD_BITS-1:0]                        word,
  input  logic [CHECK_BITS-1:0]                       syndrome,
  output logic [BYTE_COUNT_BITS+PACKET_COUNT_BITS-1:0] counts,
  output logic                                        corrected,
  output logic                                        uncorrectable
);

  localparam int COUNT_BITS = BYTE_COUNT_BITS + PACKET_COUNT_BITS;

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMNS = hsiao_columns();

  // Every odd-weight syndrome names one bit, and an even-weight one matches no data column.
  // The reserved bits are rewritten as zero, so only the counts are corrected.
  always_comb begin
    for (int j = 0; j < COUNT_BITS; j++) begin
      counts[j] = word[j] ^ (syndrome == COLUMNS[j]);
    end
  end

  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
