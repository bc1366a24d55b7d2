// Scan shift through every chain of the partition and of the top, on netlists
`timescale 1ns/1ps

module scan_shift_tb;
  import acct_pkg::*;

  localparam int PART_CHAINS = PART_SCAN_CHAINS;
  localparam int OWN_TOP_CHAINS = TOP_SCAN_CHAINS + CTL_SCAN_CHAINS;
  localparam int ALL_CHAINS = PART_CHAINS + SCAN_CHAINS;
  localparam real HALF_PERIOD = 5.0;
  localparam int DATA_BITS_CHECKED = 128;
  // The specification's longest chain, so that a wrong report cannot shorten the flush
  localparam int MAX_CHAIN_LENGTH = 1500;

  // tester clock and shift controls
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [PART_CHAINS-1:0] part_scan_in = '0;
  logic [SCAN_CHAINS-1:0] top_scan_in = '0;
  wire [PART_CHAINS-1:0] part_scan_out;
  wire [SCAN_CHAINS-1:0] top_scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // partition alone
  acct_partition u_partition (
    .clk           (clk),
    .rst_n         (1'b1),
    .lane_valid    ('0),
    .lane_index    ('0),
    .lane_si       ('0),
    .lane_len      ('0),
    .credit        (),
    .cmd_valid     (1'b0),
    .cmd_clear     (1'b0),
    .cmd_bank      ('0),
    .cmd_addr      ('0),
    .rsp_valid     (),
    .rsp_data      (),
    .inj_valid     (1'b0),
    .inj_select    (1'b0),
    .inj_bank      ('0),
    .inj_addr      ('0),
    .inj_bits      ('0),
    .inj_armed     (),
    .ecc_corr      (),
    .ecc_uncorr    (),
    .ecc_fail_bank (),
    .ecc_fail_addr (),
    .init_done     (),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in),
    .scan_out      (part_scan_out)
  );

  // top with its four partitions
  // Both clock ports carry the tester clock in shift.
  ambleside_acct u_top (
    .clk            (clk),
    .ctl_clk        (clk),
    .rst_n          (1'b1),
    .ctl_rst_n      (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_bitstring ('0),
    .desc_si        ('0),
    .desc_len       ('0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   ('0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (top_scan_in),
    .scan_out       (top_scan_out)
  );

  // chain table: level, scan port bit and length from the stitching reports
  string chain_level [ALL_CHAINS];
  int chain_bit [ALL_CHAINS];
  int chain_length [ALL_CHAINS];
  bit chain_known [ALL_CHAINS];
  bit chain_failed [ALL_CHAINS];
  int longest;
  int table_errors;

  // Reads "chain N clock C scan_in[B] length L" lines and returns them as
  // scan_in bit and length pairs, in file order.
  task automatic read_report(input string path, output int bits[$], output int lengths[$]);
    int handle;
    string line;
    int chain;
    string clock_name;
    int bit_index;
    int length;
    bits = {};
    lengths = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL scan_shift report: cannot open '%s'", path);
      table_errors++;
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "chain %d clock %s scan_in[%d] length %d", chain, clock_name, bit_index, length) == 4) begin
        bits.push_back(bit_index);
        lengths.push_back(length);
      end else if (line != "\n") begin
        $display("FAIL scan_shift report: line not understood in '%s': %s", path, line);
        table_errors++;
      end
    end
    $fclose(handle);
  endtask

  task automatic add_chain(input string level, input int bit_index, input int length, input int offset, input int width);
    int slot;
    slot = offset + bit_index;
    if (bit_index < 0 || bit_index >= width || chain_known[slot]) begin
      $display("FAIL scan_shift report: %s scan_in[%0d] is out of range or listed twice", level, bit_index);
      table_errors++;
      return;
    end
    if (length < 1) begin
      $display("FAIL scan_shift report: %s scan_in[%0d] has length %0d", level, bit_index, length);
      table_errors++;
      return;
    end
    chain_level[slot] = level;
    chain_bit[slot] = bit_index;
    chain_length[slot] = length;
    chain_known[slot] = 1'b1;
    longest = (length > longest) ? length : longest;
  endtask

  task automatic build_table();
    string part_path;
    string top_path;
    int part_bits[$];
    int part_lengths[$];
    int top_bits[$];
    int top_lengths[$];
    if (!$value$plusargs("partition_chains=%s", part_path) || !$value$plusargs("top_chains=%s", top_path)) begin
      $display("FAIL scan_shift report: +partition_chains and +top_chains must name the chain reports");
      table_errors++;
      return;
    end
    read_report(part_path, part_bits, part_lengths);
    read_report(top_path, top_bits, top_lengths);
    if (part_bits.size() != PART_CHAINS) begin
      $display("FAIL scan_shift report: %0d partition chains listed, the package has %0d", part_bits.size(), PART_CHAINS);
      table_errors++;
    end
    if (top_bits.size() != OWN_TOP_CHAINS) begin
      $display("FAIL scan_shift report: %0d top chains listed, the package has %0d", top_bits.size(), OWN_TOP_CHAINS);
      table_errors++;
    end

    // The top passes scan_in[6p+k] to chain k of partition p.
    foreach (part_bits[i]) begin
      add_chain("acct_partition", part_bits[i], part_lengths[i], 0, PART_CHAINS);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        add_chain($sformatf("ambleside_acct u_part%0d", partition), partition * PART_CHAINS + part_bits[i],
                  part_lengths[i], PART_CHAINS, SCAN_CHAINS);
      end
    end
    foreach (top_bits[i]) begin
      add_chain("ambleside_acct", top_bits[i], top_lengths[i], PART_CHAINS, SCAN_CHAINS);
    end
    for (int slot = 0; slot < ALL_CHAINS; slot++) begin
      if (!chain_known[slot]) begin
        $display("FAIL scan_shift report: no chain on %s scan_in[%0d]",
                 slot < PART_CHAINS ? "acct_partition" : "ambleside_acct", slot < PART_CHAINS ? slot : slot - PART_CHAINS);
        table_errors++;
      end
    end
  endtask

  // scan ports as one vector, partition first
  function automatic logic [ALL_CHAINS-1:0] outputs_now();
    return {top_scan_out, part_scan_out};
  endfunction

  task automatic drive(input logic [ALL_CHAINS-1:0] value);
    {top_scan_in, part_scan_in} = value;
  endtask

  task automatic fail_chain(input int slot, input string reason);
    if (!chain_failed[slot]) begin
      $display("FAIL scan_shift %s chain scan_in[%0d]: %s", chain_level[slot], chain_bit[slot], reason);
    end
    chain_failed[slot] = 1'b1;
  endtask

  // Every SDFH stage drives the next one from QN, so a chain of length L
  // delivers its input inverted when L is odd.
  function automatic logic polarity(input int slot);
    return logic'(chain_length[slot] % 2);
  endfunction

  logic [ALL_CHAINS-1:0] baseline;
  logic [ALL_CHAINS-1:0] sample;
  logic [ALL_CHAINS-1:0] pattern [];
  int flip_at [ALL_CHAINS];
  int passed;
  int window;

  initial begin
    longest = 0;
    table_errors = 0;
    build_table();
    if (table_errors > 0) begin
      $display("SCAN SHIFT FAIL: the chain reports do not give every chain");
      $finish;
    end

    // flush with zeros, so that each chain's output settles at its polarity
    drive('0);
    window = ((longest > MAX_CHAIN_LENGTH) ? longest : MAX_CHAIN_LENGTH) + 16;
    repeat (window) @(negedge clk);
    baseline = outputs_now();
    for (int slot = 0; slot < ALL_CHAINS; slot++) begin
      if ($isunknown(baseline[slot])) begin
        fail_chain(slot, "output unknown after a flush of zeros");
      end
    end

    // single one: the output must flip after exactly the chain's length
    foreach (flip_at[slot]) begin
      flip_at[slot] = 0;
    end
    drive('1);
    for (int cycle = 1; cycle <= window; cycle++) begin
      @(negedge clk);
      drive('0);
      sample = outputs_now();
      for (int slot = 0; slot < ALL_CHAINS; slot++) begin
        if ($isunknown(sample[slot])) begin
          fail_chain(slot, $sformatf("output unknown at shift %0d", cycle));
        end else if (sample[slot] !== baseline[slot]) begin
          if (flip_at[slot] == 0) begin
            flip_at[slot] = cycle;
          end else begin
            fail_chain(slot, $sformatf("output flipped again at shift %0d, first at %0d", cycle, flip_at[slot]));
          end
        end
      end
    end
    for (int slot = 0; slot < ALL_CHAINS; slot++) begin
      if (flip_at[slot] == 0) begin
        fail_chain(slot, $sformatf("a one shifted in never came out in %0d shifts, the chain is broken", window));
      end else if (flip_at[slot] != chain_length[slot]) begin
        fail_chain(slot, $sformatf("length %0d, the report gives %0d", flip_at[slot], chain_length[slot]));
      end else if (baseline[slot] !== polarity(slot)) begin
        fail_chain(slot, $sformatf("output %b after a flush of zeros, where %0d inverting stages give %b",
                                   baseline[slot], chain_length[slot], polarity(slot)));
      end
    end

    // random data: every bit must come out as it went in, after the length
    pattern = new[longest + DATA_BITS_CHECKED + 1];
    for (int cycle = 1; cycle <= longest + DATA_BITS_CHECKED; cycle++) begin
      for (int slot = 0; slot < ALL_CHAINS; slot++) begin
        pattern[cycle][slot] = logic'($urandom_range(1));
      end
      drive(pattern[cycle]);
      @(negedge clk);
      sample = outputs_now();
      for (int slot = 0; slot < ALL_CHAINS; slot++) begin
        if (cycle >= chain_length[slot] && cycle < chain_length[slot] + DATA_BITS_CHECKED) begin
          if (sample[slot] !== (pattern[cycle - chain_length[slot] + 1][slot] ^ polarity(slot))) begin
            fail_chain(slot, $sformatf("random bit %0d came out as %b", cycle - chain_length[slot] + 1, sample[slot]));
          end
        end
      end
    end

    passed = 0;
    for (int slot = 0; slot < ALL_CHAINS; slot++) begin
      if (!chain_failed[slot]) begin
        passed++;
        $display("PASS scan_shift %s chain scan_in[%0d]: length %0d, output %s", chain_level[slot], chain_bit[slot],
                 chain_length[slot], polarity(slot) ? "inverted" : "true");
      end
    end
    if (passed == ALL_CHAINS) begin
      $display("SCAN SHIFT PASS: %0d chains", ALL_CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed", ALL_CHAINS - passed, ALL_CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * HALF_PERIOD * 40000);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
