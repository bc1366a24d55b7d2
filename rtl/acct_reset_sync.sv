// Two-stage reset synchronizer with scan-mode bypass
module acct_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // both edges of the reset pass the two stages
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  // In scan mode the port drives the reset directly, because these flops stay off the chains.
  assign reset_out_n = scan_mode ? reset_in_n : sync_stage2;

endmodule
