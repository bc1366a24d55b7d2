// The core-domain half of the control port. It takes each request pulse from the ctl_clk domain
// on its rising edge only, because a pulse spans two clk cycles, and sends commands and injections
// to the partitions. The four response beats are assembled into a result that stays put until the
// next command, and the control domain copies it once command_done is high. The module also keeps
// the set enable mask and counts and logs the ECC events of all sixteen banks.
module acct_core_ctl
  import acct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,

  // requests from the control domain
  input  logic         command_request,
  input  logic [11:0]  command_index,
  input  logic         command_clear,
  input  logic         set_enable_write,
  input  logic [15:0]  write_data,
  input  logic [1:0]   write_strobe,
  input  logic         corr_count_clear,
  input  logic         uncorr_count_clear,
  input  logic         injection_arm,
  input  logic [11:0]  injection_target,
  input  logic [14:0]  injection_bits,

  // state read by the control domain
  output logic         core_ready,
  output logic         injection_armed,
  output logic         uncorr_event,
  output logic         command_busy,
  output logic         command_done,
  output logic         command_error,
  output logic         command_corrected,
  output logic         command_uncorrectable,
  output logic [63:0]  result_bytes,
  output logic [47:0]  result_packets,
  output logic [15:0]  set_enable,
  output logic [31:0]  corr_count,
  output logic [31:0]  uncorr_count,
  output logic [12:0]  last_fail_id,
  output logic         last_fail_valid,

  // partitions, partition p in slice p
  output logic [3:0]   cmd_valid,
  output logic         cmd_clear,
  output logic [1:0]   cmd_bank,
  output logic [7:0]   cmd_addr,
  input  logic [3:0]   rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         inj_valid,
  output logic [3:0]   inj_select,
  output logic [1:0]   inj_bank,
  output logic [7:0]   inj_addr,
  output logic [14:0]  inj_bits,
  input  logic [3:0]   inj_armed,
  input  logic [15:0]  ecc_corr,
  input  logic [15:0]  ecc_uncorr,
  input  logic [7:0]   ecc_fail_bank,
  input  logic [31:0]  ecc_fail_addr,
  input  logic [3:0]   init_done
);

  // control reset as seen here
  logic ctl_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_active <= 1'b0;
    end else begin
      ctl_active <= ctl_rst_n;
    end
  end

  // request edges
  logic [4:0] request_pulse;
  logic [4:0] request_seen;
  logic [4:0] request_edge;
  logic       command_start;
  logic       set_enable_update;
  logic       corr_clear;
  logic       uncorr_clear;
  logic       injection_start;

  assign request_pulse = {injection_arm, uncorr_count_clear, corr_count_clear, set_enable_write, command_request};
  assign request_edge = request_pulse & ~request_seen & {5{ctl_active}};
  assign command_start = request_edge[0];
  assign set_enable_update = request_edge[1];
  assign corr_clear = request_edge[2];
  assign uncorr_clear = request_edge[3];
  assign injection_start = request_edge[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= request_pulse;
    end
  end

  // partition inputs
  logic [15:0] corr_in;
  logic [15:0] uncorr_in;
  logic [7:0]  fail_bank_in;
  logic [31:0] fail_addr_in;
  logic [3:0]  init_done_in;
  logic [3:0]  armed_in;
  logic        response_valid_in;
  logic [31:0] response_data_in;
  logic [31:0] response_merged;

  // Only the partition that got the command answers, so the beats are merged before the
  // arrival register.
  always_comb begin
    response_merged = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      response_merged = response_merged | (rsp_data[32*p +: 32] & {32{rsp_valid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_in <= '0;
      uncorr_in <= '0;
      init_done_in <= '0;
      armed_in <= '0;
      response_valid_in <= 1'b0;
    end else begin
      corr_in <= ecc_corr;
      uncorr_in <= ecc_uncorr;
      init_done_in <= init_done;
      armed_in <= inj_armed;
      response_valid_in <= |rsp_valid;
    end
  end

  // The failing address and the beat are read only with their valids, so
  // they are taken only then.
  logic fail_in_clk;
  logic response_in_clk;

  acct_clock_gate u_fail_in_gate (
    .clk       (clk),
    .enable    (!rst_n || (|ecc_uncorr)),
    .scan_en   (scan_en),
    .gated_clk (fail_in_clk)
  );

  always_ff @(posedge fail_in_clk) begin
    if (!rst_n) begin
      fail_bank_in <= '0;
      fail_addr_in <= '0;
    end else begin
      fail_bank_in <= ecc_fail_bank;
      fail_addr_in <= ecc_fail_addr;
    end
  end

  acct_clock_gate u_response_in_gate (
    .clk       (clk),
    .enable    (!rst_n || (|rsp_valid)),
    .scan_en   (scan_en),
    .gated_clk (response_in_clk)
  );

  always_ff @(posedge response_in_clk) begin
    if (!rst_n) begin
      response_data_in <= '0;
    end else begin
      response_data_in <= response_merged;
    end
  end

  // status toward the control domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done_in;
    end
  end

  // Not registered again, so that a read right after an INJ_CTRL write response sees the arm.
  assign injection_armed = |armed_in;

  // uncorrectable event, two cycles long
  logic uncorr_any;
  logic uncorr_delayed;

  assign uncorr_any = |uncorr_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorr_delayed <= 1'b0;
      uncorr_event <= 1'b0;
    end else begin
      uncorr_delayed <= uncorr_any;
      uncorr_event <= uncorr_any | uncorr_delayed;
    end
  end

  // set enable mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_enable <= 16'hFFFF;
    end else if (set_enable_update) begin
      if (write_strobe[0]) begin
        set_enable[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        set_enable[15:8] <= write_data[15:8];
      end
    end
  end

  // ECC event sums
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [2:0] nibble [4];
    for (int n = 0; n < 4; n++) begin
      nibble[n] = ({2'd0, bits[4*n]} + {2'd0, bits[4*n+1]}) + ({2'd0, bits[4*n+2]} + {2'd0, bits[4*n+3]});
    end
    return ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + ({2'd0, nibble[2]} + {2'd0, nibble[3]});
  endfunction

  logic [4:0] corr_sum;
  logic [4:0] uncorr_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_sum <= '0;
      uncorr_sum <= '0;
    end else begin
      corr_sum <= count_ones(corr_in);
      uncorr_sum <= count_ones(uncorr_in);
    end
  end

  // saturating counts
  // An add of at most 16 can only overflow when bits 31:5 are all ones, so the overflow test
  // uses the low five bits alone and stays off the carry chain.
  logic [31:0] corr_total;
  logic        corr_overflow;
  logic [31:0] uncorr_total;
  logic        uncorr_overflow;

  assign corr_total = corr_count + {27'd0, corr_sum};
  assign corr_overflow = (&corr_count[31:5]) & (corr_sum > ~corr_count[4:0]);
  assign uncorr_total = uncorr_count + {27'd0, uncorr_sum};
  assign uncorr_overflow = (&uncorr_count[31:5]) & (uncorr_sum > ~uncorr_count[4:0]);

  // A count moves only with an event or a clear, and a clear keeps the
  // events of its own cycle.
  logic corr_count_clk;
  logic uncorr_count_clk;

  acct_clock_gate u_corr_count_gate (
    .clk       (clk),
    .enable    (!rst_n || corr_clear || (|corr_sum)),
    .scan_en   (scan_en),
    .gated_clk (corr_count_clk)
  );

  acct_clock_gate u_uncorr_count_gate (
    .clk       (clk),
    .enable    (!rst_n || uncorr_clear || (|uncorr_sum)),
    .scan_en   (scan_en),
    .gated_clk (uncorr_count_clk)
  );

  always_ff @(posedge corr_count_clk) begin
    if (!rst_n) begin
      corr_count <= '0;
    end else if (corr_clear) begin
      corr_count <= {27'd0, corr_sum};
    end else if (corr_overflow) begin
      corr_count <= '1;
    end else begin
      corr_count <= corr_total;
    end
  end

  always_ff @(posedge uncorr_count_clk) begin
    if (!rst_n) begin
      uncorr_count <= '0;
    end else if (uncorr_clear) begin
      uncorr_count <= {27'd0, uncorr_sum};
    end else if (uncorr_overflow) begin
      uncorr_count <= '1;
    end else begin
      uncorr_count <= uncorr_total;
    end
  end

  // Lowest failing counter index. The key {addr, bank} orders counters within a partition, and
  // the lower partition wins a tie, because the partition number is the low part of the index.
  logic [3:0] fail_valid;
  logic [9:0] fail_key [4];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      fail_valid[p] = |uncorr_in[4*p +: 4];
      fail_key[p] = {fail_addr_in[8*p +: 8], fail_bank_in[2*p +: 2]};
    end
  end

  // first round, partitions 0/1 and 2/3
  logic       low_pick_odd;
  logic       high_pick_odd;
  logic       low_valid;
  logic [9:0] low_key;
  logic       low_part;
  logic       high_valid;
  logic [9:0] high_key;
  logic       high_part;

  assign low_pick_odd = fail_valid[1] & (~fail_valid[0] | (fail_key[1] < fail_key[0]));
  assign high_pick_odd = fail_valid[3] & (~fail_valid[2] | (fail_key[3] < fail_key[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_key <= '0;
      low_part <= 1'b0;
      high_valid <= 1'b0;
      high_key <= '0;
      high_part <= 1'b0;
    end else begin
      low_valid <= fail_valid[0] | fail_valid[1];
      low_key <= low_pick_odd ? fail_key[1] : fail_key[0];
      low_part <= low_pick_odd;
      high_valid <= fail_valid[2] | fail_valid[3];
      high_key <= high_pick_odd ? fail_key[3] : fail_key[2];
      high_part <= high_pick_odd;
    end
  end

  // final round and BFR-id
  logic        pick_high;
  logic [11:0] fail_index;
  logic        fail_detect;
  logic        fail_take;

  assign pick_high = high_valid & (~low_valid | (high_key < low_key));
  assign fail_index = pick_high ? {high_key, 1'b1, high_part} : {low_key, 1'b0, low_part};
  assign fail_detect = low_valid | high_valid;

  // First failure since the last clear. A detection at the clear's own edge is the one that the
  // cleared count keeps, so it is taken even when the register was already valid.
  assign fail_take = fail_detect & (~last_fail_valid | uncorr_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fail_valid <= 1'b0;
    end else begin
      last_fail_valid <= fail_detect | (last_fail_valid & ~uncorr_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fail_id <= '0;
    end else if (fail_take) begin
      last_fail_id <= {1'b0, fail_index} + 13'd1;
    end
  end

  // command engine
  logic       command_send;
  logic       response_take;
  logic [1:0] beat;

  assign command_send = command_start & ~command_busy & core_ready;
  assign response_take = command_busy & response_valid_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      command_done <= 1'b0;
      command_error <= 1'b0;
      command_corrected <= 1'b0;
      command_uncorrectable <= 1'b0;
      beat <= '0;
    end else if (command_start && !command_busy) begin
      command_busy <= core_ready;
      command_done <= ~core_ready;
      command_error <= ~core_ready;
      command_corrected <= 1'b0;
      command_uncorrectable <= 1'b0;
      beat <= '0;
    end else if (response_take) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        command_busy <= 1'b0;
        command_done <= 1'b1;
        command_corrected <= response_data_in[16];
        command_uncorrectable <= response_data_in[17];
      end
    end
  end

  // result beats
  logic result_clk;

  acct_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (!rst_n || response_take),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_bytes <= '0;
      result_packets <= '0;
    end else if (response_take) begin
      case (beat)
        2'd0: result_bytes[31:0] <= response_data_in;
        2'd1: result_bytes[63:32] <= response_data_in;
        2'd2: result_packets[31:0] <= response_data_in;
        default: result_packets[47:32] <= response_data_in[15:0];
      endcase
    end
  end

  // command and injection toward the partitions
  // An injection goes to every partition, so that arming one disarms the other three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_clear <= 1'b0;
      cmd_bank <= '0;
      cmd_addr <= '0;
      inj_valid <= 1'b0;
      inj_select <= '0;
      inj_bank <= '0;
      inj_addr <= '0;
      inj_bits <= '0;
    end else begin
      cmd_valid <= command_send ? (4'd1 << command_index[1:0]) : 4'd0;
      cmd_clear <= command_clear;
      cmd_bank <= command_index[3:2];
      cmd_addr <= command_index[11:4];
      inj_valid <= injection_start;
      inj_select <= 4'd1 << injection_target[1:0];
      inj_bank <= injection_target[3:2];
      inj_addr <= injection_target[11:4];
      inj_bits <= injection_bits;
    end
  end

endmodule
