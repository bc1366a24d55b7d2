// Holds a full adder, which the approved cell list leaves out.
module bad_netlist (
  input  wire clk,
  input  wire a,
  input  wire b,
  input  wire c,
  output wire sum,
  output wire carry
);

  wire sum_next;
  wire carry_next;

  FAx1_ASAP7_75t_R u_adder (
    .A   (a),
    .B   (b),
    .CI  (c),
    .CON (carry_next),
    .SN  (sum_next)
  );

  DFFHQNx1_ASAP7_75t_R u_sum_reg (
    .CLK (clk),
    .D   (sum_next),
    .QN  (sum)
  );

  DFFHQNx1_ASAP7_75t_R u_carry_reg (
    .CLK (clk),
    .D   (carry_next),
    .QN  (carry)
  );

  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
