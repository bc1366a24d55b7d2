// Behavioral model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // write cycle keeps the last read data
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // testbench backdoor, served as soon as a load is posted
  int backdoor_slot;

  initial begin
    backdoor_slot = fakeram_backdoor_pkg::slot_of($sformatf("%m"));
    if (backdoor_slot >= 0) fakeram_backdoor_pkg::attach(backdoor_slot);
  end

  always @(fakeram_backdoor_pkg::posted) begin
    fakeram_backdoor_pkg::load_t entry;
    while (fakeram_backdoor_pkg::next_load(backdoor_slot, entry)) memory[entry.address] <= entry.word;
  end

endmodule
