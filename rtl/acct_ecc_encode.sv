// Hsiao (128,120) check bits over the data bits of a counter word
module acct_ecc_encode
  import acct_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMNS = hsiao_columns();

  // check bit k covers the data bits whose column has bit k set
  always_comb begin
    for (int k = 0; k < CHECK_BITS; k++) begin
      check[k] = 1'b0;
      for (int j = 0; j < DATA_BITS; j++) begin
        check[k] = check[k] ^ (data[j] & COLUMNS[j][k]);
      end
    end
  end

endmodule
