// Self-checking top-level testbench of ambleside_acct
module ambleside_acct_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acct_tb_pkg::*;

  localparam int W = acct_pkg::COMPACT_WIDTH;
  localparam int SCAN_CHAINS = acct_pkg::SCAN_CHAINS;
  localparam int RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  localparam int MAX_ERRORS = 40;
  localparam string VECTOR_FILE = "tests/cases/hsiao_vectors.hex";

  // clocks
  logic clk;
  logic ctl_clk;
  realtime period_ns;
  realtime high_ns;
  realtime low_ns;
  longint cycle;
  longint ctl_cycle;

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

  // port checkers
  logic judge;
  int axi_errors;
  int desc_errors;

  acct_axi_checker u_axi_checker (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .judge         (judge),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .errors        (axi_errors)
  );

  acct_desc_checker u_desc_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .judge      (judge),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .errors     (desc_errors)
  );

  // clock generation
  // ctl_clk toggles on every rising edge of clk, in the same time step, so
  // its rising edges fall on every other rising edge of clk.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    period_ns = 0.909;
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

  initial begin
    cycle = 0;
    ctl_cycle = 0;
  end

  always @(posedge clk) cycle++;

  always @(posedge ctl_clk) ctl_cycle++;

  // run control
  bit verbose;
  string test_name;
  int seed;
  int errors;
  int error_limit;
  longint watchdog_cycles;
  logic [63:0] rng_state;

  task automatic finish_run();
    int total;
    total = errors + axi_errors + desc_errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $realtime, test_name, message);
    if (errors + axi_errors + desc_errors >= error_limit) finish_run();
  endtask

  // stimulus generator, seeded by +seed
  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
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

  task automatic ctl_steps(input longint count);
    repeat (count) ctl_step();
  endtask

  // Every process of the testbench waits on the falling edge of clk only,
  // so ctl_clk low here marks a sampling point.
  task automatic ctl_align();
    if (ctl_clk !== 1'b0) @(negedge clk);
  endtask

  // scoreboard
  // Each counter is a settled base plus the lengths of the updates accepted
  // since, in order. A result must be the base plus a prefix of them.
  longint unsigned base_bytes [COUNTERS];
  longint unsigned base_packets [COUNTERS];
  int unsigned pending [COUNTERS][$];
  bit touched [COUNTERS];
  logic [15:0] set_enable_model;

  task automatic scoreboard_clear();
    for (int n = 0; n < COUNTERS; n++) begin
      base_bytes[n] = 0;
      base_packets[n] = 0;
      pending[n].delete();
    end
  endtask

  function automatic logic [63:0] expected_bytes(input int n);
    logic [63:0] sum;
    sum = base_bytes[n];
    for (int j = 0; j < pending[n].size(); j++) sum += 64'(pending[n][j]);
    return sum;
  endfunction

  function automatic logic [47:0] expected_packets(input int n);
    return 48'(base_packets[n] + 64'(pending[n].size()));
  endfunction

  task automatic scoreboard_set(input int n, input logic [63:0] bytes, input logic [47:0] packets);
    base_bytes[n] = bytes;
    base_packets[n] = 64'(packets);
    pending[n].delete();
  endtask

  task automatic settle(input int n, input bit clear, input logic [63:0] bytes, input logic [47:0] packets,
                        input bit exact, input string what);
    logic [47:0] delta;
    logic [63:0] sum;
    int count;
    delta = packets - 48'(base_packets[n]);
    count = pending[n].size();
    if (delta > 48'(count)) begin
      fail($sformatf("%s counter %0d: %0d packets, expected %0d to %0d", what, n, packets,
                     base_packets[n], 48'(base_packets[n] + 64'(count))));
      scoreboard_set(n, clear ? 64'd0 : bytes, clear ? 48'd0 : packets);
      return;
    end
    if (exact && delta != 48'(count)) begin
      fail($sformatf("%s counter %0d: %0d packets, expected %0d", what, n, packets, 48'(base_packets[n] + 64'(count))));
    end
    sum = base_bytes[n];
    for (int j = 0; j < int'(delta); j++) sum += 64'(pending[n][j]);
    if (bytes != sum) begin
      fail($sformatf("%s counter %0d: %0d bytes with %0d packets, expected %0d", what, n, bytes, packets, sum));
    end
    for (int j = 0; j < int'(delta); j++) void'(pending[n].pop_front());
    if (clear) begin
      base_bytes[n] = 0;
      base_packets[n] = 0;
    end else begin
      base_bytes[n] = bytes;
      base_packets[n] = 64'(packets);
    end
  endtask

  // descriptor source
  typedef struct {
    descriptor_t desc;
    longint not_before;
  } queued_t;

  queued_t desc_queue[$];
  descriptor_t desc_current;
  bit desc_presenting;
  int desc_gap_count;
  longint accepted_total;
  longint updates_total;
  bit accept_logging;
  longint accept_log[$];
  longint compactor_free;
  longint bank_free [16];
  longint last_accept_cycle;

  initial begin
    desc_valid = 1'b0;
    desc_bitstring = '0;
    desc_si = '0;
    desc_len = '0;
    desc_presenting = 1'b0;
    desc_gap_count = 0;
    accepted_total = 0;
    updates_total = 0;
    accept_logging = 1'b0;
    compactor_free = 0;
    last_accept_cycle = 0;
    foreach (bank_free[b]) bank_free[b] = 0;
  end

  function automatic descriptor_t make_descriptor(input logic [255:0] bits, input int si, input int len, input int gap = 0);
    descriptor_t d;
    d.bits = bits;
    d.si = 4'(si);
    d.len = 14'(len);
    d.gap = gap;
    return d;
  endfunction

  task automatic send(input descriptor_t d, input longint not_before = 0);
    queued_t item;
    item.desc = d;
    item.not_before = not_before;
    desc_queue.push_back(item);
  endtask

  task automatic send_bits(input logic [255:0] bits, input int si, input int len, input int gap = 0);
    send(make_descriptor(bits, si, len, gap));
  endtask

  // Work estimate of one accepted descriptor: the compactor takes it in
  // ceil(n/W) cycles and each bank does one update every two cycles.
  task automatic account(input descriptor_t d, input longint at);
    int ones;
    longint start;
    ones = $countones(d.bits);
    start = (compactor_free > at) ? compactor_free : at;
    compactor_free = start + ((ones + W - 1) / W > 0 ? (ones + W - 1) / W : 1);
    for (int i = 0; i < 256; i++) begin
      if (d.bits[i]) begin
        bank_free[i & 15] = ((bank_free[i & 15] > start) ? bank_free[i & 15] : start) + 2;
      end
    end
  endtask

  task automatic accept_descriptor(input descriptor_t d, input longint at);
    int n;
    accepted_total++;
    last_accept_cycle = at;
    if (accept_logging) accept_log.push_back(at);
    if (verbose) $display("accepted at %0d: si %0d, %0d bits, length %0d", at, d.si, $countones(d.bits), d.len);
    account(d, at);
    if (set_enable_model[d.si]) begin
      for (int word = 0; word < 8; word++) begin
        if (d.bits[word*32 +: 32] != 32'd0) begin
          for (int i = word * 32; i < word * 32 + 32; i++) begin
            if (d.bits[i]) begin
              n = 256 * int'(d.si) + i;
              pending[n].push_back(32'(d.len));
              touched[n] = 1'b1;
              updates_total++;
            end
          end
        end
      end
    end
  endtask

  // Values for the coming rising edge are set at the falling edge. A
  // descriptor presented while desc_ready is already high is taken at that
  // edge, so it is accounted here.
  always @(negedge clk) begin
    if (!desc_presenting && desc_queue.size() > 0 && cycle >= desc_queue[0].not_before) begin
      if (desc_gap_count >= desc_queue[0].desc.gap) begin
        desc_current = desc_queue[0].desc;
        void'(desc_queue.pop_front());
        desc_presenting = 1'b1;
        desc_gap_count = 0;
      end else begin
        desc_gap_count++;
      end
    end
    desc_valid = desc_presenting;
    if (desc_presenting) begin
      desc_bitstring = desc_current.bits;
      desc_si = desc_current.si;
      desc_len = desc_current.len;
    end
    if (desc_presenting && desc_ready === 1'b1 && rst_n === 1'b1) begin
      accept_descriptor(desc_current, cycle + 1);
      desc_presenting = 1'b0;
    end
  end

  task automatic wait_sent(input longint limit = 200000);
    longint start;
    start = cycle;
    while (desc_queue.size() > 0 || desc_presenting) begin
      step();
      if (cycle - start > limit) begin
        fail("descriptors not taken in time");
        desc_queue.delete();
        desc_presenting = 1'b0;
        return;
      end
    end
  endtask

  // Wait until every accepted update can have reached its bank.
  task automatic drain(input int margin = 120);
    longint quiet_at;
    wait_sent();
    quiet_at = compactor_free;
    foreach (bank_free[b]) if (bank_free[b] > quiet_at) quiet_at = bank_free[b];
    quiet_at += margin;
    while (cycle < quiet_at) step();
    steps(8);
  endtask

  // AXI master
  bit axi_aborted;
  longint write_accept_ctl;
  longint read_accept_ctl;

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
    axi_aborted = 1'b0;
    write_accept_ctl = 0;
    read_accept_ctl = 0;
  end

  // A transfer is given up when the control reset is asserted under it.
  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp, input int aw_delay, input int w_delay,
                                input int b_delay, input longint limit, input bit hold_in_reset);
    bit aw_done;
    bit w_done;
    bit b_done;
    int b_wait;
    longint count;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    b_wait = 0;
    count = 0;
    resp = 2'bxx;
    axi_aborted = 1'b0;
    ctl_align();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    forever begin
      if (ctl_rst_n !== 1'b1 && !hold_in_reset) begin
        axi_aborted = 1'b1;
        break;
      end
      s_axi_awvalid = !aw_done && count >= aw_delay;
      s_axi_wvalid = !w_done && count >= w_delay;
      if (s_axi_bvalid === 1'b1) b_wait++;
      s_axi_bready = !b_done && b_wait > b_delay;
      if (b_delay == 0) s_axi_bready = !b_done;
      if (aw_done && w_done && b_done) break;
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1) begin
        if (aw_done && w_done) write_accept_ctl = ctl_cycle + 1;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        b_done = 1'b1;
      end
      ctl_step();
      count++;
      if (count > limit) begin
        fail($sformatf("write to 0x%03h not answered", addr));
        axi_aborted = 1'b1;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               input int r_delay, input longint limit, input bit hold_in_reset);
    bit ar_done;
    bit r_done;
    int r_wait;
    longint count;
    ar_done = 1'b0;
    r_done = 1'b0;
    r_wait = 0;
    count = 0;
    data = 'x;
    resp = 2'bxx;
    axi_aborted = 1'b0;
    ctl_align();
    s_axi_araddr = addr;
    forever begin
      if (ctl_rst_n !== 1'b1 && !hold_in_reset) begin
        axi_aborted = 1'b1;
        break;
      end
      s_axi_arvalid = !ar_done;
      if (s_axi_rvalid === 1'b1) r_wait++;
      s_axi_rready = !r_done && (r_delay == 0 || r_wait > r_delay);
      if (ar_done && r_done) break;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
        read_accept_ctl = ctl_cycle + 1;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        r_done = 1'b1;
      end
      ctl_step();
      count++;
      if (count > limit) begin
        fail($sformatf("read of 0x%03h not answered", addr));
        axi_aborted = 1'b1;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Task calls are expanded in place when compiled for the sign-off
  // simulator, so the transfer and command code runs in server processes
  // and the calls only pass requests.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
    int b_delay;
    int r_delay;
    longint limit;
    bit hold_in_reset;
  } axi_request_t;

  axi_request_t axi_request;
  logic [31:0] axi_read_data;
  logic [1:0] axi_resp;
  event axi_go;
  event axi_done;

  initial begin
    forever begin
      @(axi_go);
      if (axi_request.write) begin
        axi_write_body(axi_request.addr, axi_request.data, axi_request.strb, axi_resp, axi_request.aw_delay,
                       axi_request.w_delay, axi_request.b_delay, axi_request.limit, axi_request.hold_in_reset);
      end else begin
        axi_read_body(axi_request.addr, axi_read_data, axi_resp, axi_request.r_delay, axi_request.limit,
                      axi_request.hold_in_reset);
      end
      ->axi_done;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0, input longint limit = 4000, input bit hold_in_reset = 1'b0);
    axi_request.write = 1'b1;
    axi_request.addr = addr;
    axi_request.data = data;
    axi_request.strb = strb;
    axi_request.aw_delay = aw_delay;
    axi_request.w_delay = w_delay;
    axi_request.b_delay = b_delay;
    axi_request.limit = limit;
    axi_request.hold_in_reset = hold_in_reset;
    ->axi_go;
    @(axi_done);
    resp = axi_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_delay = 0, input longint limit = 4000, input bit hold_in_reset = 1'b0);
    axi_request.write = 1'b0;
    axi_request.addr = addr;
    axi_request.r_delay = r_delay;
    axi_request.limit = limit;
    axi_request.hold_in_reset = hold_in_reset;
    ->axi_go;
    @(axi_done);
    data = axi_read_data;
    resp = axi_resp;
  endtask

  typedef struct {
    int kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [31:0] mask;
    logic [1:0] resp;
    string what;
  } reg_request_t;

  localparam int REG_WRITE = 0;
  localparam int REG_READ = 1;
  localparam int REG_EXPECT = 2;

  reg_request_t reg_request;
  logic [31:0] reg_data;
  event reg_go;
  event reg_done;

  task automatic reg_body(input reg_request_t request, output logic [31:0] data);
    logic [1:0] resp;
    if (request.kind == REG_WRITE) begin
      axi_write(request.addr, request.data, request.strb, resp);
      if (!axi_aborted && resp !== request.resp) begin
        fail($sformatf("write 0x%08h to 0x%03h answered %0d, expected %0d", request.data, request.addr, resp, request.resp));
      end
    end else begin
      axi_read(request.addr, data, resp);
      if (!axi_aborted && resp !== request.resp) begin
        fail($sformatf("read of 0x%03h answered %0d, expected %0d", request.addr, resp, request.resp));
      end
      if (request.kind == REG_EXPECT && !axi_aborted && (data & request.mask) !== (request.data & request.mask)) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", request.what, request.addr, data & request.mask,
                       request.data & request.mask));
      end
    end
  endtask

  initial begin
    forever begin
      @(reg_go);
      reg_body(reg_request, reg_data);
      ->reg_done;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expect_resp = OKAY);
    reg_request.kind = REG_WRITE;
    reg_request.addr = addr;
    reg_request.data = data;
    reg_request.strb = strb;
    reg_request.resp = expect_resp;
    ->reg_go;
    @(reg_done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    reg_request.kind = REG_READ;
    reg_request.addr = addr;
    reg_request.resp = expect_resp;
    ->reg_go;
    @(reg_done);
    data = reg_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    reg_request.kind = REG_EXPECT;
    reg_request.addr = addr;
    reg_request.data = value;
    reg_request.mask = mask;
    reg_request.resp = OKAY;
    reg_request.what = what;
    ->reg_go;
    @(reg_done);
  endtask

  // counter commands
  task automatic command_body(input int n, input logic [31:0] word, input logic [3:0] strb,
                              output command_result_t result);
    logic [31:0] data;
    logic [1:0] resp;
    int polls;
    result.write_resp = 2'bxx;
    result.status = 'x;
    result.bytes = 'x;
    result.packets = 'x;
    result.aborted = 1'b0;
    if (verbose) $display("command on %0d starts at cycle %0d", n, cycle);
    axi_write(CMD_ADDR, word, strb, resp);
    if (verbose) $display("command write answered at cycle %0d", cycle);
    result.write_resp = resp;
    if (axi_aborted) begin
      result.aborted = 1'b1;
      return;
    end
    polls = 0;
    do begin
      axi_read(CMD_STATUS_ADDR, data, resp);
      if (axi_aborted) begin
        result.aborted = 1'b1;
        return;
      end
      polls++;
    end while (data[CMD_BUSY] === 1'b1 && polls < 400);
    result.status = data;
    if (data[CMD_BUSY] !== 1'b0) begin
      fail($sformatf("command on counter %0d still busy", n));
      return;
    end
    if (data[CMD_ERROR] === 1'b1) return;
    for (int beat = 0; beat < 4; beat++) begin
      axi_read(RESULT_BYTES_LO_ADDR + 12'(4 * beat), data, resp);
      if (axi_aborted) begin
        result.aborted = 1'b1;
        return;
      end
      if (resp !== OKAY) fail($sformatf("RESULT read %0d of counter %0d answered %0d", beat, n, resp));
      case (beat)
        0: result.bytes[31:0] = data;
        1: result.bytes[63:32] = data;
        2: result.packets[31:0] = data;
        default: begin
          result.packets[47:32] = data[15:0];
          if (data[31:16] !== 16'd0) fail($sformatf("RESULT_PACKETS_HI reads 0x%08h for counter %0d", data, n));
        end
      endcase
    end
    if (verbose) $display("command on %0d: write done, %0d polls, finished at cycle %0d", n, polls, cycle);
  endtask

  typedef struct {
    int n;
    bit clear;
    bit exact;
    logic [4:0] status;
    logic [127:0] raw;
    string what;
  } check_request_t;

  int command_counter;
  logic [31:0] command_word;
  logic [3:0] command_strb;
  command_result_t command_result;
  check_request_t check_request;
  event command_go;
  event command_done;
  event check_go;
  event check_done;

  task automatic counter_command(input int n, input bit clear, output command_result_t result,
                                 input logic [31:0] word = 32'hFFFF_FFFF, input logic [3:0] strb = 4'hF);
    command_counter = n;
    command_word = (word == 32'hFFFF_FFFF) ? cmd_word(n, clear) : word;
    command_strb = strb;
    ->command_go;
    @(command_done);
    result = command_result;
  endtask

  // A command whose status is given. A clean or corrected result settles
  // the scoreboard, an uncorrectable one is compared with the raw word.
  task automatic check_body(input check_request_t request);
    command_result_t result;
    counter_command(request.n, request.clear, result);
    if (result.aborted) begin
      fail($sformatf("%s of counter %0d was cut off", request.what, request.n));
      return;
    end
    if (result.write_resp !== OKAY) begin
      fail($sformatf("%s of counter %0d: CMD write answered %0d", request.what, request.n, result.write_resp));
    end
    if (result.status[4:0] !== request.status) begin
      fail($sformatf("%s of counter %0d: CMD_STATUS 0x%02h, expected 0x%02h", request.what, request.n,
                     result.status[4:0], request.status));
      return;
    end
    if (request.status[CMD_UNCORRECTABLE]) begin
      if (result.bytes !== request.raw[63:0] || result.packets !== request.raw[111:64]) begin
        fail($sformatf("%s of counter %0d: %0d bytes %0d packets, expected the raw %0d bytes %0d packets",
                       request.what, request.n, result.bytes, result.packets, request.raw[63:0], request.raw[111:64]));
      end
      if (request.clear) scoreboard_set(request.n, 64'd0, 48'd0);
    end else begin
      settle(request.n, request.clear, result.bytes, result.packets, request.exact, request.what);
    end
  endtask

  initial begin
    forever begin
      @(command_go);
      command_body(command_counter, command_word, command_strb, command_result);
      ->command_done;
    end
  end

  initial begin
    forever begin
      @(check_go);
      check_body(check_request);
      ->check_done;
    end
  end

  task automatic expect_command(input int n, input bit clear, input logic [4:0] status, input string what,
                                input logic [127:0] raw = '0);
    check_request.n = n;
    check_request.clear = clear;
    check_request.exact = 1'b1;
    check_request.status = status;
    check_request.raw = raw;
    check_request.what = what;
    ->check_go;
    @(check_done);
  endtask

  // A command on a clean counter: done, no error flags, result a prefix.
  task automatic check_counter(input int n, input bit clear, input bit exact, input string what = "read");
    check_request.n = n;
    check_request.clear = clear;
    check_request.exact = exact;
    check_request.status = 5'b00010;
    check_request.raw = '0;
    check_request.what = what;
    ->check_go;
    @(check_done);
  endtask

  task automatic check_touched(input int extra_zero = 8);
    int n;
    drain();
    for (n = 0; n < COUNTERS; n++) begin
      if (touched[n]) check_counter(n, 1'b0, 1'b1, "final read");
    end
    for (int k = 0; k < extra_zero; k++) begin
      n = random_below(COUNTERS);
      if (!touched[n]) check_counter(n, 1'b0, 1'b1, "untouched read");
    end
  endtask

  // resets
  task automatic wait_ready(input string what, input int limit = INIT_CYCLES + 64);
    int count;
    count = 0;
    while (desc_ready !== 1'b1) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("desc_ready not high %0d cycles after %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_init_done(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, data);
      polls++;
    end while (data[STATUS_INIT_DONE] !== 1'b1 && polls < 400);
    if (data[STATUS_INIT_DONE] !== 1'b1) fail($sformatf("init sweep not done after %s", what));
  endtask

  task automatic core_reset_model();
    scoreboard_clear();
    set_enable_model = 16'hFFFF;
    compactor_free = 0;
    foreach (bank_free[b]) bank_free[b] = 0;
  endtask

  // Both resets from power-up. ctl_first releases the control reset first.
  task automatic power_up(input int hold = RESET_CYCLES, input int stagger = 0, input bit ctl_first = 1'b1);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    steps(hold);
    judge = 1'b1;
    if (ctl_first) ctl_rst_n = 1'b1;
    else rst_n = 1'b1;
    steps(stagger);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_reset_model();
  endtask

  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    judge = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    error_limit = MAX_ERRORS;
    void'($value$plusargs("max_errors=%d", error_limit));
    set_enable_model = 16'hFFFF;
    foreach (touched[n]) touched[n] = 1'b0;
  end

  // stimulus helpers
  function automatic logic [255:0] low_bits(input int count);
    logic [255:0] bits;
    bits = '0;
    for (int i = 0; i < count; i++) bits[i] = 1'b1;
    return bits;
  endfunction

  function automatic logic [255:0] random_bits(input int count);
    logic [255:0] bits;
    int placed;
    int i;
    bits = '0;
    placed = 0;
    while (placed < count) begin
      i = random_below(256);
      if (!bits[i]) begin
        bits[i] = 1'b1;
        placed++;
      end
    end
    return bits;
  endfunction

  // count bits in distinct banks, each at a random address
  function automatic logic [255:0] spread_bits(input int count);
    logic [255:0] bits;
    logic [15:0] used;
    int placed;
    int bank;
    int index;
    bits = '0;
    used = '0;
    placed = 0;
    while (placed < count && placed < 16) begin
      bank = random_below(16);
      if (!used[bank]) begin
        used[bank] = 1'b1;
        index = bank + 16 * random_below(16);
        bits[index] = 1'b1;
        placed++;
      end
    end
    return bits;
  endfunction

  function automatic logic [255:0] bank_bits(input int bank, input int count);
    logic [255:0] bits;
    bits = '0;
    for (int m = 0; m < count && m < 16; m++) bits[bank + 16 * m] = 1'b1;
    return bits;
  endfunction

  function automatic logic [255:0] counter_bit(input int n);
    logic [255:0] bits;
    bits = '0;
    bits[n % 256] = 1'b1;
    return bits;
  endfunction

  function automatic int random_len();
    int pick;
    pick = random_below(20);
    if (pick == 0) return 0;
    if (pick == 1) return 16383;
    return random_below(16384);
  endfunction

  task automatic send_update(input int n, input int len, input int gap = 0, input longint not_before = 0);
    send(make_descriptor(counter_bit(n), n / 256, len, gap), not_before);
  endtask

  // Traffic draws its bits from a fixed set of positions, a few in each
  // bank, so that the final read of every touched counter stays short.
  logic [255:0] live_bits;

  initial live_bits = '0;

  task automatic choose_live_bits(input int per_bank);
    live_bits = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int placed = 0; placed < per_bank;) begin
        int i;
        i = bank + 16 * random_below(16);
        if (!live_bits[i]) begin
          live_bits[i] = 1'b1;
          placed++;
        end
      end
    end
  endtask

  function automatic logic [255:0] live_subset(input int count);
    logic [255:0] bits;
    int live [$];
    int pick;
    for (int i = 0; i < 256; i++) if (live_bits[i]) live.push_back(i);
    bits = '0;
    for (int k = 0; k < count && live.size() > 0; k++) begin
      pick = random_below(live.size());
      bits[live[pick]] = 1'b1;
      live.delete(pick);
    end
    return bits;
  endfunction

  // descriptors per cycle between two entries of the acceptance log
  function automatic real window_rate(input int first, input int last);
    return real'(last - first) / real'(accept_log[last] - accept_log[first]);
  endfunction

  // workload
  task automatic test_workload();
    logic [31:0] data;
    logic [255:0] bits;
    int even_count;
    int random_count;
    int full_count;
    int random_start;
    int full_start;
    real even_rate;
    real random_rate;
    real full_cycles;
    realtime start_ns;
    realtime end_ns;

    even_count = 3000;
    random_count = 2000;
    full_count = 110;

    reg_read(CONFIG_ADDR, data);
    if (data[3:0] !== 4'(W)) fail($sformatf("CONFIG reads width %0d, the package has %0d", data[3:0], W));
    $display("FIGURE compactor_width %0d", W);

    // even W-bit phase, random spread, fully set strings
    accept_log.delete();
    accept_logging = 1'b1;
    start_ns = $realtime;
    for (int k = 0; k < even_count; k++) begin
      send_bits((k % 2 == 0) ? low_bits(W) : low_bits(W) << 8, (k / 2) % 2, random_len());
    end
    for (int k = 0; k < random_count; k++) begin
      bits = random_bits(W);
      send_bits(bits, 0, random_len());
    end
    for (int k = 0; k < full_count; k++) send_bits('1, 0, random_len());
    wait_sent();
    end_ns = $realtime;
    accept_logging = 1'b0;

    // The first entries of each phase only fill the FIFO, so each window
    // starts well inside its phase.
    random_start = even_count;
    full_start = even_count + random_count;
    even_rate = W * window_rate(1000, even_count - 1);
    random_rate = W * window_rate(random_start + 1000, random_start + random_count - 1);
    full_cycles = 1.0 / window_rate(full_start + 75, full_start + full_count - 1);
    $display("FIGURE updates_per_cycle %0.3f", even_rate);
    $display("FIGURE fullset_cycles_per_packet %0.3f", full_cycles);
    $display("FIGURE random_updates_per_cycle %0.3f", random_rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (even_rate < 0.99 * W) fail($sformatf("even workload runs at %0.3f updates a cycle", even_rate));
    if (full_cycles > 1.01 * real'((256 + W - 1) / W)) fail($sformatf("fully set strings take %0.3f cycles", full_cycles));
    if (W < 6 || W > 8) fail($sformatf("compactor width %0d outside 6 to 8", W));

    check_touched();
  endtask

  // random traffic with commands
  task automatic test_traffic();
    int hot_si [3];
    int hot_bits [$];
    int count;
    int commands;
    int ones;
    int pick;
    int si;
    int gap;
    int n;
    logic [255:0] bits;
    logic [255:0] previous;

    count = 2500;
    commands = 60;
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("commands=%d", commands));
    hot_si[0] = random_below(16);
    hot_si[1] = (hot_si[0] + 1 + random_below(15)) % 16;
    hot_si[2] = hot_si[0];
    while (hot_si[2] == hot_si[0] || hot_si[2] == hot_si[1]) hot_si[2] = random_below(16);

    choose_live_bits(3);
    hot_bits.delete();
    for (int i = 0; i < 256; i++) if (live_bits[i] && chance(50)) hot_bits.push_back(i);
    previous = '0;
    for (int k = 0; k < count; k++) begin
      pick = random_below(100);
      if (pick < 25) bits = live_subset(W);
      else if (pick < 40) begin
        bits = '0;
        ones = random_below(3);
        for (int j = 0; j <= ones; j++) begin
          n = hot_bits[random_below(hot_bits.size())];
          bits[n] = 1'b1;
        end
      end
      else if (pick < 46) bits = live_bits;
      else if (pick < 54) bits = '0;
      else if (pick < 68) bits = live_subset(W + 1 + random_below(40));
      else if (pick < 78) bits = previous;
      else if (pick < 88) bits = live_bits & bank_bits(random_below(16), 16);
      else bits = live_subset(1 + random_below(W));
      si = hot_si[random_below(3)];
      pick = random_below(100);
      if (pick < 70) gap = 0;
      else if (pick < 96) gap = 1 + random_below(12);
      else gap = 50 + random_below(100);
      send_bits(bits, si, random_len(), gap);
      previous = bits;
    end

    for (int c = 0; c < commands; c++) begin
      steps(random_below(80));
      n = 256 * hot_si[random_below(3)];
      n += hot_bits[random_below(hot_bits.size())];
      if (chance(50)) check_counter(n, 1'b1, 1'b0, "read-and-clear in traffic");
      else check_counter(n, 1'b0, 1'b0, "read in traffic");
    end
    check_touched();
  endtask

  // same-counter hazards
  task automatic test_hazard();
    int distances [10];
    int n;
    int other;
    int base;
    command_result_t result;

    distances = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12};

    // one counter at descriptor spacing d, with reads among the updates
    foreach (distances[k]) begin
      n = 256 * random_below(16);
      n += 16 * random_below(16) + k % 16;
      for (int j = 0; j < 10; j++) send_update(n, random_len(), j == 0 ? 0 : distances[k] - 1);
      steps(3 * distances[k] + 6);
      check_counter(n, 1'b0, 1'b0, $sformatf("read among updates %0d apart", distances[k]));
      drain();
      check_counter(n, 1'b0, 1'b1, $sformatf("read after updates %0d apart", distances[k]));
    end

    // two addresses of one bank taking turns
    foreach (distances[k]) begin
      if (distances[k] > 4) continue;
      n = 256 * random_below(16);
      n += 16 * random_below(15);
      n += random_below(16);
      other = n + 16;
      for (int j = 0; j < 12; j++) send_update(j % 2 ? other : n, random_len(), j == 0 ? 0 : distances[k] - 1);
      drain();
      check_counter(n, 1'b0, 1'b1, "read after alternating addresses");
      check_counter(other, 1'b0, 1'b1, "read after alternating addresses");
    end

    // read-and-clear meeting a burst of updates, swept over the burst's start
    n = 256 * 7 + 16 * 3 + 9;
    for (int offset = -12; offset <= 48; offset++) begin
      send_update(n, random_len());
      drain(40);
      ctl_align();
      base = cycle + 20;
      send_update(n, random_len(), 0, base + offset);
      for (int j = 0; j < 5; j++) send_update(n, random_len());
      while (cycle < base) step();
      check_counter(n, 1'b1, 1'b0, $sformatf("read-and-clear with updates from %0d", offset));
      drain(40);
      check_counter(n, 1'b0, 1'b1, $sformatf("read after read-and-clear with updates from %0d", offset));
    end

    // a read-and-clear then updates on the next cycles, several counters
    for (int k = 0; k < 8; k++) begin
      n = 256 * random_below(16);
      n += random_below(256);
      send_update(n, random_len());
      drain(40);
      counter_command(n, 1'b1, result);
      if (result.status[4:0] !== 5'b00010) fail($sformatf("read-and-clear of counter %0d: CMD_STATUS 0x%02h", n, result.status[4:0]));
      else settle(n, 1'b1, result.bytes, result.packets, 1'b1, "read-and-clear");
      for (int j = 0; j < 4; j++) send_update(n, random_len());
      drain(40);
      check_counter(n, 1'b0, 1'b1, "read after updates behind a read-and-clear");
    end
    check_touched(0);
  endtask

  // ECC helpers
  logic [127:0] vectors [0:1023];
  bit irq_trace [longint];
  bit irq_tracing;
  logic [31:0] corr_expected;
  logic [31:0] uncorr_expected;

  initial begin
    irq_tracing = 1'b0;
    corr_expected = '0;
    uncorr_expected = '0;
  end

  always @(negedge clk) if (irq_tracing && ctl_clk === 1'b0) irq_trace[ctl_cycle] = irq === 1'b1;

  function automatic longint first_level(input longint from, input longint to, input bit level);
    for (longint t = from; t <= to; t++) begin
      if (irq_trace.exists(t) && irq_trace[t] == level) return t;
    end
    return -1;
  endfunction

  // The package's code functions are checked against the reference model's
  // vectors before any expectation is drawn from them.
  task automatic check_vectors();
    int records;
    logic [127:0] word;
    logic [127:0] received;
    logic [127:0] expect_word;
    logic [127:0] corrected;
    logic [7:0] syndrome;
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh(VECTOR_FILE, vectors);
    records = int'(vectors[0]);
    if (records < 100 || records > 340) begin
      fail($sformatf("%s holds %0d records", VECTOR_FILE, records));
      return;
    end
    for (int r = 0; r < records; r++) begin
      word = vectors[1 + 3 * r];
      received = vectors[2 + 3 * r];
      expect_word = vectors[3 + 3 * r];
      syndrome = hsiao_syndrome(received);
      corrected = hsiao_correct(received);
      if (hsiao_encode(word[119:0]) !== word) fail($sformatf("code vector %0d: check bits differ", r));
      else if (syndrome !== expect_word[127:120]) fail($sformatf("code vector %0d: syndrome differs", r));
      else if (hsiao_class(syndrome) != int'(expect_word[119:112])) fail($sformatf("code vector %0d: class differs", r));
      else if (corrected[111:0] !== expect_word[111:0]) fail($sformatf("code vector %0d: corrected data differs", r));
    end
    $display("checked %0d code vectors", records);
  endtask

  task automatic arm_injection(input int n, input logic [31:0] inj_bits);
    logic [31:0] data;
    int polls;
    reg_write(INJ_TARGET_ADDR, 32'(n));
    reg_write(INJ_BITS_ADDR, inj_bits);
    reg_write(INJ_CTRL_ADDR, 32'd1);
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, data);
      polls++;
    end while (data[STATUS_ARMED] !== 1'b1 && polls < 50);
    if (data[STATUS_ARMED] !== 1'b1) fail($sformatf("injection into counter %0d not armed", n));
  endtask

  function automatic logic [127:0] clean_word(input int n);
    return hsiao_encode({8'd0, expected_packets(n), expected_bytes(n)});
  endfunction

  function automatic logic [4:0] status_for(input logic [127:0] mask);
    case (hsiao_class(hsiao_syndrome(mask)))
      ECC_CLEAN: return 5'b00010;
      ECC_CORRECTED: return 5'b01010;
      default: return 5'b10010;
    endcase
  endfunction


  task automatic expect_counts(input string what);
    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, {what, ", corrected count"});
    reg_expect(ECC_UNCORR_COUNT_ADDR, uncorr_expected, {what, ", uncorrectable count"});
  endtask

  task automatic expect_irq(input bit level, input string what);
    ctl_steps(3);
    if (irq !== level) fail($sformatf("%s: irq is %b", what, irq));
  endtask

  function automatic logic [31:0] fail_log(input int n);
    return {1'b1, 18'd0, 13'(n + 1)};
  endfunction

  // ECC_LAST_FAIL after a count clear, the BFR-id kept without [31]
  function automatic logic [31:0] held_log(input int n);
    return {19'd0, 13'(n + 1)};
  endfunction

  // make counter n hold an uncorrectable word; returns that word
  task automatic make_bad(input int n, input logic [31:0] inj_bits, output logic [127:0] raw);
    send_update(n, random_len());
    drain(40);
    arm_injection(n, inj_bits);
    send_update(n, random_len());
    drain(40);
    reg_expect(STATUS_ADDR, 32'd0, "injection taken", 32'h4);
    raw = clean_word(n) ^ flip_mask(inj_bits);
  endtask

  task automatic irq_race(input int n, output longint error_latency);
    longint error_at;
    longint clear_at;
    longint clear_latency;
    longint base_ctl;
    longint found;
    bit level;
    logic [1:0] resp;

    reg_write(IRQ_ENABLE_ADDR, 32'd1);
    reg_write(IRQ_STATUS_ADDR, 32'd1);
    ctl_steps(4);
    irq_trace.delete();
    irq_tracing = 1'b1;
    error_latency = 0;

    // error to irq
    ctl_align();
    error_at = ctl_cycle + 4;
    send_update(n, 1, 0, cycle + 8);
    ctl_steps(80);
    uncorr_expected++;
    found = first_level(error_at, error_at + 80, 1'b1);
    if (found < 0) begin
      fail("irq did not rise after an uncorrectable read");
      irq_tracing = 1'b0;
      return;
    end
    error_latency = found - error_at;

    // clear to irq
    ctl_align();
    clear_at = ctl_cycle;
    axi_write(IRQ_STATUS_ADDR, 32'd1, 4'hF, resp);
    ctl_steps(20);
    found = first_level(clear_at, clear_at + 40, 1'b0);
    if (found < 0) begin
      fail("irq did not fall after IRQ_STATUS was cleared");
      irq_tracing = 1'b0;
      return;
    end
    clear_latency = found - clear_at;
    $display("irq follows an error after %0d and a clear after %0d control cycles", error_latency, clear_latency);

    // The clear is swept across the error: the error wins in its own cycle.
    for (int delta = -3; delta <= 3; delta++) begin
      ctl_steps(40);
      ctl_align();
      base_ctl = ctl_cycle;
      level = irq === 1'b1;
      error_at = base_ctl + 4 + ((clear_latency > error_latency) ? clear_latency - error_latency : 0) + 3;
      clear_at = error_at + error_latency - clear_latency + delta;
      send_update(n, 1, 0, cycle + 2 * (error_at - base_ctl));
      while (ctl_cycle < clear_at) ctl_step();
      axi_write(IRQ_STATUS_ADDR, 32'd1, 4'hF, resp);
      ctl_steps(error_latency + 20);
      uncorr_expected++;
      for (longint t = base_ctl + 1; t <= error_at + error_latency + 10; t++) begin
        if (t == error_at + error_latency) level = 1'b1;
        else if (t == clear_at + clear_latency) level = 1'b0;
        if (!irq_trace.exists(t) || irq_trace[t] != level) begin
          fail($sformatf("clear %0d control cycles from an error: irq %b at cycle %0d, expected %b",
                         delta, irq_trace.exists(t) ? irq_trace[t] : 1'bx, t - error_at, level));
          break;
        end
      end
    end
    irq_tracing = 1'b0;
  endtask

  // The count clear is swept across an error: the count ends at one while
  // the clear comes first or in the same cycle, then at zero. ECC_LAST_FAIL
  // is valid exactly when the count is nonzero.
  task automatic count_clear_sweep(input int n, input longint error_latency);
    longint error_at;
    longint clear_at;
    longint base_ctl;
    logic [31:0] value;
    logic [31:0] last_fail;
    int ends [$];
    bit dropped;
    for (longint delta = -6; delta <= error_latency + 12; delta++) begin
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      ctl_steps(6);
      ctl_align();
      base_ctl = ctl_cycle;
      error_at = base_ctl + 10;
      clear_at = error_at + delta;
      send_update(n, 1, 0, cycle + 2 * (error_at - base_ctl));
      while (ctl_cycle < clear_at) ctl_step();
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      ctl_steps(error_latency + 24);
      reg_read(ECC_UNCORR_COUNT_ADDR, value);
      reg_read(ECC_LAST_FAIL_ADDR, last_fail);
      if (value > 1) fail($sformatf("clear %0d cycles from one error leaves a count of %0d", delta, value));
      if (last_fail !== (value != 0 ? fail_log(n) : held_log(n))) begin
        fail($sformatf("clear %0d cycles from one error: ECC_LAST_FAIL 0x%08h with a count of %0d", delta, last_fail, value));
      end
      ends.push_back(int'(value));
    end
    dropped = 1'b0;
    foreach (ends[k]) begin
      if (ends[k] == 0) dropped = 1'b1;
      else if (dropped) fail("uncorrectable count clear: an error counted after a later clear but lost after an earlier one");
    end
    if (ends[0] != 1) fail("an error after the count clear was not counted");
    if (ends[ends.size() - 1] != 0) fail("the count clear after an error left it counted");
    uncorr_expected = 0;
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
  endtask

  task automatic second_review_case(input int n);
    logic [127:0] raw;
    logic [31:0] count_before;
    logic [63:0] sum;
    int lens [$];
    int stream;
    longint mark;
    command_result_t result;

    stream = 40;
    make_bad(n, 32'h0001_4A03, raw);
    reg_read(ECC_UNCORR_COUNT_ADDR, count_before);

    // updates every two cycles at the bank, and a read-and-clear among them
    mark = accepted_total;
    for (int j = 0; j < stream; j++) begin
      lens.push_back(1 + random_below(16383));
      send_update(n, lens[j]);
    end
    while (accepted_total < mark + 16) step();
    counter_command(n, 1'b1, result);
    drain();
    if (result.status[4:0] !== 5'b10010) begin
      fail($sformatf("read-and-clear of a bad counter under updates: CMD_STATUS 0x%02h", result.status[4:0]));
    end else if (result.bytes !== raw[63:0] || result.packets !== raw[111:64]) begin
      fail("read-and-clear of a bad counter under updates did not return the raw word");
    end

    // exactly the updates behind the clear, clean
    counter_command(n, 1'b0, result);
    if (result.status[4:0] !== 5'b00010) begin
      fail($sformatf("read after clearing a bad counter under updates: CMD_STATUS 0x%02h", result.status[4:0]));
    end else if (result.packets == 0 || result.packets >= 48'(stream)) begin
      fail($sformatf("read-and-clear did not land among the updates (%0d packets after it)", result.packets));
    end else begin
      sum = 0;
      for (int j = stream - int'(result.packets); j < stream; j++) sum += 64'(lens[j]);
      if (result.bytes !== sum) begin
        fail($sformatf("after the clear: %0d bytes for the last %0d updates, expected %0d", result.bytes, result.packets, sum));
      end
    end
    reg_expect(ECC_UNCORR_COUNT_ADDR, count_before + 1, "bad counter under updates is counted once");
    reg_expect(ECC_LAST_FAIL_ADDR, fail_log(n), "bad counter under updates is logged");
    uncorr_expected = count_before + 1;
    scoreboard_set(n, result.bytes, result.packets);
  endtask

  task automatic test_ecc();
    int single_bits [10];
    int pairs [8][2];
    int distances [6];
    int pair_counters [3][2];
    int n;
    int n1;
    int n2;
    int len1;
    int len2;
    logic [31:0] inj;
    logic [127:0] raw;
    logic [127:0] raw2;
    logic [31:0] first_logged;
    longint error_latency;

    single_bits = '{0, 37, 63, 64, 100, 111, 112, 119, 120, 127};
    pairs = '{'{0, 1}, '{5, 70}, '{63, 64}, '{111, 127}, '{120, 121}, '{112, 113}, '{30, 119}, '{47, 100}};
    distances = '{2, 4, 6, 8, 10, 16};

    check_vectors();
    reg_write(IRQ_ENABLE_ADDR, 32'd1);

    // single errors on idle counters, seen by a command or by an update
    foreach (single_bits[k]) begin
      n = 256 * (k + 1) + 16 * k + k;
      inj = 32'(single_bits[k]);
      send_update(n, random_len());
      drain(40);
      arm_injection(n, inj);
      send_update(n, random_len());
      drain(40);
      reg_expect(STATUS_ADDR, 32'd0, "single injection taken", 32'h4);
      if (k % 2 == 0) begin
        expect_command(n, 1'b0, status_for(flip_mask(inj)), "read of a corrected word");
      end else begin
        send_update(n, random_len());
        drain(40);
      end
      corr_expected++;
      expect_command(n, 1'b0, 5'b00010, "read after a correction");
      expect_counts($sformatf("single error in bit %0d", single_bits[k]));
    end
    reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "no uncorrectable error yet");
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "no uncorrectable error yet");
    expect_irq(1'b0, "no uncorrectable error yet");

    // double errors on idle counters
    foreach (pairs[k]) begin
      n = 256 * (15 - k) + 16 * (k + 2) + (3 * k) % 16;
      inj = {15'd0, 1'b1, 1'b0, 7'(pairs[k][1]), 1'b0, 7'(pairs[k][0])};
      make_bad(n, inj, raw);
      if (k == 0) begin
        reg_write(IRQ_ENABLE_ADDR, 32'd0);
        reg_write(IRQ_STATUS_ADDR, 32'd1);
      end
      expect_command(n, 1'b0, status_for(flip_mask(inj)), "read of an uncorrectable word", raw);
      uncorr_expected++;
      if (k == 0) first_logged = fail_log(n);
      reg_expect(ECC_LAST_FAIL_ADDR, first_logged, "the first uncorrectable read is kept");
      reg_expect(IRQ_STATUS_ADDR, 32'd1, "uncorrectable read sets IRQ_STATUS");
      if (k == 0) begin
        expect_irq(1'b0, "IRQ_STATUS set with IRQ_ENABLE clear");
        reg_write(IRQ_ENABLE_ADDR, 32'd1);
        expect_irq(1'b1, "IRQ_ENABLE set over IRQ_STATUS");
        reg_write(IRQ_STATUS_ADDR, 32'd0);
        reg_write(IRQ_STATUS_ADDR, 32'd1, 4'h0);
        reg_expect(IRQ_STATUS_ADDR, 32'd1, "IRQ_STATUS after writes of zero and empty strobes");
        expect_irq(1'b1, "IRQ_STATUS kept");
        reg_write(IRQ_STATUS_ADDR, 32'd1);
        reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after a write of one");
        expect_irq(1'b0, "IRQ_STATUS cleared");
        reg_expect(IRQ_ENABLE_ADDR, 32'd1, "IRQ_ENABLE after clears");
      end
      if (k % 2 == 0) begin
        expect_command(n, 1'b0, 5'b10010, "second read of an uncorrectable word", raw);
        uncorr_expected++;
      end

      // an update reads it again and leaves it as it was
      send_update(n, random_len());
      drain(40);
      uncorr_expected++;
      expect_command(n, 1'b1, 5'b10010, "read-and-clear of an uncorrectable word", raw);
      uncorr_expected++;
      expect_command(n, 1'b0, 5'b00010, "read after clearing an uncorrectable word");
      send_update(n, random_len());
      drain(40);
      expect_command(n, 1'b0, 5'b00010, "read of a cleared counter after an update");
      expect_counts($sformatf("double error in bits %0d and %0d", pairs[k][0], pairs[k][1]));
      reg_expect(IRQ_STATUS_ADDR, 32'd1, "IRQ_STATUS after uncorrectable reads");
    end

    // a flip under a stream of updates is overwritten
    for (int k = 0; k < 4; k++) begin
      n = 256 * (k + 3) + 16 * k + 4 * k + 1;
      inj = (k % 2 == 0) ? 32'(40 + k) : {15'd0, 1'b1, 1'b0, 7'(90 + k), 1'b0, 7'(k)};
      send_update(n, random_len());
      drain(40);
      arm_injection(n, inj);
      for (int j = 0; j < 4; j++) send_update(n, random_len());
      drain(40);
      reg_expect(STATUS_ADDR, 32'd0, "injection under updates taken", 32'h4);
      expect_command(n, 1'b0, 5'b00010, "read after a flip under updates");
      expect_counts("flip under updates");
    end

    // a second update at spacing d: forwarded within 6 cycles, else it reads the flip
    foreach (distances[k]) begin
      n = 256 * k + 16 * (k + 8) + 2 * k + 1;
      inj = {15'd0, 1'b1, 1'b0, 7'(64 + k), 1'b0, 7'(3 * k)};
      send_update(n, random_len());
      drain(40);
      arm_injection(n, inj);
      len1 = random_len();
      len2 = random_len();
      send_update(n, len1);
      send_update(n, len2, distances[k] - 1);
      drain(40);
      if (distances[k] <= 6) begin
        expect_command(n, 1'b0, 5'b00010, $sformatf("read after a flip and an update %0d later", distances[k]));
      end else begin
        void'(pending[n].pop_back());
        raw = clean_word(n) ^ flip_mask(inj);
        uncorr_expected++;
        expect_command(n, 1'b1, 5'b10010, $sformatf("read-and-clear after a flip and an update %0d later", distances[k]), raw);
        uncorr_expected++;
      end
      expect_counts($sformatf("flip and an update %0d later", distances[k]));
    end

    // Two detections in one cycle log the lower BFR-id, also from a higher
    // bank. The count is cleared first, so that the register takes them.
    pair_counters = '{'{256 * 5 + 8'h0C, 256 * 5 + 8'h10}, '{256 * 6 + 8'h0F, 256 * 6 + 8'h10}, '{256 * 9 + 8'h21, 256 * 9 + 8'h42}};
    foreach (pair_counters[k]) begin
      n1 = pair_counters[k][0];
      n2 = pair_counters[k][1];
      make_bad(n1, {15'd0, 1'b1, 1'b0, 7'd9, 1'b0, 7'd2}, raw);
      make_bad(n2, {15'd0, 1'b1, 1'b0, 7'd99, 1'b0, 7'd77}, raw2);
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      uncorr_expected = 0;
      reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "count cleared ahead of two detections", 32'h8000_0000);
      send_bits(counter_bit(n1) | counter_bit(n2), n1 / 256, random_len());
      drain(40);
      uncorr_expected += 2;
      reg_expect(ECC_LAST_FAIL_ADDR, fail_log(n1), "two detections in one cycle");
      expect_counts("two detections in one cycle");
      expect_command(n1, 1'b1, 5'b10010, "read-and-clear of the first of two", raw);
      expect_command(n2, 1'b1, 5'b10010, "read-and-clear of the second of two", raw2);
      uncorr_expected += 2;
    end

    // arming again replaces the armed injection
    n1 = 256 * 12 + 16 * 5 + 3;
    n2 = 256 * 12 + 16 * 9 + 6;
    send_update(n1, random_len());
    send_update(n2, random_len());
    drain(40);
    arm_injection(n1, 32'd17);
    arm_injection(n2, 32'd18);
    send_update(n1, random_len());
    drain(40);
    reg_expect(STATUS_ADDR, 32'h4, "replaced injection stays armed for its own counter", 32'h4);
    send_update(n2, random_len());
    drain(40);
    reg_expect(STATUS_ADDR, 32'd0, "replaced injection taken", 32'h4);
    expect_command(n1, 1'b0, 5'b00010, "read of the counter whose injection was replaced");
    expect_command(n2, 1'b0, 5'b01010, "read of the counter of the second injection");
    corr_expected++;
    expect_counts("replaced injection");

    // the same bit named twice with [16] set flips nothing
    n1 = 256 * 13 + 16 * 7 + 9;
    send_update(n1, random_len());
    drain(40);
    arm_injection(n1, {15'd0, 1'b1, 1'b0, 7'd45, 1'b0, 7'd45});
    send_update(n1, random_len());
    drain(40);
    reg_expect(STATUS_ADDR, 32'd0, "same-bit injection taken", 32'h4);
    expect_command(n1, 1'b0, 5'b00010, "read of a counter whose two flips cancel");
    expect_counts("same-bit injection");

    // count registers clear on any write with a strobe
    reg_write(ECC_CORR_COUNT_ADDR, 32'hFFFF_FFFF, 4'h0);
    expect_counts("count write with no strobe");
    reg_write(ECC_CORR_COUNT_ADDR, 32'd5, 4'h8);
    corr_expected = 0;
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'h2);
    uncorr_expected = 0;
    expect_counts("counts cleared");
    reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "counts cleared", 32'h8000_0000);

    // second review case, then the clear races on one bad counter
    second_review_case(256 * 3 + 16 * 11 + 13);
    n = 256 * 14 + 16 * 6 + 10;
    make_bad(n, {15'd0, 1'b1, 1'b0, 7'd101, 1'b0, 7'd44}, raw);
    irq_race(n, error_latency);
    count_clear_sweep(n, error_latency);
    expect_command(n, 1'b1, 5'b10010, "read-and-clear of the race counter", raw);
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    uncorr_expected = 0;
    expect_counts("after the races");
    check_touched(0);
  endtask

  // One single flip at every bit position of the word in every bank. Each
  // update of a counter corrects the flip that the one before it wrote.
  task automatic test_ecc_sweep();
    int counters [16];
    int positions;
    int polls;
    logic [31:0] data;
    logic [31:0] count;

    positions = 128;
    void'($value$plusargs("positions=%d", positions));
    check_vectors();
    for (int bank = 0; bank < 16; bank++) begin
      counters[bank] = 256 * random_below(16);
      counters[bank] += 16 * random_below(16) + bank;
      send_update(counters[bank], random_len());
    end
    drain(40);
    for (int position = 0; position < positions; position++) begin
      reg_write(INJ_BITS_ADDR, 32'(position));
      for (int bank = 0; bank < 16; bank++) begin
        reg_write(INJ_TARGET_ADDR, 32'(counters[bank]));
        reg_write(INJ_CTRL_ADDR, 32'd1);
        send_update(counters[bank], random_len());
        steps(8);

        // An update that reached the bank ahead of the arm leaves it armed,
        // so another update is sent.
        polls = 0;
        do begin
          reg_read(STATUS_ADDR, data);
          polls++;
          if (data[STATUS_ARMED] === 1'b1 && polls % 3 == 0) send_update(counters[bank], random_len());
        end while (data[STATUS_ARMED] === 1'b1 && polls < 30);
        if (data[STATUS_ARMED] !== 1'b0) fail($sformatf("flip of bit %0d in bank %0d never written", position, bank));
        if (position > 0) corr_expected++;
      end
    end
    drain(40);
    expect_counts("every flip corrected once");
    for (int bank = 0; bank < 16; bank++) begin
      expect_command(counters[bank], 1'b0, 5'b01010, $sformatf("read of the last flip in bank %0d", bank));
      corr_expected++;
    end
    reg_read(ECC_CORR_COUNT_ADDR, count);
    $display("%0d flips corrected", count);
    expect_counts("after the last reads");
    reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd0, "no flip was taken as uncorrectable");
  endtask

  // traffic of mixed shapes over a few sets
  task automatic queue_traffic(input int count, input int si0, input int si1, input int si2);
    int pick;
    int si;
    int gap;
    logic [255:0] bits;
    if (live_bits == '0) choose_live_bits(2);
    for (int k = 0; k < count; k++) begin
      pick = random_below(100);
      if (pick < 35) bits = live_subset(1 + random_below(W));
      else if (pick < 45) bits = live_bits;
      else if (pick < 55) bits = '0;
      else if (pick < 75) bits = live_subset(W + 1 + random_below(24));
      else bits = live_bits & bank_bits(random_below(16), 16);
      pick = random_below(3);
      si = (pick == 0) ? si0 : (pick == 1) ? si1 : si2;
      gap = 0;
      if (!chance(80)) gap = 1 + random_below(10);
      send_bits(bits, si, random_len(), gap);
    end
  endtask

  // cycles a descriptor takes in a back-to-back burst of one shape
  task automatic burst_rate(input int ones, output real cycles);
    logic [255:0] bits;
    int count;
    int si;
    count = 250;
    wait_sent();
    accept_log.delete();
    accept_logging = 1'b1;
    for (int k = 0; k < count; k++) begin
      if (ones <= 16) bits = spread_bits(ones);
      else bits = random_bits(ones);
      si = random_below(2);
      send_bits(bits, si, random_len());
    end
    wait_sent();
    accept_logging = 1'b0;
    cycles = 1.0 / window_rate(180, count - 1);
  endtask

  task automatic test_corner();
    logic [15:0] mask;
    logic [255:0] bits;
    int disabled_hits [$];
    int n;
    int ones;
    int gap;
    int accepted_before;
    int shapes [4];
    int expected;
    real cycles;
    longint released;
    longint start;
    command_result_t result;

    // a count in RESULT ahead of the resets
    send_update(256 * 2 + 41, random_len());
    drain(40);
    check_counter(256 * 2 + 41, 1'b0, 1'b1, "read ahead of the resets");

    // first descriptor and first command around the init sweep
    send_update(256 * 1 + 77, random_len());
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    steps(RESET_CYCLES);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_reset_model();
    released = cycle;
    counter_command(256 * 1 + 77, 1'b0, result);
    if (result.write_resp !== OKAY) fail("CMD write in the init sweep not answered OKAY");
    if (result.status[CMD_ERROR] !== 1'b1 || result.status[CMD_BUSY] !== 1'b0) begin
      fail($sformatf("command in the init sweep: CMD_STATUS 0x%02h, expected error", result.status[4:0]));
    end
    expect_result_zero("RESULT of a command in the init sweep");
    wait_ready("both resets");
    if (cycle - released > INIT_CYCLES + 24) fail($sformatf("desc_ready rose %0d cycles after reset", cycle - released));
    wait_init_done("both resets");
    check_counter(256 * 1 + 77, 1'b0, 1'b0, "first command after the init sweep");
    steps(2);
    if (accepted_total == 0 || last_accept_cycle < released + INIT_CYCLES) fail("first descriptor not taken after the init sweep");

    // disabled sets, empty descriptors
    drain();
    mask = 16'hA5C3;
    reg_write(SET_ENABLE_ADDR, {16'd0, mask});
    reg_expect(SET_ENABLE_ADDR, {16'd0, mask}, "SET_ENABLE");
    set_enable_model = mask;
    for (int k = 0; k < 300; k++) begin
      bits = '0;
      ones = random_below(4);
      for (int j = 0; j < ones; j++) begin
        n = 8 * random_below(4);
        n += random_below(3);
        bits[n] = 1'b1;
      end
      n = random_below(16);
      if (!mask[n]) for (int i = 0; i < 256; i++) if (bits[i]) disabled_hits.push_back(256 * n + i);
      gap = 0;
      if (!chance(70)) gap = random_below(4);
      send_bits(bits, n, random_len(), gap);
    end
    drain();
    foreach (disabled_hits[k]) if (k < 12) check_counter(disabled_hits[k], 1'b0, 1'b1, "counter of a disabled set");
    reg_write(SET_ENABLE_ADDR, 32'hFFFF);
    set_enable_model = 16'hFFFF;

    // FIFO filled by a held source, then starved
    wait_sent();
    drain();
    start = accepted_total;
    for (int k = 0; k < 100; k++) send_bits('1, k % 2, random_len());
    while (desc_ready === 1'b1 || accepted_total == start) step();
    accepted_before = int'(accepted_total - start);
    $display("descriptor FIFO stalled the source after %0d fully set strings", accepted_before);
    if (accepted_before < 48) fail($sformatf("desc_ready fell after %0d descriptors", accepted_before));
    wait_sent();
    for (int k = 0; k < 60; k++) begin
      gap = 2 + random_below(6);
      send_update(256 * (k % 2) + 16 * (k % 5) + 3, random_len(), gap);
      if (k % 10 == 9) begin
        for (int j = 0; j < 20; j++) send_update(256 * (k % 2) + 16 * (j % 5) + 3, random_len());
      end
    end
    for (int k = 0; k < 6; k++) begin
      steps(100 + random_below(200));
      check_counter(256 * (k % 2) + 16 * (k % 5) + 3, 1'b1, 1'b0, "read-and-clear across FIFO fill and drain");
    end

    // one bank with no credit, and more than 32 commands to it
    wait_sent();
    for (int k = 0; k < 160; k++) send_bits(bank_bits(0, 16), k % 3, random_len());
    steps(200);
    for (int k = 0; k < 40; k++) begin
      n = 256 * random_below(3);
      n += 16 * random_below(16);
      check_counter(n, k % 3 != 0, 1'b0, "command to a bank with a full queue");
      if (desc_queue.size() == 0 && !desc_presenting) fail("traffic ended before the commands to the full bank");
    end
    drain();

    // compactor cycles around the width
    shapes = '{1, W + 1, 2 * W + 1, 17};
    foreach (shapes[k]) begin
      burst_rate(shapes[k], cycles);
      expected = (shapes[k] + W - 1) / W;
      $display("%0d set bits take %0.3f cycles", shapes[k], cycles);
      if (cycles < 0.98 * real'(expected) || cycles > 1.03 * real'(expected)) begin
        fail($sformatf("%0d set bits take %0.3f cycles, expected %0d", shapes[k], cycles, expected));
      end
    end
    check_touched();
  endtask

  // AXI port
  task automatic expect_reset_values(input string what, input bit control, input bit core);
    logic [31:0] status;
    if (control) begin
      reg_expect(IRQ_ENABLE_ADDR, 32'd0, what);
      reg_expect(IRQ_STATUS_ADDR, 32'd0, what);
      reg_expect(ECC_CORR_LIMIT_ADDR, 32'd0, what);
      reg_expect(INJ_TARGET_ADDR, 32'd0, what);
      reg_expect(INJ_BITS_ADDR, 32'd0, what);
      reg_expect(CMD_ADDR, 32'd0, what);
      reg_expect(CMD_STATUS_ADDR, 32'd0, what);
      reg_expect(RESULT_BYTES_LO_ADDR, 32'd0, what);
      reg_expect(RESULT_BYTES_HI_ADDR, 32'd0, what);
      reg_expect(RESULT_PACKETS_LO_ADDR, 32'd0, what);
      reg_expect(RESULT_PACKETS_HI_ADDR, 32'd0, what);
    end
    if (core) begin
      reg_expect(SET_ENABLE_ADDR, 32'h0000_FFFF, what);
      reg_expect(ECC_CORR_COUNT_ADDR, 32'd0, what);
      reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd0, what);
      reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, what);
      reg_expect(STATUS_ADDR, 32'd2, what);
    end
    reg_expect(ID_ADDR, ID_VALUE, what);
    reg_expect(CONFIG_ADDR, 32'(W), what);
    reg_expect(INJ_CTRL_ADDR, 32'd0, what);
  endtask

  task automatic wait_command_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(CMD_STATUS_ADDR, data);
      polls++;
    end while (data[CMD_BUSY] === 1'b1 && polls < 400);
    if (data[CMD_BUSY] !== 1'b0) fail("command still busy");
  endtask

  // A command written with the given strobes; expected is the counter and
  // clear bit that the merged CMD value names.
  task automatic settle_command(input int n, input bit clear, input logic [31:0] word, input logic [3:0] strb,
                                input string what);
    command_result_t result;
    counter_command(n, clear, result, word, strb);
    if (strb == 4'h0) begin
      if (result.status[4:0] !== 5'b00010) fail($sformatf("%s: CMD_STATUS 0x%02h", what, result.status[4:0]));
      reg_expect(CMD_ADDR, cmd_word(n, clear), what);
      return;
    end
    reg_expect(CMD_ADDR, cmd_word(n, clear), what);
    if (result.status[4:0] !== 5'b00010) begin
      fail($sformatf("%s: CMD_STATUS 0x%02h", what, result.status[4:0]));
      return;
    end
    settle(n, clear, result.bytes, result.packets, 1'b1, what);
  endtask

  // A read whose address moves to another register right after the
  // handshake must still return the register it was taken for.
  task automatic read_moved_address(input logic [11:0] addr, input logic [11:0] other, input logic [31:0] value,
                                    input logic [1:0] expect_resp, input int r_delay);
    bit taken;
    bit done;
    int waited;
    logic [31:0] data;
    logic [1:0] resp;
    ctl_align();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    taken = 1'b0;
    done = 1'b0;
    waited = 0;
    for (int t = 0; t < 200 && !done; t++) begin
      if (taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = other;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) taken = 1'b1;
      if (s_axi_rvalid === 1'b1) waited++;
      s_axi_rready = waited > r_delay;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
      end
      ctl_step();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!done) fail($sformatf("read of 0x%03h with a moved address not answered", addr));
    else if (data !== value || resp !== expect_resp) begin
      fail($sformatf("read of 0x%03h, address moved to 0x%03h: 0x%08h answered %0d, expected 0x%08h answered %0d", addr,
                     other, data, resp, value, expect_resp));
    end
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [18];
    logic [11:0] read_only [9];
    logic [31:0] original [9];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] shadow [5];
    logic [31:0] running_result [4];
    logic [31:0] masks [5];
    logic [11:0] addresses [5];
    logic [31:0] limits [4];
    logic [3:0] strb;
    logic [1:0] resp;
    int pick;
    int read_delay;
    int write_delay;
    longint ar_at;
    longint w_at;
    logic [31:0] old_value;
    logic [31:0] read_value;
    int same_cycle;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit r_done;
    bit b_done;

    expect_reset_values("reset value", 1'b1, 1'b1);
    expect_irq(1'b0, "after reset");

    // read/write masks
    addresses = '{SET_ENABLE_ADDR, IRQ_ENABLE_ADDR, INJ_TARGET_ADDR, INJ_BITS_ADDR, ECC_CORR_LIMIT_ADDR};
    masks = '{32'h0000_FFFF, 32'h0000_0003, 32'h0000_0FFF, 32'h0001_7F7F, 32'hFFFF_FFFF};
    shadow = '{32'h0000_FFFF, 32'd0, 32'd0, 32'd0, 32'd0};
    foreach (addresses[k]) begin
      reg_write(addresses[k], 32'hFFFF_FFFF);
      reg_expect(addresses[k], masks[k], "all ones written");
      reg_write(addresses[k], 32'd0);
      reg_expect(addresses[k], 32'd0, "zero written");
      shadow[k] = 32'd0;
    end
    for (int k = 0; k < 100; k++) begin
      pick = random_below(5);
      value = random32();
      strb = 4'(random_below(16));
      if (chance(50)) begin
        reg_write(addresses[pick], value, strb);
        for (int lane = 0; lane < 4; lane++) begin
          if (strb[lane]) shadow[pick][8*lane +: 8] = value[8*lane +: 8];
        end
        shadow[pick] &= masks[pick];
      end else begin
        reg_expect(addresses[pick], shadow[pick], $sformatf("after strobed writes (strobe 0x%h)", strb));
      end
    end

    // each byte lane alone, over zeros and over ones
    foreach (addresses[k]) begin
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(addresses[k], 32'd0);
        reg_write(addresses[k], 32'hFFFF_FFFF, 4'(1 << lane));
        reg_expect(addresses[k], masks[k] & (32'hFF << (8 * lane)), $sformatf("ones written to byte %0d alone", lane));
        reg_write(addresses[k], 32'hFFFF_FFFF);
        reg_write(addresses[k], 32'd0, 4'(1 << lane));
        reg_expect(addresses[k], masks[k] & ~(32'hFF << (8 * lane)), $sformatf("zeros written to byte %0d alone", lane));
      end
    end
    reg_write(SET_ENABLE_ADDR, 32'hFFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'd0);
    reg_write(INJ_TARGET_ADDR, 32'd0);
    reg_write(INJ_BITS_ADDR, 32'd0);
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);

    // every bit of the limit, answered OKAY
    limits = '{32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'hFFFF_FFFF};
    foreach (limits[k]) begin
      reg_write(ECC_CORR_LIMIT_ADDR, limits[k]);
      reg_expect(ECC_CORR_LIMIT_ADDR, limits[k], "limit written");
    end
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after limit writes with no corrected word");

    // read-only registers ignore writes
    read_only = '{ID_ADDR, CONFIG_ADDR, STATUS_ADDR, ECC_LAST_FAIL_ADDR, CMD_STATUS_ADDR, RESULT_BYTES_LO_ADDR,
                  RESULT_BYTES_HI_ADDR, RESULT_PACKETS_LO_ADDR, RESULT_PACKETS_HI_ADDR};
    foreach (read_only[k]) begin
      reg_read(read_only[k], original[k]);
      reg_write(read_only[k], 32'hFFFF_FFFF);
      reg_expect(read_only[k], original[k], "read-only register after a write");
    end

    // unmapped addresses
    unmapped = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h02A, 12'h02C, 12'h03C, 12'h04C, 12'h058, 12'h05C,
                 12'h070, 12'h074, 12'h080, 12'h0A8, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, SLVERR);
      if (data !== 32'd0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[k], data));
      reg_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_reset_values("after unmapped accesses", 1'b1, 1'b1);

    // empty strobes start nothing
    send_update(77, 1000);
    send_update(3000, 2000);
    drain(40);
    reg_write(CMD_ADDR, cmd_word(77, 1'b1), 4'h0);
    reg_expect(CMD_STATUS_ADDR, 32'd0, "CMD write with no strobe");
    reg_expect(CMD_ADDR, 32'd0, "CMD write with no strobe");
    reg_write(INJ_TARGET_ADDR, 32'd77);
    reg_write(INJ_BITS_ADDR, 32'd5);
    reg_write(INJ_CTRL_ADDR, 32'd1, 4'h0);
    reg_write(INJ_CTRL_ADDR, 32'd0);
    reg_write(INJ_CTRL_ADDR, 32'hFFFF_FFFF, 4'hE);
    reg_expect(STATUS_ADDR, 32'd2, "INJ_CTRL writes that do not set bit 0");

    // a command while busy is dropped
    reg_write(CMD_ADDR, cmd_word(77, 1'b0));
    reg_expect(CMD_STATUS_ADDR, 32'd1, "CMD_STATUS right after a command", 32'h1F);
    wait_command_done();
    reg_write(CMD_ADDR, cmd_word(77, 1'b0));
    reg_write(CMD_ADDR, cmd_word(3000, 1'b1), 4'hF, SLVERR);
    reg_expect(CMD_ADDR, cmd_word(77, 1'b0), "CMD after a write while busy");
    wait_command_done();
    reg_expect(CMD_STATUS_ADDR, 32'd2, "CMD_STATUS after the first command");
    running_result = '{32'd1000, 32'd0, 32'd1, 32'd0};
    expect_results(running_result, "RESULT of the command that was busy");
    check_counter(3000, 1'b0, 1'b1, "counter of the dropped read-and-clear");
    reg_expect(CMD_ADDR, cmd_word(3000, 1'b0), "CMD after a command");
    reg_write(CMD_ADDR, 32'hFFFF_FFFF);
    reg_expect(CMD_ADDR, 32'h0001_0FFF, "CMD after all ones");
    wait_command_done();
    reg_expect(CMD_STATUS_ADDR, 32'd2, "read-and-clear of counter 4095");

    // strobed bytes of CMD merge with the held ones, and the write starts the command
    send_update(12'hB77, 500);
    send_update(12'h3AB, 600);
    send_update(12'h3AC, 700);
    drain(40);
    reg_write(CMD_ADDR, cmd_word(12'hB77, 1'b0));
    wait_command_done();
    settle_command(12'hB77, 1'b0, 32'h0000_0000, 4'h0, "CMD write with no strobe");
    settle_command(12'hB77, 1'b1, 32'h0001_0000, 4'h4, "CMD write of the clear byte alone");
    settle_command(12'hBAB, 1'b1, 32'h0000_00AB, 4'h1, "CMD write of the low index byte");
    settle_command(12'h3AB, 1'b1, 32'h0000_0300, 4'h2, "CMD write of the high index byte");
    settle_command(12'h3AC, 1'b1, 32'h0000_03AC, 4'h3, "CMD write of both index bytes");

    // response back-pressure and the order of address and data
    axi_write(IRQ_ENABLE_ADDR, 32'd1, 4'hF, resp, 0, 0, 6);
    if (resp !== OKAY) fail("write with bready held low");
    reg_read(IRQ_ENABLE_ADDR, data);
    axi_read(IRQ_ENABLE_ADDR, data, resp, 6);
    if (resp !== OKAY || data !== 32'd1) fail("read with rready held low");
    axi_write(INJ_TARGET_ADDR, 32'h0ABC, 4'hF, resp, 0, 4);
    reg_expect(INJ_TARGET_ADDR, 32'h0ABC, "address before data");
    axi_write(INJ_TARGET_ADDR, 32'h0123, 4'hF, resp, 4, 0);
    reg_expect(INJ_TARGET_ADDR, 32'h0123, "data before address");
    axi_write(SET_ENABLE_ADDR, 32'h7FFF, 4'hF, resp, 3, 1, 2);
    reg_expect(SET_ENABLE_ADDR, 32'h7FFF, "data before address with bready low");
    axi_read(SET_ENABLE_ADDR, data, resp, 3);
    if (data !== 32'h7FFF) fail("SET_ENABLE read with rready low");
    reg_write(ECC_CORR_LIMIT_ADDR, 32'hC0DE_0042);
    for (int delay = 0; delay < 3; delay += 2) begin
      read_moved_address(SET_ENABLE_ADDR, ID_ADDR, 32'h7FFF, OKAY, delay);
      read_moved_address(SET_ENABLE_ADDR, 12'h0A8, 32'h7FFF, OKAY, delay);
      read_moved_address(ECC_CORR_LIMIT_ADDR, SET_ENABLE_ADDR, 32'hC0DE_0042, OKAY, delay);
      read_moved_address(ID_ADDR, ECC_CORR_LIMIT_ADDR, ID_VALUE, OKAY, delay);
      read_moved_address(ECC_CORR_COUNT_ADDR, SET_ENABLE_ADDR, 32'd0, OKAY, delay);
      read_moved_address(12'h02C, ECC_CORR_LIMIT_ADDR, 32'd0, SLVERR, delay);
      read_moved_address(12'h02C, SET_ENABLE_ADDR, 32'd0, SLVERR, delay);
    end
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
    reg_write(SET_ENABLE_ADDR, 32'hFFFF);

    // a read and a write of one register taken together
    same_cycle = 0;
    for (int k = 0; k < 18; k++) begin
      addresses[0] = (k % 2) ? SET_ENABLE_ADDR : IRQ_ENABLE_ADDR;
      reg_read(addresses[0], old_value);
      value = (k % 2) ? {16'd0, ~old_value[15:0]} : {31'd0, ~old_value[0]};
      read_delay = k / 2 % 3;
      write_delay = k / 6;
      ctl_align();
      s_axi_awaddr = addresses[0];
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_araddr = addresses[0];
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      r_done = 1'b0;
      b_done = 1'b0;
      ar_at = -1;
      w_at = -1;
      for (int t = 0; t < 200 && !(aw_done && w_done && ar_done && r_done && b_done); t++) begin
        s_axi_awvalid = !aw_done && t >= write_delay;
        s_axi_wvalid = !w_done && t >= write_delay;
        s_axi_arvalid = !ar_done && t >= read_delay;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
        if (aw_done && w_done && w_at < 0) w_at = ctl_cycle + 1;
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          ar_at = ctl_cycle + 1;
        end
        if (s_axi_rvalid === 1'b1) begin
          read_value = s_axi_rdata;
          r_done = 1'b1;
        end
        if (s_axi_bvalid === 1'b1) b_done = 1'b1;
        ctl_step();
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (ar_at == w_at) same_cycle++;
      if (!(aw_done && w_done && ar_done && r_done && b_done)) fail("read and write together not answered");
      else if (ar_at <= w_at && read_value !== old_value) begin
        fail($sformatf("read taken %0d cycles before the write returned 0x%08h, expected the old 0x%08h",
                       w_at - ar_at, read_value, old_value));
      end
      reg_expect(addresses[0], value, "after a read and write together");
    end
    if (same_cycle == 0) fail("no read and write of one register were taken in one cycle");
    reg_write(SET_ENABLE_ADDR, 32'hFFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'd0);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS");
    check_touched(0);
  endtask

  // resets
  longint last_core_release;
  longint last_ctl_release;

  initial begin
    last_core_release = 0;
    last_ctl_release = 0;
  end

  task automatic pulse_reset(input bit core, input bit control, input int length = RESET_CYCLES);
    if (core) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    steps(length);
    if (core) begin
      rst_n = 1'b1;
      last_core_release = cycle;
      core_reset_model();
    end
    if (control) begin
      ctl_rst_n = 1'b1;
      last_ctl_release = cycle;
    end
  endtask

  task automatic expect_results(input logic [31:0] values [4], input string what);
    reg_expect(RESULT_BYTES_LO_ADDR, values[0], what);
    reg_expect(RESULT_BYTES_HI_ADDR, values[1], what);
    reg_expect(RESULT_PACKETS_LO_ADDR, values[2], what);
    reg_expect(RESULT_PACKETS_HI_ADDR, values[3], what);
  endtask

  // status and result of a command that could not run
  task automatic expect_result_zero(input string what, input logic [4:0] status = 5'b00110);
    logic [31:0] zero [4];
    zero = '{32'd0, 32'd0, 32'd0, 32'd0};
    reg_expect(CMD_STATUS_ADDR, {27'd0, status}, what);
    expect_results(zero, what);
  endtask

  task automatic test_reset_core();
    logic [127:0] raw;
    logic [31:0] data;
    logic [1:0] resp;
    longint answered;
    longint ready_at;
    int bad;
    int armed;
    int n;
    command_result_t result;

    reg_write(SET_ENABLE_ADDR, 32'hFFDF);
    set_enable_model = 16'hFFDF;
    reg_write(IRQ_ENABLE_ADDR, 32'd1);
    bad = 256 * 14 + 8'h35;
    armed = 256 * 4 + 8'h47;
    make_bad(bad, 32'h0001_1E05, raw);
    expect_command(bad, 1'b0, 5'b10010, "read of an uncorrectable word", raw);
    arm_injection(armed, 32'h0001_2A10);
    expect_irq(1'b1, "uncorrectable error before the core reset");

    // core reset alone in mid-traffic, seen from the control side
    queue_traffic(400, 2, 5, 9);
    steps(150 + random_below(100));
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        steps(5);
        reg_expect(STATUS_ADDR, 32'd1 << STATUS_CORE_RESET, "STATUS during a core reset", 32'd1 << STATUS_CORE_RESET);
      end
    join
    wait_ready("a core reset");
    ready_at = cycle;
    if (ready_at - last_core_release > INIT_CYCLES + 24) fail($sformatf("desc_ready rose %0d cycles after the core reset", ready_at - last_core_release));
    steps(2);
    if (last_accept_cycle < ready_at) fail("descriptor held through the core reset not taken when desc_ready rose");
    reg_expect(STATUS_ADDR, 32'd2, "STATUS after a core reset", 32'h7);
    reg_expect(SET_ENABLE_ADDR, 32'hFFFF, "SET_ENABLE after a core reset");
    reg_expect(ECC_CORR_COUNT_ADDR, 32'd0, "corrected count after a core reset");
    reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd0, "uncorrectable count after a core reset");
    reg_expect(ECC_LAST_FAIL_ADDR, 32'd0, "ECC_LAST_FAIL after a core reset");
    reg_expect(IRQ_STATUS_ADDR, 32'd1, "IRQ_STATUS is kept by a core reset");
    reg_expect(IRQ_ENABLE_ADDR, 32'd1, "IRQ_ENABLE is kept by a core reset");
    expect_irq(1'b1, "irq is kept by a core reset");
    drain();
    send_update(armed, random_len());
    drain(40);
    expect_command(bad, 1'b0, 5'b00010, "read of a bad counter after a core reset");

    // The armed counter holds a count, so its read goes last and leaves a
    // result that the failing command below must not show.
    expect_command(armed, 1'b0, 5'b00010, "read of a counter whose injection a core reset cancelled");

    // a command during a core reset ends with error, a core register write waits
    queue_traffic(200, 2, 9, 11);
    steps(100);
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        steps(5);
        axi_write(CMD_ADDR, cmd_word(bad, 1'b1), 4'hF, resp);
        if (resp !== OKAY) fail("CMD write during a core reset not answered OKAY");
        if (rst_n !== 1'b0) fail("CMD write during a core reset not answered at once");
        axi_write(SET_ENABLE_ADDR, 32'hFDFF, 4'hF, resp);
        answered = cycle;
        if (resp !== OKAY) fail("SET_ENABLE write during a core reset not answered OKAY");
      end
    join
    if (answered <= last_core_release) fail("SET_ENABLE write answered while the core was in reset");
    set_enable_model = 16'hFDFF;
    reg_expect(CMD_STATUS_ADDR, 32'h4, "CMD_STATUS of a command written during a core reset", 32'h5);
    expect_result_zero("RESULT of a command written during a core reset");
    wait_ready("a core reset with a held write");
    reg_expect(SET_ENABLE_ADDR, 32'hFDFF, "SET_ENABLE written during a core reset");

    // a core register read waits for the end of the core reset
    make_bad(bad, 32'h0001_0102, raw);
    expect_command(bad, 1'b1, 5'b10010, "read-and-clear of an uncorrectable word", raw);
    drain();
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        steps(5);
        axi_read(ECC_UNCORR_COUNT_ADDR, data, resp);
        answered = cycle;
      end
    join
    if (answered <= last_core_release) fail("ECC_UNCORR_COUNT read answered while the core was in reset");
    if (data !== 32'd0 || resp !== OKAY) fail($sformatf("ECC_UNCORR_COUNT read across a core reset returned %0d", data));
    wait_ready("a core reset with a held read");

    // core reset with the FIFO full, then the FIFO filled again
    wait_sent();
    drain();
    for (int k = 0; k < 90; k++) send_bits(bank_bits(5, 16), 6, random_len());
    while (desc_ready === 1'b1) step();
    steps(40);
    pulse_reset(1'b1, 1'b0);
    desc_queue.delete();
    desc_presenting = 1'b0;
    wait_ready("a core reset with the FIFO full");
    for (int k = 0; k < 90; k++) send_bits(bank_bits(10, 16), 7, random_len());
    drain();
    for (int m = 0; m < 16; m++) check_counter(256 * 6 + 16 * m + 5, 1'b0, 1'b1, "counter fed before a core reset with the FIFO full");
    check_counter(256 * 7 + 10, 1'b0, 1'b1, "counter fed after a core reset with the FIFO full");

    // a command in the init sweep ends with error, the first one after it runs
    n = 256 * 9 + 200;
    pulse_reset(1'b1, 1'b0);
    steps(20);
    counter_command(n, 1'b0, result);
    if (result.status[CMD_ERROR] !== 1'b1 || result.status[CMD_BUSY] !== 1'b0) begin
      fail($sformatf("command in the init sweep: CMD_STATUS 0x%02h", result.status[4:0]));
    end
    expect_result_zero("RESULT of a command in the init sweep");
    wait_init_done("a core reset");
    check_counter(n, 1'b0, 1'b0, "first command after the init sweep");

    // both resets together in mid-traffic, with a read-and-clear in flight
    n = 256 * 12 + 57;
    send_update(n, random_len());
    drain(40);
    check_counter(n, 1'b0, 1'b1, "read ahead of both resets");
    queue_traffic(300, 1, 2, 3);
    steps(200);
    ctl_align();
    fork
      counter_command(n, 1'b1, result);
      begin
        steps(12);
        pulse_reset(1'b1, 1'b0);
      end
      begin
        steps(15);
        pulse_reset(1'b0, 1'b1);
      end
    join
    wait_ready("both resets");
    expect_result_zero("RESULT of a read-and-clear cut by both resets", 5'b00000);
    expect_irq(1'b0, "after both resets");
    expect_reset_values("after both resets", 1'b1, 1'b1);
    wait_sent();
    queue_traffic(100, 1, 2, 3);
    steps(80);
    pulse_reset(1'b1, 1'b1);
    wait_ready("both resets at once");
    expect_reset_values("after both resets at once", 1'b1, 1'b1);

    // scan_mode takes the reset pins straight to the logic
    reg_write(SET_ENABLE_ADDR, 32'h00FF);
    reg_write(IRQ_ENABLE_ADDR, 32'd1);
    scan_mode = 1'b1;
    pulse_reset(1'b1, 1'b1);
    wait_ready("both resets in scan mode");
    expect_reset_values("after both resets in scan mode", 1'b1, 1'b1);
    check_counter(256 * 3 + 33, 1'b0, 1'b1, "read in scan mode");
    scan_mode = 1'b0;
    check_touched();
  endtask

  task automatic test_reset_ctl();
    logic [127:0] raw;
    logic [31:0] data;
    logic [31:0] last_fail;
    logic [1:0] resp;
    longint answered;
    int bad;

    reg_write(SET_ENABLE_ADDR, 32'hFEFF);
    set_enable_model = 16'hFEFF;
    reg_write(IRQ_ENABLE_ADDR, 32'd1);
    bad = 256 * 13 + 8'h9A;
    make_bad(bad, 32'h0001_6F21, raw);
    expect_command(bad, 1'b0, 5'b10010, "read of an uncorrectable word", raw);
    reg_read(ECC_LAST_FAIL_ADDR, last_fail);
    reg_write(INJ_TARGET_ADDR, 32'h123);
    reg_write(INJ_BITS_ADDR, 32'h1_0203);
    check_counter(256 * 1 + 5, 1'b0, 1'b0, "read before the control reset");
    expect_irq(1'b1, "uncorrectable error before the control reset");

    // control reset alone in mid-traffic, with a read waiting through it
    queue_traffic(500, 1, 8, 11);
    steps(120);
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        steps(10);
        axi_read(ID_ADDR, data, resp, 0, 4000, 1'b1);
        answered = cycle;
      end
    join
    if (answered <= last_ctl_release) fail("read answered during the control reset");
    if (data !== ID_VALUE || resp !== OKAY) fail($sformatf("first read after the control reset returned 0x%08h", data));
    expect_irq(1'b0, "after a control reset");
    expect_reset_values("after a control reset", 1'b1, 1'b0);
    reg_expect(SET_ENABLE_ADDR, 32'hFEFF, "SET_ENABLE is kept by a control reset");
    reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd1, "uncorrectable count is kept by a control reset");
    reg_expect(ECC_LAST_FAIL_ADDR, last_fail, "ECC_LAST_FAIL is kept by a control reset");
    reg_expect(STATUS_ADDR, 32'd2, "STATUS after a control reset", 32'h3);

    // a write waiting through the reset lands right after it
    queue_traffic(200, 1, 8, 12);
    steps(60);
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        steps(10);
        axi_write(IRQ_ENABLE_ADDR, 32'd1, 4'hF, resp, 0, 0, 0, 4000, 1'b1);
        answered = cycle;
      end
    join
    if (answered <= last_ctl_release) fail("write answered during the control reset");
    reg_expect(IRQ_ENABLE_ADDR, 32'd1, "write held through the control reset");
    expect_irq(1'b0, "IRQ_ENABLE set with IRQ_STATUS clear");

    // a detection during a control reset is counted and raises nothing
    drain();
    reg_read(ECC_UNCORR_COUNT_ADDR, data);
    fork
      pulse_reset(1'b0, 1'b1, 5 * RESET_CYCLES);
      begin
        steps(8);
        send_update(bad, random_len());
      end
    join
    drain(40);
    reg_expect(ECC_UNCORR_COUNT_ADDR, data + 1, "detection during a control reset is counted");
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "detection during a control reset sets no IRQ_STATUS");
    expect_irq(1'b0, "detection during a control reset");
    reg_write(IRQ_ENABLE_ADDR, 32'd1);

    // errors still reach the control side
    expect_command(bad, 1'b1, 5'b10010, "read-and-clear of an uncorrectable word after a control reset", raw);
    reg_expect(IRQ_STATUS_ADDR, 32'd1, "IRQ_STATUS after an error past a control reset");
    expect_irq(1'b1, "error after a control reset");
    reg_write(IRQ_STATUS_ADDR, 32'd1);
    drain();
    reg_write(SET_ENABLE_ADDR, 32'hFFFF);
    set_enable_model = 16'hFFFF;
    check_touched();
  endtask

  // A read-and-clear whose life is cut by a reset at every clk cycle of it.
  // kind 0 core, 1 control, 2 both
  task automatic reset_sweep(input int kind, input int life);
    int n;
    int ahead;
    int address_zero;
    logic [63:0] value_bytes;
    logic [47:0] value_packets;
    logic [31:0] previous [4];
    logic [31:0] data;
    logic [31:0] status;
    bit ran_before;
    bit ran;
    bit done_before;
    bit done;
    bit cut_seen;
    string name;
    command_result_t result;

    name = (kind == 0) ? "core reset" : (kind == 1) ? "control reset" : "both resets";
    n = 256 * (3 + kind) + 16 * 5 + 6 + kind;

    // A control reset clears the CMD register, and with it the command address
    // sent to the partitions, while the command it sent still runs. That sweep
    // takes a counter of bank 0 in partition 0 and keeps a count at address 0
    // of the same bank, where the cleared register points. The cut command
    // must leave that count alone.
    if (kind == 1) n = 256 * 4 + 16 * 5;
    address_zero = n & 15;
    ahead = n + 1;
    ran_before = 1'b0;
    done_before = 1'b0;
    cut_seen = 1'b0;
    for (int k = 0; k <= life; k++) begin
      send_update(n, 1 + random_below(16383));
      send_update(n, 1 + random_below(16383), 3);
      send_update(ahead, 1 + random_below(16383));
      if (kind == 1) send_update(address_zero, 1 + random_below(16383));
      drain(40);
      value_bytes = expected_bytes(n);
      value_packets = expected_packets(n);

      // A read of another counter leaves its count in RESULT, so a cut
      // command that keeps it, or a finished one that never replaced it, is
      // seen.
      check_counter(ahead, 1'b0, 1'b1, "read ahead of the swept read-and-clear");
      ctl_align();
      fork
        counter_command(n, 1'b1, result);
        begin
          steps(k);
          pulse_reset(kind != 1, kind != 0);
        end
      join
      if (kind != 1) wait_ready(name);
      else steps(8);
      reg_read(CMD_STATUS_ADDR, status);
      if (status[CMD_ERROR] === 1'b1) expect_result_zero($sformatf("RESULT after a %s %0d cycles into a command", name, k));

      if (kind == 0) begin
        done = status[CMD_DONE] === 1'b1 && status[CMD_ERROR] === 1'b0;
        if (status[CMD_BUSY] !== 1'b0) fail($sformatf("%s %0d cycles into a command: still busy", name, k));
        if (!done && status[CMD_ERROR] !== 1'b1) fail($sformatf("%s %0d cycles into a command: CMD_STATUS 0x%02h", name, k, status[4:0]));
        if (done) begin
          previous[0] = value_bytes[31:0];
          previous[1] = value_bytes[63:32];
          previous[2] = value_packets[31:0];
          previous[3] = {16'd0, value_packets[47:32]};
          expect_results(previous, $sformatf("RESULT after a %s %0d cycles into a command", name, k));
        end
        if (done_before && !done) fail($sformatf("%s %0d cycles into a command failed it, an earlier one did not", name, k));
        done_before |= done;
        cut_seen |= !done;
        check_counter(n, 1'b0, 1'b1, $sformatf("read after a %s %0d cycles into a read-and-clear", name, k));
      end else begin
        if (status !== 32'd0) fail($sformatf("%s %0d cycles into a command: CMD_STATUS 0x%02h", name, k, status[4:0]));
        previous = '{32'd0, 32'd0, 32'd0, 32'd0};
        expect_results(previous, $sformatf("RESULT after a %s", name));
        if (kind == 2) begin
          check_counter(n, 1'b0, 1'b1, $sformatf("read after %s %0d cycles into a read-and-clear", name, k));
        end else begin
          counter_command(n, 1'b0, result);
          ran = result.packets == 48'd0 && result.bytes == 64'd0;
          if (result.status[4:0] !== 5'b00010) fail($sformatf("read after a %s: CMD_STATUS 0x%02h", name, result.status[4:0]));
          else if (!ran && (result.packets !== value_packets || result.bytes !== value_bytes)) begin
            fail($sformatf("%s %0d cycles into a read-and-clear: counter holds %0d packets, neither %0d nor 0",
                           name, k, result.packets, value_packets));
          end
          if (ran_before && !ran) fail($sformatf("%s %0d cycles into a read-and-clear stopped it, an earlier one did not", name, k));
          ran_before |= ran;
          cut_seen |= !ran;
          scoreboard_set(n, result.bytes, result.packets);
          check_counter(address_zero, 1'b0, 1'b1, $sformatf("read after a %s %0d cycles into a read-and-clear of %0d",
                                                            name, k, n));
        end
      end
    end
    if (kind == 0 && !done_before) fail("no core reset came after the command had finished");
    if (kind == 1 && !ran_before) fail("no control reset came after the command had reached the core");
    if (kind != 2 && !cut_seen) fail($sformatf("no %s stopped the command", name));
  endtask

  task automatic test_reset_sweep();
    int life;
    int n;
    longint start;
    string kinds;
    command_result_t result;

    // the life of a read-and-clear, from its first AXI cycle to its last result read
    n = 256 * 2 + 16 * 5 + 6;
    send_update(n, 100);
    drain(40);
    ctl_align();
    start = cycle;
    counter_command(n, 1'b1, result);
    life = int'(cycle - start) + 4;
    settle(n, 1'b1, result.bytes, result.packets, 1'b1, "read-and-clear");
    $display("a read-and-clear takes %0d cycles from its write to its last result read", life - 4);

    kinds = "012";
    void'($value$plusargs("kinds=%s", kinds));
    for (int k = 0; k < kinds.len(); k++) reset_sweep(kinds[k] - "0", life);
    check_touched(0);
  endtask

  // backdoor loads of counter words
  // No run can add 2^48 packets, so counters near their wrap are written
  // straight into the SRAM models, only while every bank is idle after the
  // init sweep.
  task automatic check_backdoor();
    int seen [16];
    int slot;
    foreach (seen[s]) seen[s] = 0;
    for (int k = 0; k < fakeram_backdoor_pkg::attached.size(); k++) begin
      slot = fakeram_backdoor_pkg::attached[k];
      if (slot >= 0 && slot < 16) seen[slot]++;
    end
    foreach (seen[s]) begin
      if (seen[s] != 1) fail($sformatf("%0d SRAM models take backdoor loads for bank %0d of partition %0d", seen[s], s % 4, s / 4));
    end
  endtask

  function automatic logic [63:0] bytes_below(input logic [23:0] high, input int below);
    return {high, 40'd0} - 64'(below);
  endfunction

  function automatic logic [47:0] packets_below(input logic [7:0] high, input int below);
    return {high, 40'd0} - 48'(below);
  endfunction

  task automatic backdoor_load(input int n, input logic [63:0] bytes, input logic [47:0] packets,
                               input logic [127:0] flip = '0);
    logic [11:0] index;
    index = 12'(n);
    fakeram_backdoor_pkg::load(int'(index[1:0]), int'(index[3:2]), {index[11:8], index[7:4]},
                               hsiao_encode({8'd0, packets, bytes}) ^ flip);
    scoreboard_set(n, bytes, packets);
    touched[n] = 1'b1;
  endtask

  task automatic backdoor_wait(input string what);
    int count;
    count = 0;
    while (fakeram_backdoor_pkg::waiting() > 0 && count < 8) begin
      step();
      count++;
    end
    if (fakeram_backdoor_pkg::waiting() > 0) fail($sformatf("%0d backdoor loads of %s not taken", fakeram_backdoor_pkg::waiting(), what));
    steps(2);
  endtask

  // counter wrap and the high count bits
  task automatic test_wrap();
    logic [23:0] plain_high [6];
    int plain_below [6];
    logic [7:0] plain_packet_high [6];
    int plain_len [6];
    logic [23:0] chain_high [5];
    logic [7:0] chain_packet_high [5];
    int spacings [6];
    int plain [6][16];
    int chain [6][5];
    int flipped [2][32];
    int position;
    int i;
    logic [127:0] flip;
    logic [255:0] bits;

    plain_high = '{24'h000000, 24'h000000, 24'h010000, 24'h555555, 24'hAAAAAA, 24'hFFFFFF};
    plain_below = '{1000, 5000, 1000, 1000, 1000, 1000};
    plain_packet_high = '{8'h00, 8'h00, 8'h01, 8'h55, 8'hAA, 8'hFF};
    plain_len = '{1000, 16383, 1001 + random_below(15383), 1001 + random_below(15383), 1001 + random_below(15383), 16383};
    chain_high = '{24'h000000, 24'h010000, 24'h555555, 24'hAAAAAA, 24'hFFFFFF};
    chain_packet_high = '{8'h00, 8'h01, 8'h55, 8'hAA, 8'hFF};
    spacings = '{1, 2, 3, 4, 5, 6};

    check_vectors();
    check_backdoor();
    wait_init_done("power-up");
    if (desc_ready !== 1'b1) fail("desc_ready low after the init sweep");

    // Plain updates carry from bit 40 up: the byte counts go from
    // {high, 40'd0} - below to {high, 40'd0} + len - below and the packet
    // counts from {high, 40'd0} - 1 to {high, 40'd0}. One descriptor reaches
    // one counter in each of the 16 banks.
    drain();
    for (int p = 0; p < 6; p++) begin
      for (int b = 0; b < 16; b++) begin
        plain[p][b] = 256 * (p + 1) + 16 * ((3 * p + b) % 16) + b;
        backdoor_load(plain[p][b], bytes_below(plain_high[p], plain_below[p]), packets_below(plain_packet_high[p], 1));
      end
    end
    backdoor_wait("plain counters");
    for (int p = 0; p < 6; p++) check_counter(plain[p][(5 * p) % 16], 1'b0, 1'b1, "read of a loaded counter");
    for (int p = 0; p < 6; p++) begin
      bits = '0;
      for (int b = 0; b < 16; b++) bits[plain[p][b] % 256] = 1'b1;
      send_bits(bits, p + 1, plain_len[p]);
    end
    drain();
    for (int p = 0; p < 6; p++) begin
      for (int b = 0; b < 16; b++) check_counter(plain[p][b], 1'b0, 1'b1, "read after a wrap or a carry past bit 40");
    end
    for (int p = 0; p < 6; p++) begin
      for (int b = 0; b < 16; b++) check_counter(plain[p][b], 1'b1, 1'b1, "read-and-clear after a wrap or a carry past bit 40");
    end

    // Four updates of one counter at each descriptor spacing, forwarded from
    // one to the next. The second carries, so the forwarded states hold
    // {high, 40'd0} - 1 and {high, 40'd0} in their upper bits.
    drain();
    foreach (spacings[d]) begin
      for (int p = 0; p < 5; p++) begin
        chain[d][p] = 256 * (8 + p) + 16 * spacings[d] + (5 * d + 3 * p) % 16;
        backdoor_load(chain[d][p], bytes_below(chain_high[p], 15000), packets_below(chain_packet_high[p], 2));
      end
    end
    backdoor_wait("forwarded counters");
    foreach (spacings[d]) begin
      for (int p = 0; p < 5; p++) begin
        for (int j = 0; j < 4; j++) send_update(chain[d][p], 8000 + random_below(7000), j == 0 ? 12 : spacings[d] - 1);
      end
    end
    drain();
    foreach (spacings[d]) begin
      for (int p = 0; p < 5; p++) begin
        check_counter(chain[d][p], 1'b0, 1'b1, $sformatf("read after four updates %0d apart across a carry", spacings[d]));
        check_counter(chain[d][p], 1'b1, 1'b1, $sformatf("read-and-clear after four updates %0d apart across a carry", spacings[d]));
      end
    end

    // Single flips in byte bits 40 to 63 and packet bits 40 to 47. A command
    // corrects a wrapped count, and an update corrects a count at its wrap
    // before it adds.
    drain();
    for (int k = 0; k < 32; k++) begin
      position = (k < 24) ? 40 + k : 64 + 40 + (k - 24);
      flip = 128'd1 << position;
      i = (37 * k) % 256;
      flipped[0][k] = 256 * 13 + i;
      flipped[1][k] = 256 * 14 + i;
      backdoor_load(flipped[0][k], 64'(16'h1234 + k), 48'(k + 1), flip);
      backdoor_load(flipped[1][k], bytes_below(24'h000000, 1000), packets_below(8'h00, 1), flip);
    end
    backdoor_wait("flipped counters");
    for (int k = 0; k < 32; k++) begin
      position = (k < 24) ? 40 + k : 64 + 40 + (k - 24);
      expect_command(flipped[0][k], k % 2 == 1, 5'b01010, $sformatf("command on a flip in word bit %0d", position));
      corr_expected++;
    end
    expect_counts("flips found by commands");
    bits = '0;
    for (int k = 0; k < 32; k++) bits[flipped[1][k] % 256] = 1'b1;
    send_bits(bits, 14, 1000 + random_below(15384));
    drain();
    corr_expected += 32;
    expect_counts("flips found by updates");
    for (int k = 0; k < 32; k++) check_counter(flipped[1][k], 1'b0, 1'b1, "read after an update corrected a flip and wrapped");
    check_touched(0);
    expect_counts("end of the wrap run");
  endtask

  // corrected-error limit
  // Flips are loaded into counters of one set, bit i of that set's BitString
  // in bank i % 16, and the next update of each counter corrects its flip.
  localparam int LIMIT_SI = 11;
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  longint write_lag;
  longint handshake_lag;
  longint cross_lag;

  task automatic load_flips(input int count);
    int n;
    drain(40);
    for (int i = 0; i < count; i++) begin
      n = 256 * LIMIT_SI + i;
      backdoor_load(n, expected_bytes(n), expected_packets(n), 128'd1 << ((37 * i + 5) % 128));
    end
    backdoor_wait("flipped counters");
  endtask

  // The words go in one descriptor at a fixed phase of ctl_clk, so that a
  // crossing by the first of them shows cross_lag edges after base.
  task automatic corrected_words(input int count, output longint base);
    load_flips(count);
    ctl_align();
    base = ctl_cycle;
    send(make_descriptor(low_bits(count), LIMIT_SI, 64), cycle + 8);
    corr_expected += count;
  endtask

  task automatic settle_words(input int count);
    longint base;
    corrected_words(count, base);
    while (ctl_cycle < base + cross_lag + 8) ctl_step();
  endtask

  // Over edges from to to, irq must be high from edge rise up to edge
  // fall - 1 and low at the others.
  task automatic expect_irq_edges(input longint from, input longint rise, input longint fall, input longint to,
                                  input string what);
    bit level;
    while (ctl_cycle <= to) ctl_step();
    for (longint t = from; t <= to; t++) begin
      level = t >= rise && t < fall;
      if (!irq_trace.exists(t) || irq_trace[t] != level) begin
        fail($sformatf("%s: irq %s at edge %0d, expected %b (rise at %0d, fall at %0d)", what,
                       irq_trace.exists(t) ? (irq_trace[t] ? "1" : "0") : "x", t - from, level,
                       rise >= NEVER ? -1 : rise - from, fall >= NEVER ? -1 : fall - from));
        return;
      end
    end
  endtask

  // A control register write whose effect reaches irq `after` edges past
  // the edge that performs it.
  task automatic write_then_irq(input logic [11:0] addr, input logic [31:0] data, input int after, input bit level,
                                input string what);
    longint performed;
    longint from;
    bit before_level;
    before_level = irq === 1'b1;
    reg_write(addr, data);
    performed = write_accept_ctl + write_lag;
    from = write_accept_ctl - 1;
    if (before_level == level) expect_irq_edges(from, level ? 0 : NEVER, NEVER, performed + after + 6, what);
    else if (level) expect_irq_edges(from, performed + after, NEVER, performed + after + 6, what);
    else expect_irq_edges(from, 0, performed + after, performed + after + 6, what);
  endtask

  // Starts a write so that an idle port takes it at edge `accept`, and
  // returns the edge that performs it.
  task automatic write_at(input longint accept, input logic [11:0] addr, input logic [31:0] data,
                          output longint performed);
    logic [1:0] resp;
    ctl_align();
    if (ctl_cycle > accept - handshake_lag) begin
      fail($sformatf("write to 0x%03h planned %0d edges too late", addr, ctl_cycle - accept + handshake_lag));
    end
    while (ctl_cycle < accept - handshake_lag) ctl_step();
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write to 0x%03h answered %0d", addr, resp));
    if (write_accept_ctl != accept) fail($sformatf("write to 0x%03h taken %0d edges after the planned edge", addr, write_accept_ctl - accept));
    performed = write_accept_ctl + write_lag;
  endtask

  // count back to zero with the crossing re-armed and IRQ_STATUS[1] clear
  task automatic limit_restart(input logic [31:0] limit);
    reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
    corr_expected = 0;
    reg_write(ECC_CORR_LIMIT_ADDR, limit);
    ctl_steps(4);
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
    ctl_steps(4);
  endtask

  task automatic measure_write_lag();
    longint start;
    longint rise;

    // IRQ_STATUS[1] set with IRQ_ENABLE clear
    ctl_align();
    start = ctl_cycle;
    reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
    handshake_lag = write_accept_ctl - start;
    ctl_steps(8);
    rise = first_level(write_accept_ctl, write_accept_ctl + 8, 1'b1);
    write_lag = rise - write_accept_ctl - 1;
    $display("a control register write is taken %0d edges after it starts and performed %0d edges after that",
             handshake_lag, write_lag);
    if (rise < 0 || write_lag < 0 || write_lag > 2) begin
      fail("irq did not follow IRQ_ENABLE[1] within three edges");
      write_lag = 0;
    end
  endtask

  task automatic measure_cross_lag(input string what);
    longint base;
    longint rise;
    longint second;
    for (int k = 0; k < 2; k++) begin
      limit_restart(32'd1);
      corrected_words(1, base);
      ctl_steps(60);
      rise = first_level(base, base + 60, 1'b1);
      if (rise < 0) begin
        fail($sformatf("%s: a crossing of limit 1 raised no irq", what));
        rise = base + 20;
      end
      if (k == 0) cross_lag = rise - base;
      else second = rise - base;
    end
    $display("%s: irq rises %0d edges after a corrected word is sent", what, cross_lag);
    if (second != cross_lag) fail($sformatf("%s: crossing latency %0d, then %0d", what, cross_lag, second));
    if (cross_lag < 8) fail($sformatf("%s: crossing latency of %0d edges is too short to schedule writes against", what, cross_lag));
  endtask

  // single corrected words up to the limit
  task automatic limit_steps(input logic [31:0] limit);
    longint base;
    limit_restart(limit);
    for (int k = 1; k <= int'(limit); k++) begin
      corrected_words(1, base);
      if (k < int'(limit)) begin
        expect_irq_edges(base, NEVER, NEVER, base + cross_lag + 6, $sformatf("step %0d to limit %0d", k, limit));
        reg_expect(IRQ_STATUS_ADDR, 32'd0, $sformatf("step %0d to limit %0d", k, limit));
      end else begin
        expect_irq_edges(base, base + cross_lag, NEVER, base + cross_lag + 6, $sformatf("step onto limit %0d", limit));
        reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, $sformatf("step onto limit %0d", limit));
      end
      reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, $sformatf("step %0d to limit %0d", k, limit));
    end
  endtask

  // a jump of count words from below the limit to at or above it
  task automatic limit_jump(input logic [31:0] limit, input int start, input int count);
    longint base;
    longint rise;
    string what;
    what = $sformatf("jump from %0d by %0d to limit %0d", start, count, limit);
    limit_restart(limit);
    if (start > 0) begin
      settle_words(start);
      reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", below the limit"});
    end
    corrected_words(count, base);
    ctl_steps(cross_lag + 12);
    rise = first_level(base, base + cross_lag + 12, 1'b1);
    if (rise < base + cross_lag || rise > base + cross_lag + 4) begin
      fail($sformatf("%s: irq rose %0d edges after the words, expected %0d to %0d", what, rise < 0 ? -1 : rise - base,
                     cross_lag, cross_lag + 4));
    end
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, what);
    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, what);
  endtask

  // A limit that the count stays below: nothing is set, before or after more words.
  task automatic limit_out_of_reach(input logic [31:0] limit);
    longint performed;
    write_at(ctl_cycle + 2, ECC_CORR_LIMIT_ADDR, limit, performed);
    expect_irq_edges(performed - 1, NEVER, NEVER, performed + 8, $sformatf("limit 0x%08h above the count", limit));
    settle_words(16);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, $sformatf("limit 0x%08h above the count", limit));
    reg_expect(ECC_CORR_LIMIT_ADDR, limit, $sformatf("limit 0x%08h kept", limit));
  endtask

  // The limit is rewritten around the edge at which at_limit first reads the
  // crossing. A crossing seen before the write sets the bit, and the write
  // reads at_limit false for one edge.
  task automatic limit_write_sweep();
    longint base;
    longint seen;
    longint performed;
    longint rise;
    logic [31:0] new_limit;
    for (int variant = 0; variant < 2; variant++) begin
      new_limit = 32'(variant);
      for (int delta = -2; delta <= 2; delta++) begin
        limit_restart(32'd1);
        corrected_words(1, base);
        seen = base + cross_lag - 2;
        write_at(seen + delta - write_lag, ECC_CORR_LIMIT_ADDR, new_limit, performed);
        if (variant == 0) rise = (performed > seen) ? seen + 2 : NEVER;
        else rise = (performed == seen) ? seen + 3 : seen + 2;
        expect_irq_edges(base, rise, NEVER, seen + 10,
                         $sformatf("limit %0d written %0d edges from the crossing of limit 1", new_limit, performed - seen));
        reg_expect(IRQ_STATUS_ADDR, (rise == NEVER) ? 32'd0 : IRQ_LIMIT,
                   $sformatf("limit %0d written %0d edges from the crossing of limit 1", new_limit, performed - seen));
      end
    end
  endtask

  // The write-1-to-clear of IRQ_STATUS[1] is swept across the edge that sets
  // it. The set wins in its own edge, and a clear after it holds while the
  // count stays at the limit.
  task automatic limit_clear_race();
    longint base;
    longint set_at;
    longint performed;
    longint fall;
    string what;
    for (int delta = -2; delta <= 2; delta++) begin
      limit_restart(32'd1);
      corrected_words(1, base);
      set_at = base + cross_lag - 1;
      write_at(set_at + delta - write_lag, IRQ_STATUS_ADDR, IRQ_LIMIT, performed);
      what = $sformatf("IRQ_STATUS[1] cleared %0d edges from its set", performed - set_at);
      fall = (performed > set_at) ? performed + 1 : NEVER;
      expect_irq_edges(base, set_at + 1, fall, set_at + 10, what);
      reg_expect(IRQ_STATUS_ADDR, (fall == NEVER) ? IRQ_LIMIT : 32'd0, what);
      if (fall != NEVER) begin
        settle_words(1);
        reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", then a word above the limit"});
        if (irq !== 1'b0) fail({what, ": irq high with the count above the limit"});
      end
    end
  endtask

  // The count is cleared with a corrected word near the clear's own core
  // cycle, so the count ends at 0 or 1. The bit must end set exactly when
  // that count is at the limit, and the next crossing must set it again.
  task automatic count_clear_race(input logic [31:0] limit, input int first, input int last);
    longint base;
    longint event_at;
    longint rise;
    logic [31:0] value;
    int ends [$];
    bit dropped;
    string what;
    string pattern;

    // at the limit with IRQ_STATUS[1] cleared, so the crossing is spent
    limit_restart(limit);
    settle_words(int'(limit));
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, $sformatf("limit %0d reached ahead of the count clears", limit));
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);

    for (int delta = first; delta <= last; delta++) begin
      what = $sformatf("limit %0d, count cleared %0d edges from a corrected word", limit, delta);
      load_flips(1);
      ctl_align();
      base = ctl_cycle;
      event_at = base + 10;
      send(make_descriptor(low_bits(1), LIMIT_SI, 64), cycle + 2 * (event_at - base));
      while (ctl_cycle < event_at + delta) ctl_step();
      reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
      while (ctl_cycle < event_at + cross_lag + 8) ctl_step();
      reg_read(ECC_CORR_COUNT_ADDR, value);
      if (value > 1) fail($sformatf("%s: count %0d", what, value));
      ends.push_back(int'(value));
      corr_expected = value;
      reg_expect(IRQ_STATUS_ADDR, (value >= limit) ? IRQ_LIMIT : 32'd0, what);

      // spent again once cleared, until the count falls
      if (value >= limit) begin
        reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
        ctl_steps(12);
        reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", cleared at the limit"});
        reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
        corr_expected = 0;
        ctl_steps(4);
      end

      // second crossing
      corrected_words(int'(limit) - int'(corr_expected), base);
      ctl_steps(cross_lag + 12);
      rise = first_level(base, base + cross_lag + 12, 1'b1);
      if (rise < base + cross_lag || rise > base + cross_lag + 4) begin
        fail($sformatf("%s: the next crossing raised irq %0d edges after its words", what, rise < 0 ? -1 : rise - base));
      end
      reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, {what, ", next crossing"});
      reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
    end

    pattern = "";
    foreach (ends[k]) pattern = {pattern, ends[k] ? "1" : "0"};
    $display("limit %0d: counts left by the clears from %0d to %0d edges: %s", limit, first, last, pattern);
    dropped = 1'b0;
    foreach (ends[k]) begin
      if (ends[k] == 0) dropped = 1'b1;
      else if (dropped) fail($sformatf("limit %0d: a corrected word kept by a later count clear but lost by an earlier one", limit));
    end
    if (ends[0] != 1) fail($sformatf("limit %0d: a corrected word after the count clear was not counted", limit));
    if (ends[ends.size() - 1] != 0) fail($sformatf("limit %0d: the count clear after a corrected word left it counted", limit));
  endtask

  // core reset released at a chosen clk phase against ctl_clk, which sets
  // the slot phase of the banks against the control port
  task automatic core_reset_at_phase(input int phase);
    wait_sent();
    drain(40);
    ctl_align();
    steps(phase);
    pulse_reset(1'b1, 1'b0);
    wait_ready("a core reset");
    corr_expected = 0;
    uncorr_expected = 0;
  endtask

  task automatic test_corr_limit();
    longint base;
    longint performed;

    irq_trace.delete();
    irq_tracing = 1'b1;
    check_backdoor();

    // byte strobes of the limit and the wider IRQ_ENABLE
    reg_write(ECC_CORR_LIMIT_ADDR, 32'hFFFF_FFFF);
    reg_write(ECC_CORR_LIMIT_ADDR, 32'h1234_5678, 4'h6);
    reg_expect(ECC_CORR_LIMIT_ADDR, 32'hFF34_56FF, "limit after a write of the middle bytes");
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0, 4'h0);
    reg_expect(ECC_CORR_LIMIT_ADDR, 32'hFF34_56FF, "limit after a write with no strobe");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE after all ones");
    reg_write(IRQ_ENABLE_ADDR, 32'd0);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS with a count of zero");

    // first crossing with irq disabled, then the enable and clear timing
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd1);
    cross_lag = 24;
    settle_words(1);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit 1 reached with IRQ_ENABLE clear");
    expect_irq_edges(ctl_cycle - 30, NEVER, NEVER, ctl_cycle, "limit reached with IRQ_ENABLE clear");
    measure_write_lag();
    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR, 1, 1'b0, "IRQ_ENABLE[0] alone over IRQ_STATUS[1]");
    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT, 1, 1'b1, "IRQ_ENABLE[1] set again");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_UNCORR, 1, 1'b1, "IRQ_STATUS[0] cleared");
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT, 4'h0);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "IRQ_STATUS after a clear with no strobe");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared");
    ctl_steps(20);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] cleared at the limit");

    // A write at or below the count re-arms: at_limit reads false at the
    // write's edge and true at the next, the bit follows, then irq.
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd1, 3, 1'b1, "limit rewritten at the count");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd0, 1, 1'b1, "limit 0 written over a set bit");
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit 0 leaves IRQ_STATUS[1]");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared with the limit off");
    settle_words(3);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "corrected words with the limit off");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd4, 3, 1'b1, "limit written at the count");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd2, 3, 1'b1, "limit lowered below the count");
    write_then_irq(IRQ_ENABLE_ADDR, IRQ_UNCORR, 1, 1'b0, "IRQ_ENABLE[1] cleared over IRQ_STATUS[1]");
    write_then_irq(IRQ_ENABLE_ADDR, IRQ_LIMIT, 1, 1'b1, "IRQ_ENABLE[1] set over IRQ_STATUS[1]");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'd5, 1, 1'b1, "limit raised over a set bit");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared below the limit");
    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, "count of the first crossings");

    // crossings by corrected words
    measure_cross_lag("first slot phase");
    limit_steps(32'd5);
    limit_jump(32'd16, 15, 1);
    limit_jump(32'd16, 9, 8);
    limit_jump(32'd16, 15, 16);
    limit_jump(32'd16, 0, 16);

    // limits the count stays below
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared above the limit");
    limit_out_of_reach(32'd0);
    limit_out_of_reach(32'h8000_0000);
    limit_out_of_reach(32'hFFFF_FFFF);
    limit_out_of_reach(32'h0000_0100);

    // a count past bit 8 from one fully set BitString
    limit_restart(32'h0000_0101);
    load_flips(256);
    send_bits('1, LIMIT_SI, 64);
    corr_expected += 256;
    drain(40);
    ctl_steps(cross_lag);
    reg_expect(ECC_CORR_COUNT_ADDR, 32'd256, "count after a fully set BitString of flips");
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "count of 256 under limit 0x101");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'h0000_0100, 3, 1'b1, "limit 0x100 written at a count of 256");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared at a count of 256");
    write_then_irq(ECC_CORR_LIMIT_ADDR, 32'h0000_0101, 3, 1'b0, "limit 0x101 written at a count of 256");
    corrected_words(1, base);
    expect_irq_edges(base, base + cross_lag, NEVER, base + cross_lag + 6, "step onto limit 0x101");

    // order where a crossing meets a limit write or a status clear
    limit_write_sweep();
    limit_clear_race();

    // count clear with a corrected word in its core cycle, in both slot phases
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_at_phase(phase);
      measure_cross_lag($sformatf("slot phase %0d", phase));
      count_clear_race(32'd1, cross_lag - 15, cross_lag - 6);
      count_clear_race(32'd16, cross_lag - 15, cross_lag - 6);
    end

    write_then_irq(IRQ_ENABLE_ADDR, 32'd0, 1, 1'b0, "IRQ_ENABLE cleared");
    irq_tracing = 1'b0;
    for (int i = 0; i < 16; i++) check_counter(256 * LIMIT_SI + i, 1'b0, 1'b1, "read of a counter that held flips");
    reg_expect(ECC_UNCORR_COUNT_ADDR, 32'd0, "no flip was taken as uncorrectable");
  endtask

  // ctl_rst_n cuts a count clear at every clk cycle of its write. The clear
  // may or may not take effect, and after the reset the limit must work
  // from its reset state: one set for a limit written at the count, and no
  // set again after the clear of the bit.
  task automatic count_clear_reset_sweep();
    logic [1:0] resp;
    logic [31:0] value;
    longint start;
    int life;
    string what;
    string pattern;
    bit cleared;

    ctl_align();
    start = cycle;
    reg_write(ECC_CORR_COUNT_ADDR, 32'd0);
    corr_expected = 0;
    life = int'(cycle - start) + 4;
    pattern = "";
    cleared = 1'b0;

    for (int k = 0; k <= life; k++) begin
      what = $sformatf("control reset %0d cycles into a count clear", k);
      settle_words(2);
      ctl_align();
      fork
        axi_write(ECC_CORR_COUNT_ADDR, 32'd0, 4'hF, resp);
        begin
          steps(k);
          pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
        end
      join
      ctl_steps(4);
      reg_read(ECC_CORR_COUNT_ADDR, value);
      if (value != 0 && value != corr_expected) fail($sformatf("%s: count %0d, expected 0 or %0d", what, value, corr_expected));
      if (value != 0 && cleared) fail($sformatf("%s: count kept, an earlier reset let the clear through", what));
      cleared |= value == 0;
      pattern = {pattern, (value == 0) ? "c" : "k"};
      corr_expected = value;
      if (value == 0) settle_words(1);
      reg_expect(ECC_CORR_LIMIT_ADDR, 32'd0, what);
      reg_expect(IRQ_STATUS_ADDR, 32'd0, what);
      reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
      write_then_irq(ECC_CORR_LIMIT_ADDR, corr_expected, 3, 1'b1, {what, ", limit written at the count"});
      write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, {what, ", IRQ_STATUS[1] cleared"});
      ctl_steps(16);
      reg_expect(IRQ_STATUS_ADDR, 32'd0, {what, ", IRQ_STATUS[1] cleared at the limit"});
      if (irq !== 1'b0) fail({what, ": irq high after the clear at the limit"});
      reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
    end
    $display("count clears cut by a control reset from 0 to %0d cycles, kept (k) or cleared (c): %s", life, pattern);
    if (pattern[0] != "k" || !cleared) fail("the control resets did not both stop and pass a count clear");
  endtask

  task automatic test_corr_limit_reset();
    logic [31:0] data;
    logic [1:0] resp;
    longint answered;
    longint mark;

    irq_trace.delete();
    irq_tracing = 1'b1;
    check_backdoor();
    choose_live_bits(2);
    cross_lag = 24;
    write_lag = 0;
    handshake_lag = 1;

    // limit reached, bit set and enabled
    reg_write(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT);
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd4);
    settle_words(6);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached ahead of a core reset");
    expect_irq(1'b1, "limit reached ahead of a core reset");

    // rst_n alone at its minimum length in mid-traffic
    queue_traffic(300, 1, 2, 3);
    steps(150);
    fork
      pulse_reset(1'b1, 1'b0, RESET_CYCLES);
      begin
        steps(2);
        reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit read during a core reset");
        axi_read(ECC_CORR_COUNT_ADDR, data, resp);
        answered = cycle;
      end
    join
    if (answered <= last_core_release) fail("ECC_CORR_COUNT read answered while the core was in reset");
    if (data !== 32'd0 || resp !== OKAY) fail($sformatf("ECC_CORR_COUNT read across a core reset returned %0d", data));
    corr_expected = 0;
    wait_ready("a core reset with the limit reached");
    reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit kept by a core reset");
    reg_expect(IRQ_ENABLE_ADDR, IRQ_UNCORR | IRQ_LIMIT, "IRQ_ENABLE kept by a core reset");
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "IRQ_STATUS[1] kept by a core reset");
    reg_expect(ECC_CORR_COUNT_ADDR, 32'd0, "count cleared by a core reset");
    expect_irq(1'b1, "irq kept by a core reset");

    // cleared at the limit, then re-armed by the count that a core reset clears
    wait_sent();
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
    settle_words(4);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached after a core reset");
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);
    settle_words(2);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] cleared above the limit");
    queue_traffic(300, 1, 2, 3);
    steps(100 + random_below(100));
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    corr_expected = 0;
    wait_ready("a core reset with the crossing spent");
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS[1] kept clear by a core reset");
    reg_expect(ECC_CORR_LIMIT_ADDR, 32'd4, "limit kept by a core reset");
    wait_sent();
    settle_words(3);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "count under the limit after a core reset");
    settle_words(1);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "crossing re-armed by a core reset");
    expect_irq(1'b1, "crossing re-armed by a core reset");

    // ctl_rst_n alone at its minimum length in mid-traffic, with corrected
    // words counted around it and a read held through it
    load_flips(5);
    mark = accepted_total;
    queue_traffic(100, 1, 2, 3);
    send_bits(low_bits(5), LIMIT_SI, 64);
    corr_expected += 5;
    queue_traffic(200, 1, 2, 3);
    while (accepted_total < mark + 101) step();
    fork
      pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
      begin
        steps(6);
        axi_read(ECC_CORR_LIMIT_ADDR, data, resp, 0, 4000, 1'b1);
        answered = cycle;
      end
    join
    if (answered <= last_ctl_release) fail("limit read answered during the control reset");
    if (data !== 32'd0 || resp !== OKAY) fail($sformatf("first limit read after a control reset returned 0x%08h", data));
    expect_irq(1'b0, "after a control reset");
    reg_expect(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE after a control reset");
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS after a control reset");
    drain(40);
    reg_expect(ECC_CORR_COUNT_ADDR, corr_expected, "count kept by a control reset");

    // the limit works again from the reset state
    reg_write(ECC_CORR_LIMIT_ADDR, corr_expected);
    ctl_steps(8);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit written at the count after a control reset");
    measure_write_lag();
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared after a control reset");
    write_then_irq(ECC_CORR_LIMIT_ADDR, corr_expected, 3, 1'b1, "limit rewritten at the count after a control reset");
    write_then_irq(IRQ_STATUS_ADDR, IRQ_LIMIT, 1, 1'b0, "IRQ_STATUS[1] cleared again");
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd0);
    count_clear_reset_sweep();

    // both resets together at the minimum length
    queue_traffic(200, 1, 2, 3);
    steps(80);
    pulse_reset(1'b1, 1'b1, RESET_CYCLES);
    corr_expected = 0;
    wait_ready("both resets");
    expect_irq(1'b0, "after both resets");
    expect_reset_values("after both resets", 1'b1, 1'b1);
    wait_sent();
    settle_words(2);
    reg_expect(IRQ_STATUS_ADDR, 32'd0, "corrected words after both resets, limit cleared");
    reg_write(IRQ_ENABLE_ADDR, IRQ_LIMIT);
    reg_write(ECC_CORR_LIMIT_ADDR, 32'd3);
    settle_words(1);
    reg_expect(IRQ_STATUS_ADDR, IRQ_LIMIT, "limit reached after both resets");
    expect_irq(1'b1, "limit reached after both resets");
    reg_write(IRQ_ENABLE_ADDR, 32'd0);
    reg_write(IRQ_STATUS_ADDR, IRQ_LIMIT);

    irq_tracing = 1'b0;
    check_touched(0);
  endtask

  // first failure
  // Uncorrectable words are loaded into counters of one set. Each update of
  // such a counter is one detection and writes the word back as it was read.
  localparam int FAIL_SI = 6;
  localparam int FAIL_SWEPT = 256 * FAIL_SI + 8'h25;
  localparam int FAIL_EARLY = 256 * FAIL_SI + 8'h9A;
  localparam int FAIL_LOW = 256 * FAIL_SI + 8'h06;
  localparam int FAIL_PAIR_LOW = 256 * FAIL_SI + 8'h0F;
  localparam int FAIL_PAIR_HIGH = 256 * FAIL_SI + 8'h10;
  localparam int FAIL_CLEAR_LEAD = 64;
  localparam int NO_SHIFT = 1000;

  int fail_bits [9];
  logic [127:0] fail_raw [9];
  logic [255:0] fail_group;

  task automatic load_bad_words();
    logic [127:0] flip;
    drain(40);
    foreach (fail_bits[k]) begin
      flip = (128'd1 << (5 * k + 2)) | (128'd1 << (64 + 3 * k));
      fail_raw[k] = hsiao_encode({8'd0, 48'(k + 1), 64'(100 * k + 77)}) ^ flip;
      backdoor_load(256 * FAIL_SI + fail_bits[k], 64'(100 * k + 77), 48'(k + 1), flip);
    end
    backdoor_wait("uncorrectable words");
  endtask

  task automatic fail_update(input int n);
    send_update(n, random_len());
    drain(40);
  endtask

  task automatic expect_first(input logic [31:0] count, input logic [31:0] value, input string what);
    reg_expect(ECC_UNCORR_COUNT_ADDR, count, {what, ", count"});
    reg_expect(ECC_LAST_FAIL_ADDR, value, what);
  endtask

  // The count clear is written at a fixed edge while the descriptor that
  // brings a detection moves past it one clk cycle at a time. The register
  // is valid beforehand in variants 1 and 2, and variant 2 brings two
  // detections in one cycle. Returns the first shift whose detection the
  // cleared count keeps.
  task automatic clear_edge_sweep(input int variant, input int first, input int last, output int kept_from);
    logic [255:0] bits;
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] prepared;
    logic [31:0] dropped;
    logic [31:0] kept_count;
    longint base;
    int taken;
    string name;
    string what;
    string pattern;

    if (variant == 2) begin
      bits = counter_bit(FAIL_PAIR_LOW) | counter_bit(FAIL_PAIR_HIGH);
      taken = FAIL_PAIR_LOW;
      kept_count = 2;
    end else begin
      bits = counter_bit(FAIL_SWEPT);
      taken = FAIL_SWEPT;
      kept_count = 1;
    end
    name = (variant == 0) ? "register not valid" : (variant == 1) ? "register valid" : "register valid, two banks";
    prepared = (variant == 0) ? held_log(FAIL_EARLY) : fail_log(FAIL_EARLY);

    // Dropped with the old count: a register that was not valid took the
    // detection before the clear, a valid one kept its BFR-id.
    dropped = (variant == 0) ? held_log(taken) : held_log(FAIL_EARLY);
    pattern = "";
    kept_from = NO_SHIFT;

    for (int shift = first; shift <= last; shift++) begin
      what = $sformatf("%s, descriptor %0d cycles from the count clear", name, shift);
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      fail_update(FAIL_EARLY);
      if (variant == 0) reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      reg_expect(ECC_LAST_FAIL_ADDR, prepared, {what, ", before"});

      ctl_align();
      base = cycle;
      send(make_descriptor(bits, FAIL_SI, 64), base + FAIL_CLEAR_LEAD + shift);
      while (cycle < base + FAIL_CLEAR_LEAD) step();
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      drain(40);
      reg_read(ECC_UNCORR_COUNT_ADDR, count);
      reg_read(ECC_LAST_FAIL_ADDR, value);

      if (value[31] !== (count != 0)) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h with a count of %0d", what, value, count));
      if (count == kept_count) begin
        if (value !== fail_log(taken)) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h, expected 0x%08h", what, value, fail_log(taken)));
        if (kept_from == NO_SHIFT) kept_from = shift;
        pattern = {pattern, "k"};
      end else if (count == 0) begin
        if (value !== dropped) fail($sformatf("%s: ECC_LAST_FAIL 0x%08h, expected 0x%08h", what, value, dropped));
        if (kept_from != NO_SHIFT) fail($sformatf("%s: dropped, a clear later against the detection kept it", what));
        pattern = {pattern, "d"};
      end else begin
        fail($sformatf("%s: count %0d, expected 0 or %0d", what, count, kept_count));
        pattern = {pattern, "?"};
      end
    end

    $display("%s: detections kept (k) or dropped (d) by the count clear, descriptor from %0d to %0d cycles: %s",
             name, first, last, pattern);
    if (pattern[0] != "d" || pattern[pattern.len() - 1] != "k") fail($sformatf("%s: the sweep did not cross the clear", name));
  endtask

  // rst_n at every clk cycle of a count clear's write. The register reads
  // zero after it whether the clear came first or was held behind it.
  task automatic core_reset_clear_sweep(input int life);
    logic [1:0] resp;
    string what;

    for (int k = 0; k <= life; k++) begin
      what = $sformatf("core reset %0d cycles into a count clear", k);
      ctl_align();
      fork
        axi_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'hF, resp);
        begin
          steps(k);
          pulse_reset(1'b1, 1'b0);
        end
      join
      if (resp !== OKAY) fail($sformatf("%s: answered %0d", what, resp));
      wait_ready(what);
      expect_first(32'd0, 32'd0, what);
      load_bad_words();
      fail_update(FAIL_SWEPT);
      expect_first(32'd1, fail_log(FAIL_SWEPT), {what, ", next failure"});
    end
  endtask

  // ctl_rst_n at every clk cycle of a count clear's write. The clear may or
  // may not take effect, and the register must agree with the count.
  task automatic ctl_reset_clear_sweep(input int life);
    logic [1:0] resp;
    logic [31:0] count;
    logic [31:0] value;
    string what;
    string pattern;
    bit cleared;

    pattern = "";
    cleared = 1'b0;
    for (int k = 0; k <= life; k++) begin
      what = $sformatf("control reset %0d cycles into a count clear", k);
      reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
      fail_update(FAIL_EARLY);
      ctl_align();
      fork
        axi_write(ECC_UNCORR_COUNT_ADDR, 32'd0, 4'hF, resp);
        begin
          steps(k);
          pulse_reset(1'b0, 1'b1, 2 * CTL_RESET_CYCLES);
        end
      join
      ctl_steps(4);
      reg_read(ECC_UNCORR_COUNT_ADDR, count);
      reg_read(ECC_LAST_FAIL_ADDR, value);
      if (count == 0) begin
        if (value !== held_log(FAIL_EARLY)) fail($sformatf("%s: cleared, ECC_LAST_FAIL 0x%08h", what, value));
        cleared = 1'b1;
        pattern = {pattern, "c"};
        fail_update(FAIL_SWEPT);
        expect_first(32'd1, fail_log(FAIL_SWEPT), {what, ", next failure"});
      end else begin
        if (count != 1) fail($sformatf("%s: count %0d, expected 0 or 1", what, count));
        if (value !== fail_log(FAIL_EARLY)) fail($sformatf("%s: kept, ECC_LAST_FAIL 0x%08h", what, value));
        if (cleared) fail($sformatf("%s: count kept, an earlier reset let the clear through", what));
        pattern = {pattern, "k"};
        fail_update(FAIL_SWEPT);
        expect_first(32'd2, fail_log(FAIL_EARLY), {what, ", next failure"});
      end
    end
    $display("count clears cut by a control reset from 0 to %0d cycles, kept (k) or cleared (c): %s", life, pattern);
    if (pattern[0] != "k" || !cleared) fail("the control resets did not both stop and pass a count clear");
  endtask

  task automatic test_first_fail();
    int kept_from [2];
    int again;
    int life;
    longint start;

    check_backdoor();
    fail_bits = '{8'h25, 8'h9A, 8'h06, 8'h0F, 8'h10, 8'h3C, 8'h41, 8'h47, 8'h5A};
    fail_group = '0;
    for (int k = 5; k < 9; k++) fail_group[fail_bits[k]] = 1'b1;
    reg_expect(ID_ADDR, ID_VALUE, "ID with the metal revision");
    expect_first(32'd0, 32'd0, "after both resets");
    load_bad_words();

    // failures in sequence keep the first
    fail_update(FAIL_SWEPT);
    expect_first(32'd1, fail_log(FAIL_SWEPT), "first failure");
    fail_update(FAIL_LOW);
    expect_first(32'd2, fail_log(FAIL_SWEPT), "second failure, with a lower BFR-id");
    fail_update(FAIL_EARLY);
    expect_first(32'd3, fail_log(FAIL_SWEPT), "third failure");

    // only a write with a strobe clears
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'hFFFF_FFFF, 4'h0);
    expect_first(32'd3, fail_log(FAIL_SWEPT), "count write with no strobe");
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'hFFFF_FFFF, 4'h4);
    expect_first(32'd0, held_log(FAIL_SWEPT), "count cleared");
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    expect_first(32'd0, held_log(FAIL_SWEPT), "count cleared again");

    // a clear, then failures
    fail_update(FAIL_EARLY);
    expect_first(32'd1, fail_log(FAIL_EARLY), "failure after a clear");
    fail_update(FAIL_SWEPT);
    expect_first(32'd2, fail_log(FAIL_EARLY), "second failure after a clear");

    // four banks in one cycle, before and after the first failure
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    send_bits(fail_group, FAIL_SI, 64);
    drain(40);
    expect_first(32'd4, fail_log(256 * FAIL_SI + fail_bits[5]), "four banks in one cycle");
    fail_update(FAIL_LOW);
    expect_first(32'd5, fail_log(256 * FAIL_SI + fail_bits[5]), "lower BFR-id after four banks");
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    fail_update(FAIL_SWEPT);
    send_bits(fail_group, FAIL_SI, 64);
    drain(40);
    expect_first(32'd5, fail_log(FAIL_SWEPT), "four banks after the first failure");

    // count clear against detections, in both slot phases
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_at_phase(phase);
      expect_first(32'd0, 32'd0, $sformatf("core reset at phase %0d", phase));
      load_bad_words();
      clear_edge_sweep(0, -48, 16, kept_from[phase]);
      clear_edge_sweep(1, kept_from[phase] - 6, kept_from[phase] + 6, again);
      if (again != kept_from[phase]) fail($sformatf("slot phase %0d: kept from shift %0d with the register valid, %0d without", phase, again, kept_from[phase]));
      clear_edge_sweep(2, kept_from[phase] - 6, kept_from[phase] + 6, again);
      $display("slot phase %0d: the count clear keeps a detection whose descriptor is offered %0d cycles from the start of its write or later",
               phase, kept_from[phase]);
    end

    // the life of a count clear write, from its first AXI cycle to its response
    ctl_align();
    start = cycle;
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    life = int'(cycle - start) + 4;

    // resets around a count clear
    fail_update(FAIL_SWEPT);
    expect_first(32'd1, fail_log(FAIL_SWEPT), "failure ahead of the reset sweeps");
    core_reset_clear_sweep(life);
    ctl_reset_clear_sweep(life);

    foreach (fail_bits[k]) begin
      expect_command(256 * FAIL_SI + fail_bits[k], 1'b1, 5'b10010, "read-and-clear of an uncorrectable word", fail_raw[k]);
    end
    reg_write(ECC_UNCORR_COUNT_ADDR, 32'd0);
    check_touched(0);
  endtask

  // main sequence
  event test_go;
  event test_done;
  string then_name;

  // A second test runs after both resets in the same simulation, which
  // keeps the design file within its twelve runs.
  task automatic start_again();
    wait_sent();
    drain();
    pulse_reset(1'b1, 1'b1);
    wait_ready("both resets ahead of the second test");
    corr_expected = 0;
    uncorr_expected = 0;
    foreach (touched[n]) touched[n] = 1'b0;
    live_bits = '0;
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("test %s seed %0d compactor width %0d", test_name, seed, W);

    if (test_name == "reset_core") power_up(RESET_CYCLES, 7, 1'b1);
    else if (test_name == "reset_ctl") power_up(RESET_CYCLES, 5, 1'b0);
    else power_up();
    wait_ready("power-up");

    ->test_go;
    @(test_done);
    if ($value$plusargs("then=%s", then_name)) begin
      if (!(then_name inside {"corr_limit", "corr_limit_reset", "first_fail"})) begin
        fail($sformatf("no second test named %s", then_name));
        finish_run();
      end
      test_name = then_name;
      $display("test %s follows", test_name);
      start_again();
      ->test_go;
      @(test_done);
    end
    finish_run();
  end

  // One process for each test keeps the compiled functions small.

  initial begin
    @(test_go);
    if (test_name == "workload") begin
      test_workload();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "traffic") begin
      test_traffic();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "hazard") begin
      test_hazard();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "ecc") begin
      test_ecc();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "ecc_sweep") begin
      test_ecc_sweep();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "corner") begin
      test_corner();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "axi") begin
      test_axi();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_ctl") begin
      test_reset_ctl();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      ->test_done;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "wrap") begin
      test_wrap();
      ->test_done;
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_name == "corr_limit") begin
        test_corr_limit();
        ->test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_name == "corr_limit_reset") begin
        test_corr_limit_reset();
        ->test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_go);
      if (test_name == "first_fail") begin
        test_first_fail();
        ->test_done;
      end
    end
  end

  initial begin
    @(test_go);
    if (!(test_name inside {"workload", "traffic", "hazard", "ecc", "ecc_sweep", "corner", "axi", "reset_core", "reset_ctl", "reset_sweep",
                            "wrap", "corr_limit", "corr_limit_reset", "first_fail"})) begin
      fail($sformatf("no test named %s", test_name));
      ->test_done;
    end
  end

  // watchdog
  initial begin
    watchdog_cycles = 2_000_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      steps(1000);
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finish_run();
      end
    end
  end

endmodule
