// Two-stage reset synchronizer with scan-mode bypass
module acct_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic scan_mode_n;

  // both edges of the reset pass the two stages
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  // In scan mode the port drives the reset directly, because these flops stay
  // off the chains. The bypass is drawn as cells, since synthesis would build a
  // hazard-free mux whose consensus term keeps the raw pin on the reset net in
  // functional mode too.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (reset_in_n),
    .A2 (scan_mode),
    .B1 (sync_stage2),
    .B2 (scan_mode_n),
    .Y  (reset_out_n)
  );

endmodule
