// Descriptor link rules: no transfer in reset or in the init sweep
module acct_desc_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic judge,
  input  logic desc_valid,
  input  logic desc_ready,
  output int   errors
);

  // Sampled at the falling edge of clk. desc_ready is a register behind a
  // two-stage reset synchronizer, so it may stay high for three edges after
  // rst_n falls.
  localparam int RESET_SETTLE = 4;
  localparam int INIT_CYCLES = 256;

  int reset_points;
  int since_release;

  initial begin
    errors = 0;
    reset_points = 0;
    since_release = INIT_CYCLES;
  end

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t descriptor: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_points++;
      since_release = 0;
    end else begin
      reset_points = 0;
      if (since_release < INIT_CYCLES) since_release++;
    end

    if (judge) begin
      if ($isunknown(desc_ready)) report("desc_ready unknown after reset");
      if (reset_points >= RESET_SETTLE && desc_ready !== 1'b0) report("desc_ready high during core reset");
      if (rst_n === 1'b1 && since_release < INIT_CYCLES && desc_ready !== 1'b0) begin
        report($sformatf("desc_ready high %0d cycles after core reset, before the init sweep can end", since_release));
      end
      if ($isunknown(desc_valid)) report("testbench drove desc_valid unknown");
    end
  end

endmodule
