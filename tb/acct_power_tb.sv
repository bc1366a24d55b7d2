// Power workloads of ambleside_acct, and tests of the forwarding history and of uncorrectable words
module acct_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = acct_pkg::SCAN_CHAINS;
  localparam int COUNTERS = 4096;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_LIMIT = 400;
  localparam int WINDOW_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_LIMIT = 200;
  localparam int POLL_LIMIT = 100;

  // registers
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;
  localparam logic [11:0] ECC_CORR_COUNT_ADDR = 12'h030;
  localparam logic [11:0] ECC_UNCORR_COUNT_ADDR = 12'h034;
  localparam logic [11:0] ECC_LAST_FAIL_ADDR = 12'h038;
  localparam logic [11:0] INJ_TARGET_ADDR = 12'h040;
  localparam logic [11:0] INJ_BITS_ADDR = 12'h044;
  localparam logic [11:0] INJ_CTRL_ADDR = 12'h048;
  localparam logic [11:0] CMD_ADDR = 12'h050;
  localparam logic [11:0] CMD_STATUS_ADDR = 12'h054;
  localparam logic [11:0] RESULT_BYTES_LO_ADDR = 12'h060;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [4:0] CMD_DONE_CLEAN = 5'b00010;
  localparam logic [4:0] CMD_DONE_UNCORRECTABLE = 5'b10010;

  // clocks
  logic clk;
  logic ctl_clk;
  realtime period_ns;
  realtime high_ns;
  realtime low_ns;
  longint cycle;

  // ports
  logic rst_n;
  logic ctl_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_bitstring;
  logic [3:0] desc_si;
  logic [13:0] desc_len;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ambleside_acct dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_bitstring (desc_bitstring),
    .desc_si        (desc_si),
    .desc_len       (desc_len),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clock generation
  // ctl_clk toggles on every rising edge of clk, so it rises on every other one.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) cycle++;

  // run control
  string test_name;
  int seed;
  int errors;
  int width;
  logic [63:0] rng_state;

  initial begin
    errors = 0;
    width = acct_pkg::COMPACT_WIDTH;
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "%s failed", test_name);
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_len();
    int pick;
    pick = random_below(20);
    if (pick == 0) return 0;
    if (pick == 1) return 16383;
    return random_below(16384);
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  task automatic steps(input longint count);
    repeat (count) @(negedge clk);
  endtask

  // The control-side sampling point is the falling edge of clk just before
  // a rising edge of ctl_clk.
  task automatic ctl_step();
    @(negedge clk);
    if (ctl_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic ctl_align();
    if (ctl_clk !== 1'b0) @(negedge clk);
  endtask

  // scoreboard
  // A counter marked bad holds an uncorrectable word, so it keeps its raw
  // fields through updates. Commands that read such a word count as
  // detections.
  longint unsigned expect_bytes [COUNTERS];
  longint unsigned expect_packets [COUNTERS];
  bit touched [COUNTERS];
  bit bad [COUNTERS];
  int expect_detections;

  initial begin
    for (int n = 0; n < COUNTERS; n++) begin
      expect_bytes[n] = 0;
      expect_packets[n] = 0;
      touched[n] = 1'b0;
      bad[n] = 1'b0;
    end
    expect_detections = 0;
  end

  // window bookkeeping, in rising edges of clk
  bit window_open;
  longint window_first;
  longint window_end;
  longint window_updates;
  longint window_accepts;
  realtime window_start_ns;
  realtime window_end_ns;
  bit window_quiet;

  initial begin
    window_open = 1'b0;
    window_first = 0;
    window_end = 0;
    window_updates = 0;
    window_accepts = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_quiet = 1'b0;
  end

  // descriptor source
  // An offer with a due edge must be taken at exactly that rising edge.
  typedef struct {
    logic [255:0] bits;
    logic [3:0] si;
    logic [13:0] len;
    longint due;
  } offer_t;

  offer_t offers[$];
  offer_t current;
  bit presenting;
  bit late_reported;
  longint last_accept;

  initial begin
    desc_valid = 1'b0;
    desc_bitstring = '0;
    desc_si = '0;
    desc_len = '0;
    presenting = 1'b0;
    late_reported = 1'b0;
    last_accept = 0;
  end

  task automatic offer(input logic [255:0] bits, input int si, input int len, input longint due = 0);
    offer_t item;
    item.bits = bits;
    item.si = 4'(si);
    item.len = 14'(len);
    item.due = due;
    offers.push_back(item);
  endtask

  task automatic accept(input offer_t item, input longint at);
    int n;
    last_accept = at;
    if (at >= window_first && at < window_end) begin
      window_accepts++;
      window_updates += $countones(item.bits);
    end
    for (int i = 0; i < 256; i++) begin
      if (item.bits[i]) begin
        n = 256 * int'(item.si) + i;
        if (!bad[n]) begin
          expect_bytes[n] += longint'(item.len);
          expect_packets[n] += 1;
        end
        touched[n] = 1'b1;
      end
    end
  endtask

  // Values for the coming rising edge are set at the falling edge, and
  // desc_ready is a register output, so its value here is the one that edge
  // samples.
  always @(negedge clk) begin
    if (!presenting && offers.size() > 0 && offers[0].due <= cycle + 1) begin
      current = offers.pop_front();
      presenting = 1'b1;
      late_reported = 1'b0;
      if (current.due != 0 && current.due != cycle + 1) begin
        fail($sformatf("descriptor due at edge %0d offered at edge %0d", current.due, cycle + 1));
        late_reported = 1'b1;
      end
    end
    desc_valid = presenting;
    if (presenting) begin
      desc_bitstring = current.bits;
      desc_si = current.si;
      desc_len = current.len;
      if (desc_ready === 1'b1) begin
        accept(current, cycle + 1);
        presenting = 1'b0;
      end else if (current.due != 0 && !late_reported) begin
        fail($sformatf("descriptor due at edge %0d not taken, desc_ready low", current.due));
        late_reported = 1'b1;
      end
    end
  end

  task automatic wait_sent(input longint limit = 20000);
    longint start;
    start = cycle;
    while (offers.size() > 0 || presenting) begin
      step();
      if (cycle - start > limit) begin
        fail("descriptors not taken in time");
        offers.delete();
        presenting = 1'b0;
        return;
      end
    end
  endtask

  // Wait until every accepted update has been written to its bank.
  task automatic drain(input int margin = 64);
    wait_sent();
    while (cycle < last_accept + margin) step();
  endtask

  // window monitors
  // A descriptor is looked for at each rising edge of clk, the AXI port at
  // each control sampling point.
  always @(posedge clk) begin
    if (window_open && window_quiet && desc_valid === 1'b1) fail("descriptor offered inside the idle window");
  end

  always @(negedge clk) begin
    if (window_open && ctl_clk === 1'b0) begin
      if (s_axi_awvalid !== 1'b0 || s_axi_wvalid !== 1'b0 || s_axi_arvalid !== 1'b0) begin
        fail("AXI request inside the window");
      end
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response inside the window");
    end
  end

  // Open the window on a control sampling point for a whole number of core
  // cycles, so that it holds no partial AXI cycle.
  task automatic run_window(input string name);
    ctl_align();
    window_first = cycle + 1;
    window_end = window_first + WINDOW_CYCLES;
    window_start_ns = $realtime;
    window_open = 1'b1;
    steps(WINDOW_CYCLES);
    window_open = 1'b0;
    window_end_ns = $realtime;
    $display("FIGURE %s_start_ns %0.1f", name, window_start_ns);
    $display("FIGURE %s_end_ns %0.1f", name, window_end_ns);
  endtask

  // AXI master
  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit b_done;
    int count;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    count = 0;
    resp = 2'bxx;
    ctl_align();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (!(aw_done && w_done && b_done)) begin
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_bready = !b_done;
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        b_done = 1'b1;
      end
      ctl_step();
      count++;
      if (count > AXI_LIMIT) begin
        fail($sformatf("write to 0x%03h not answered", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit r_done;
    int count;
    ar_done = 1'b0;
    r_done = 1'b0;
    count = 0;
    data = 'x;
    resp = 2'bxx;
    ctl_align();
    s_axi_araddr = addr;
    while (!(ar_done && r_done)) begin
      s_axi_arvalid = !ar_done;
      s_axi_rready = !r_done;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        r_done = 1'b1;
      end
      ctl_step();
      count++;
      if (count > AXI_LIMIT) begin
        fail($sformatf("read of 0x%03h not answered", addr));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("write to 0x%03h answered %0d", addr, resp));
  endtask

  // counter read or read-and-clear command, compared with the scoreboard
  task automatic check_counter(input int n, input string what, input bit clear = 1'b0);
    logic [31:0] data;
    logic [31:0] status;
    logic [4:0] expect_status;
    logic [1:0] resp;
    logic [63:0] bytes;
    logic [47:0] packets;
    int polls;
    expect_status = bad[n] ? CMD_DONE_UNCORRECTABLE : CMD_DONE_CLEAN;
    if (bad[n]) expect_detections++;
    axi_write(CMD_ADDR, {15'd0, clear, 4'd0, 12'(n)}, resp);
    if (resp !== OKAY) begin
      fail($sformatf("%s: CMD write for counter %0d answered %0d", what, n, resp));
      return;
    end
    polls = 0;
    do begin
      reg_read(CMD_STATUS_ADDR, status);
      polls++;
    end while (status[0] === 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: command on counter %0d still busy", what, n));
      return;
    end
    if (status[4:0] !== expect_status) begin
      fail($sformatf("%s: counter %0d ends with CMD_STATUS 0x%02h, expected 0x%02h", what, n, status[4:0],
                     expect_status));
    end
    bytes = 'x;
    packets = 'x;
    for (int beat = 0; beat < 4; beat++) begin
      reg_read(RESULT_BYTES_LO_ADDR + 12'(4 * beat), data);
      case (beat)
        0: bytes[31:0] = data;
        1: bytes[63:32] = data;
        2: packets[31:0] = data;
        default: begin
          packets[47:32] = data[15:0];
          if (data[31:16] !== 16'd0) fail($sformatf("%s: RESULT_PACKETS_HI reads 0x%08h", what, data));
        end
      endcase
    end
    if (bytes !== expect_bytes[n] || packets !== 48'(expect_packets[n])) begin
      fail($sformatf("%s: counter %0d holds %0d bytes %0d packets, expected %0d bytes %0d packets", what, n,
                     bytes, packets, expect_bytes[n], expect_packets[n]));
    end

    // a read-and-clear leaves a clean zero, also behind a bad word
    if (clear) begin
      expect_bytes[n] = 0;
      expect_packets[n] = 0;
      bad[n] = 1'b0;
    end
  endtask

  task automatic check_touched(input string what);
    for (int n = 0; n < COUNTERS; n++) begin
      if (touched[n]) check_counter(n, what);
    end
  endtask

  // Both resets from power-up, then the init sweep. The cycle in which
  // desc_ready rises is the RTL's, so we wait for it and then read STATUS.
  task automatic power_up();
    logic [31:0] data;
    int count;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    steps(RESET_CYCLES);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    count = 0;
    while (desc_ready !== 1'b1 && count < INIT_LIMIT) begin
      step();
      count++;
    end
    if (desc_ready !== 1'b1) fail($sformatf("desc_ready not high %0d cycles after reset", INIT_LIMIT));
    reg_read(STATUS_ADDR, data);
    if (data[1:0] !== 2'b10) fail($sformatf("STATUS reads 0x%08h after the init sweep", data));
    reg_read(CONFIG_ADDR, data);
    if (data[3:0] < 4'd6 || data[3:0] > 4'd8) fail($sformatf("CONFIG reads compactor width %0d", data[3:0]));
    if (data[3:0] !== 4'(acct_pkg::COMPACT_WIDTH)) begin
      fail($sformatf("CONFIG reads width %0d, the package has %0d", data[3:0], acct_pkg::COMPACT_WIDTH));
    end
    width = int'(data[3:0]);
    $display("FIGURE compactor_width %0d", width);
  endtask

  // idle
  task automatic test_idle();
    logic [255:0] bits;
    int si;

    // a few updates over all partitions, the last descriptor twice
    for (int k = 0; k < 4; k++) begin
      bits = '0;
      for (int j = 0; j < 3; j++) bits[(k + 5 * j) % 16 + 16 * random_below(16)] = 1'b1;
      si = random_below(16);
      offer(bits, si, random_len());
    end
    offer(bits, si, random_len());
    drain();
    check_touched("read before the idle window");
    steps(64);

    window_quiet = 1'b1;
    run_window("idle");
    window_quiet = 1'b0;
    $display("FIGURE idle_updates_per_cycle %0.3f", real'(window_updates) / real'(WINDOW_CYCLES));
    if (window_accepts != 0) fail($sformatf("%0d descriptors taken inside the idle window", window_accepts));

    check_touched("read after the idle window");
  endtask

  // quarter load
  // Descriptor k takes banks k*W to k*W+W-1 modulo 16, so two consecutive
  // descriptors touch 2W banks and every bank gets W updates in 16
  // descriptors. Each bank has four counters (two sets by two rows), and a
  // bank never takes the same counter twice in a row.
  task automatic test_quarter();
    localparam int LEAD = 24;
    localparam int TAIL = 16;
    int total;
    int rows [16][2];
    int sets [2];
    int last [16];
    int bank;
    int si;
    int row;
    int n;
    longint first_due;
    logic [255:0] bits;
    real rate;
    real target;

    sets[0] = random_below(16);
    sets[1] = (sets[0] + 1 + random_below(15)) % 16;
    for (int b = 0; b < 16; b++) begin
      rows[b][0] = random_below(16);
      rows[b][1] = (rows[b][0] + 1 + random_below(15)) % 16;
      last[b] = -1;
    end

    // Offers start LEAD descriptors ahead of the window and run TAIL past
    // it, so that the window sees the steady state at both ends.
    total = WINDOW_CYCLES / 4 + LEAD + TAIL;
    ctl_align();
    first_due = cycle + 9;
    for (int k = 0; k < total; k++) begin
      si = sets[random_below(2)];
      bits = '0;
      for (int j = 0; j < width; j++) begin
        bank = (k * width + j) % 16;
        row = random_below(2);
        n = 256 * si + 16 * rows[bank][row] + bank;
        if (n == last[bank]) begin
          row = 1 - row;
          n = 256 * si + 16 * rows[bank][row] + bank;
        end
        last[bank] = n;
        bits[16 * rows[bank][row] + bank] = 1'b1;
      end
      offer(bits, si, random_len(), first_due + 4 * k);
    end

    while (cycle + 1 < first_due + 4 * LEAD) step();
    run_window("quarter");
    if (window_first != first_due + 4 * LEAD) fail($sformatf("window starts at edge %0d", window_first));
    rate = real'(window_updates) / real'(WINDOW_CYCLES);
    target = real'(width) / 4.0;
    $display("FIGURE quarter_updates_per_cycle %0.3f", rate);
    if (rate < 0.99 * target || rate > 1.01 * target) begin
      fail($sformatf("quarter load runs at %0.3f updates a cycle, expected %0.3f", rate, target));
    end

    drain();
    check_touched("read after the quarter window");
  endtask

  // forwarding history across empty slots
  // The two updates of a pair are taken 1 to 11 edges apart, from both
  // edge parities, so their read slots lie 2 to 12 cycles apart in either
  // slot phase. That includes one and two empty read slots of the bank
  // between them. In the busy pairs the other banks take updates of
  // counters of their own around and between the two.
  int background [16];
  int background_si;

  initial begin
    foreach (background[b]) background[b] = b;
    background_si = 0;
  end

  // Banks 0 to 7 on even edges and 8 to 15 on odd ones, so that no bank
  // takes more than one update in two cycles.
  function automatic logic [255:0] fill_bits(input longint at, input int skip);
    logic [255:0] bits;
    int bank;
    int count;
    bits = '0;
    count = 0;
    for (int j = 0; j < 8; j++) begin
      bank = 8 * int'(at % 2) + j;
      if (bank != skip && count < width) begin
        bits[background[bank] % 256] = 1'b1;
        count++;
      end
    end
    return bits;
  endfunction

  task automatic arm_flip(input int n, input logic [31:0] bits);
    logic [31:0] data;
    int polls;
    reg_write(INJ_TARGET_ADDR, 32'(n));
    reg_write(INJ_BITS_ADDR, bits);
    reg_write(INJ_CTRL_ADDR, 32'd1);
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, data);
      polls++;
    end while (data[2] !== 1'b1 && polls < POLL_LIMIT);
    if (data[2] !== 1'b1) fail($sformatf("injection into counter %0d not armed", n));
  endtask

  // The first update of each pair carries an injected single-bit flip. A
  // second update read 2, 4 or 6 cycles later takes the forwarded count and
  // never sees the flip, one read 8 or more cycles later corrects it from
  // the SRAM. Taken d edges apart, the reads are d-1 to d+1 cycles apart
  // (two at least), so the flip must stay hidden up to 6 edges and be
  // corrected from 8 edges on. A history that holds a state past its window
  // hides it at 8 edges and more.
  task automatic test_history_gap();
    localparam int GAPS = 11;
    int pairs [$];
    int n;
    int apart;
    int seen;
    bit busy;
    longint due;
    logic [31:0] corrected;
    logic [31:0] data;
    logic [255:0] target;

    // one counter for each pair, the banks taken in turn, each given a
    // first count well ahead of its pair
    for (int p = 0; p < 4 * GAPS; p++) begin
      do begin
        n = 256 * random_below(16) + 16 * random_below(16) + p % 16;
      end while (touched[n] || n inside {pairs});
      pairs.push_back(n);
      offer(256'd1 << (n % 256), n / 256, random_len());
    end
    background_si = random_below(16);
    for (int b = 0; b < 16; b++) begin
      do begin
        background[b] = 256 * background_si + 16 * random_below(16) + b;
      end while (background[b] inside {pairs});
    end
    drain();
    reg_read(ECC_CORR_COUNT_ADDR, corrected);
    if (corrected !== 32'd0) fail($sformatf("ECC_CORR_COUNT reads %0d before any injection", corrected));

    foreach (pairs[p]) begin
      n = pairs[p];
      target = 256'd1 << (n % 256);
      apart = 1 + p % GAPS;
      busy = (p / GAPS) % 2;
      arm_flip(n, random_below(128));
      ctl_align();
      due = cycle + 8 + p / (2 * GAPS);
      for (longint at = due; at <= due + 7 + apart; at++) begin
        if (at == due + 4 || at == due + 4 + apart) offer(target, n / 256, random_len(), at);
        else if (busy) offer(fill_bits(at, n % 16), background_si, random_len(), at);
      end
      drain();

      reg_read(STATUS_ADDR, data);
      if (data[2] !== 1'b0) fail($sformatf("pair %0d: injection still armed after the first update", p));
      reg_read(ECC_CORR_COUNT_ADDR, data);
      seen = int'(data - corrected);
      corrected = data;
      if (seen > 1 || (apart <= 6 && seen != 0) || (apart >= 8 && seen != 1)) begin
        fail($sformatf("pair %0d on counter %0d, %0d edges apart: flip corrected %0d times", p, n, apart, seen));
      end
    end

    foreach (pairs[p]) check_counter(pairs[p], $sformatf("pair %0d, %0d edges apart", p, 1 + p % GAPS));
    for (int b = 0; b < 16; b++) begin
      if (touched[background[b]]) check_counter(background[b], "background counter");
    end
    $display("FIGURE history_gap_pairs %0d", pairs.size());
  endtask

  // uncorrectable words through the SRAM backdoor
  // A bad word is the all-zero codeword with one byte bit and one packet bit
  // flipped, so its raw fields are those two bits. It is written straight
  // into the SRAM model, and only while every bank is idle.
  task automatic check_backdoor();
    int seen [16];
    int slot;
    foreach (seen[s]) seen[s] = 0;
    for (int k = 0; k < fakeram_backdoor_pkg::attached.size(); k++) begin
      slot = fakeram_backdoor_pkg::attached[k];
      if (slot >= 0 && slot < 16) seen[slot]++;
    end
    foreach (seen[s]) begin
      if (seen[s] != 1) fail($sformatf("%0d SRAM models serve bank %0d of partition %0d", seen[s], s % 4, s / 4));
    end
  endtask

  task automatic load_bad(input int n);
    logic [11:0] index;
    logic [127:0] word;
    index = 12'(n);
    word = (128'd1 << random_below(64)) | (128'd1 << (64 + random_below(48)));
    fakeram_backdoor_pkg::load(int'(index[1:0]), int'(index[3:2]), {index[11:8], index[7:4]}, word);
    expect_bytes[n] = word[63:0];
    expect_packets[n] = longint'(word[111:64]);
    bad[n] = 1'b1;
    touched[n] = 1'b1;
  endtask

  task automatic wait_loaded(input string what);
    int count;
    count = 0;
    while (fakeram_backdoor_pkg::waiting() > 0 && count < 8) begin
      step();
      count++;
    end
    if (fakeram_backdoor_pkg::waiting() > 0) begin
      fail($sformatf("%0d backdoor loads of %s not taken", fakeram_backdoor_pkg::waiting(), what));
    end
    steps(2);
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // updates forwarded from a bad word
  // Each bank has one bad counter and one clean one, in the same set. A
  // trial updates the bad counter two or three times, one to three read
  // slots apart, so each later update takes the bad state from the history.
  // Zero to two updates of the clean counter in the slots just before turn
  // the history ring by as many places, so that the bad state lands in each
  // of its three slots. In half the trials the clean counter also fills the
  // empty slots between the bad updates.
  int forward_si;
  int bad_row [16];
  int clean_row [16];

  // Banks 0 to 7 on even edges and 8 to 15 on odd ones, first to
  // first+width-1 of each half in one pass.
  function automatic logic [255:0] half_bits(input int half, input int first, input bit clean);
    logic [255:0] bits;
    int bank;
    bits = '0;
    for (int j = first; j < 8 && j < first + width; j++) begin
      bank = 8 * half + j;
      bits[16 * (clean ? clean_row[bank] : bad_row[bank]) + bank] = 1'b1;
    end
    return bits;
  endfunction

  task automatic test_bad_forward();
    localparam int PATTERNS = 9;
    localparam int IDLE_SLOTS = 8;
    int gaps [PATTERNS][2];
    int slot_list [$];
    bit clean_list [$];
    int slot;
    int trials;
    int banks;
    longint due;
    logic [31:0] data;

    gaps = '{'{1, 0}, '{2, 0}, '{3, 0}, '{1, 1}, '{2, 2}, '{3, 3}, '{1, 2}, '{2, 3}, '{3, 1}};
    forward_si = random_below(16);
    for (int b = 0; b < 16; b++) begin
      bad_row[b] = random_below(16);
      clean_row[b] = (bad_row[b] + 1 + random_below(15)) % 16;
    end

    check_backdoor();
    check_register(ECC_UNCORR_COUNT_ADDR, 32'd0, "before the first update");

    // The bad words are loaded again for each pattern, so that a word made
    // clean by one pattern cannot hide a fault from the next.
    trials = 0;
    for (int first = 0; first < 8; first += width) begin
      banks = 2 * ((first + width > 8) ? 8 - first : width);
      for (int p = 0; p < PATTERNS; p++) begin
        for (int b = 0; b < 16; b++) load_bad(256 * forward_si + 16 * bad_row[b] + b);
        wait_loaded("bad counters");
        ctl_align();
        due = cycle + 9;
        for (int turn = 0; turn < 3; turn++) begin
          for (int fill = 0; fill < 2; fill++) begin
            slot_list.delete();
            clean_list.delete();
            for (int s = 0; s < turn; s++) begin
              slot_list.push_back(s);
              clean_list.push_back(1'b1);
            end
            slot = turn;
            slot_list.push_back(slot);
            clean_list.push_back(1'b0);
            for (int k = 0; k < 2; k++) begin
              if (gaps[p][k] == 0) continue;
              if (fill == 1) begin
                for (int s = slot + 1; s < slot + gaps[p][k]; s++) begin
                  slot_list.push_back(s);
                  clean_list.push_back(1'b1);
                end
              end
              slot += gaps[p][k];
              slot_list.push_back(slot);
              clean_list.push_back(1'b0);
            end

            foreach (slot_list[e]) begin
              for (int half = 0; half < 2; half++) begin
                offer(half_bits(half, first, clean_list[e]), forward_si, random_len(), due + 2 * slot_list[e] + half);
              end
            end
            due += 2 * (slot + 1 + IDLE_SLOTS);
            expect_detections += banks;
            trials++;
          end
        end
        drain();

        // only the first bad update of each trial reads the SRAM
        reg_read(ECC_UNCORR_COUNT_ADDR, data);
        if (data !== 32'(expect_detections)) begin
          fail($sformatf("gaps %0d,%0d: ECC_UNCORR_COUNT reads %0d, expected %0d", gaps[p][0], gaps[p][1], data,
                         expect_detections));
          expect_detections = int'(data);
        end
      end
    end

    reg_read(IRQ_STATUS_ADDR, data);
    if (data[0] !== 1'b1) fail($sformatf("IRQ_STATUS reads 0x%08h after the detections", data));
    check_register(ECC_CORR_COUNT_ADDR, 32'd0, "after the trials");

    // read-and-clear of every bad counter, then one update of each
    for (int b = 0; b < 16; b++) check_counter(256 * forward_si + 16 * bad_row[b] + b, "bad counter", 1'b1);
    check_register(ECC_UNCORR_COUNT_ADDR, 32'(expect_detections), "after the read-and-clears");
    for (int half = 0; half < 2; half++) begin
      for (int first = 0; first < 8; first += width) offer(half_bits(half, first, 1'b0), forward_si, random_len());
    end
    drain();
    check_touched("read after the clears");
    check_register(ECC_UNCORR_COUNT_ADDR, 32'(expect_detections), "at the end");
    check_register(ECC_CORR_COUNT_ADDR, 32'd0, "at the end");
    $display("FIGURE bad_forward_trials %0d", trials);
  endtask

  // index of the first failure
  // Each bank gets two bad counters whose SRAM addresses are complements,
  // so every address bit is seen at both values in every bank. One case at
  // a time is updated after a count clear, and ECC_LAST_FAIL must name
  // exactly its BFR-id, which is the counter index plus one.
  task automatic test_fail_index();
    int cases [$];
    int address;
    int n;

    for (int b = 0; b < 16; b++) begin
      address = random_below(256);
      cases.push_back(256 * (address / 16) + 16 * (address % 16) + b);
      cases.push_back(256 * ((255 - address) / 16) + 16 * ((255 - address) % 16) + b);
    end
    check_backdoor();
    foreach (cases[k]) load_bad(cases[k]);
    wait_loaded("bad counters");
    check_register(ECC_LAST_FAIL_ADDR, 32'd0, "after reset");

    foreach (cases[k]) begin
      n = cases[k];
      offer(256'd1 << (n % 256), n / 256, random_len());
      drain(40);
      check_register(ECC_UNCORR_COUNT_ADDR, 32'd1, $sformatf("counter %0d", n));
      check_register(ECC_LAST_FAIL_ADDR, {1'b1, 18'd0, 13'(n + 1)}, $sformatf("counter %0d", n));
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      check_register(ECC_LAST_FAIL_ADDR, {1'b0, 18'd0, 13'(n + 1)}, $sformatf("counter %0d after the clear", n));
    end

    // The read-and-clears are detections too, and the first one stays.
    expect_detections = 0;
    foreach (cases[k]) check_counter(cases[k], "bad counter", 1'b1);
    check_register(ECC_UNCORR_COUNT_ADDR, 32'(expect_detections), "after the read-and-clears");
    check_register(ECC_LAST_FAIL_ADDR, {1'b1, 18'd0, 13'(cases[0] + 1)}, "after the read-and-clears");
    $display("FIGURE fail_index_cases %0d", cases.size());
  endtask

  // two-bit injections in every bank
  // Each bank takes one pair of distinct bits with INJ_BITS[16] set, which
  // must leave an uncorrectable word, and one pair that names the same bit
  // twice, whose flips cancel. The distinct pairs cover byte, packet,
  // reserved and check bits, with the higher bit first in some of them.
  function automatic logic [31:0] pair_bits(input int first, input int second);
    return {15'd0, 1'b1, 1'b0, 7'(second), 1'b0, 7'(first)};
  endfunction

  function automatic int idle_counter(input int bank);
    int n;
    do begin
      n = 256 * random_below(16) + 16 * random_below(16) + bank;
    end while (touched[n]);
    return n;
  endfunction

  task automatic update_once(input int n);
    offer(256'd1 << (n % 256), n / 256, random_len());
    drain(40);
  endtask

  task automatic check_taken(input int n);
    logic [31:0] data;
    reg_read(STATUS_ADDR, data);
    if (data[2] !== 1'b0) fail($sformatf("injection into counter %0d still armed after its update", n));
  endtask

  // A count that differs is reported once and then followed, so that one
  // bad bank does not fail every later bank.
  task automatic check_count(input logic [11:0] addr, inout int expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== 32'(expected)) begin
      fail($sformatf("%s: 0x%03h reads %0d, expected %0d", what, addr, data, expected));
      expected = int'(data);
    end
  endtask

  task automatic test_inject_pairs();
    localparam int BANKS = 16;
    int pairs [BANKS][2];
    int same [BANKS];
    int corrected;
    int n;
    string place;
    logic [127:0] mask;

    pairs = '{'{0, 1}, '{63, 64}, '{64, 111}, '{120, 127}, '{5, 70}, '{100, 121}, '{30, 119}, '{124, 47},
              '{88, 89}, '{112, 126}, '{40, 17}, '{75, 122}, '{2, 125}, '{97, 55}, '{123, 106}, '{9, 120}};
    same = '{0, 63, 64, 111, 120, 127, 33, 70, 115, 90, 12, 123, 47, 100, 5, 126};
    corrected = 0;
    check_count(ECC_UNCORR_COUNT_ADDR, expect_detections, "before the first injection");

    for (int b = 0; b < BANKS; b++) begin
      place = $sformatf("partition %0d bank %0d", b % 4, b / 4);

      // distinct bits, read as an uncorrectable word
      n = idle_counter(b);
      update_once(n);
      arm_flip(n, pair_bits(pairs[b][0], pairs[b][1]));
      update_once(n);
      check_taken(n);
      mask = (128'd1 << pairs[b][0]) | (128'd1 << pairs[b][1]);
      expect_bytes[n] ^= mask[63:0];
      expect_packets[n] ^= longint'(mask[111:64]);
      bad[n] = 1'b1;
      check_counter(n, $sformatf("%s, bits %0d and %0d", place, pairs[b][0], pairs[b][1]));
      check_count(ECC_UNCORR_COUNT_ADDR, expect_detections, $sformatf("%s, read of the bad word", place));
      check_counter(n, $sformatf("%s, clear of the bad word", place), 1'b1);
      check_count(ECC_UNCORR_COUNT_ADDR, expect_detections, $sformatf("%s, clear of the bad word", place));

      // the same bit twice, read clean
      n = idle_counter(b);
      update_once(n);
      arm_flip(n, pair_bits(same[b], same[b]));
      update_once(n);
      check_taken(n);
      check_counter(n, $sformatf("%s, bit %0d twice", place, same[b]));
      check_count(ECC_CORR_COUNT_ADDR, corrected, $sformatf("%s, read after the same-bit pair", place));
    end

    check_touched("read after the injections");
    check_count(ECC_UNCORR_COUNT_ADDR, expect_detections, "at the end");
    check_count(ECC_CORR_COUNT_ADDR, corrected, "at the end");
    $display("FIGURE inject_pairs_banks %0d", BANKS);
  endtask

  // test selection
  event test_go;
  event test_done;

  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("test %s seed %0d", test_name, seed);
    power_up();
    ->test_go;
    @(test_done);
    finish_run();
  end

  initial begin
    @(test_go);
    if (test_name == "idle") begin
      test_idle();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "quarter") begin
      test_quarter();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "history_gap") begin
      test_history_gap();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "bad_forward") begin
      test_bad_forward();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "fail_index") begin
      test_fail_index();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "inject_pairs") begin
      test_inject_pairs();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (!(test_name inside {"idle", "quarter", "history_gap", "bad_forward", "fail_index", "inject_pairs"})) begin
      fail($sformatf("no test named %s", test_name));
      ->test_done;
    end
  end

  // watchdog
  initial begin
    forever begin
      steps(1000);
      if (cycle >= WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finish_run();
      end
    end
  end

endmodule
