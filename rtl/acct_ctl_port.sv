// AXI4-Lite slave and the control-domain registers, on ctl_clk. Each ready is a register raised
// the cycle after its valid, so that an access to a core-domain register can be held with its
// readies low while the core is in reset, and a write waits for both AW and W. Accepted accesses
// are performed on the next edge, reads and writes alike, so a read accepted with a write returns
// the value before it. Core-domain registers are read straight from the core's flops and written
// through one-cycle request pulses.
module acct_ctl_port
  import acct_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // requests to the core domain
  output logic        command_request,
  output logic [11:0] command_index,
  output logic        command_clear,
  output logic        set_enable_write,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  output logic        corr_count_clear,
  output logic        uncorr_count_clear,
  output logic        injection_arm,
  output logic [11:0] injection_target,
  output logic [14:0] injection_bits,

  // core-domain state
  input  logic        core_ready,
  input  logic        injection_armed,
  input  logic        uncorr_event,
  input  logic        command_busy,
  input  logic        command_done,
  input  logic        command_error,
  input  logic        command_corrected,
  input  logic        command_uncorrectable,
  input  logic [63:0] result_bytes,
  input  logic [47:0] result_packets,
  input  logic [15:0] set_enable,
  input  logic [31:0] corr_count,
  input  logic [31:0] uncorr_count,
  input  logic [12:0] last_fail_id,
  input  logic        last_fail_valid
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SET_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
  localparam logic [11:0] ADDR_ECC_CORR_LIMIT = 12'h028;
  localparam logic [11:0] ADDR_ECC_CORR_COUNT = 12'h030;
  localparam logic [11:0] ADDR_ECC_UNCORR_COUNT = 12'h034;
  localparam logic [11:0] ADDR_ECC_LAST_FAIL = 12'h038;
  localparam logic [11:0] ADDR_INJ_TARGET = 12'h040;
  localparam logic [11:0] ADDR_INJ_BITS = 12'h044;
  localparam logic [11:0] ADDR_INJ_CTRL = 12'h048;
  localparam logic [11:0] ADDR_CMD = 12'h050;
  localparam logic [11:0] ADDR_CMD_STATUS = 12'h054;
  localparam logic [11:0] ADDR_RESULT_BYTES_LO = 12'h060;
  localparam logic [11:0] ADDR_RESULT_BYTES_HI = 12'h064;
  localparam logic [11:0] ADDR_RESULT_PACKETS_LO = 12'h068;
  localparam logic [11:0] ADDR_RESULT_PACKETS_HI = 12'h06C;

  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic core_register(input logic [11:0] address);
    return (address == ADDR_SET_ENABLE)
        || (address == ADDR_ECC_CORR_COUNT)
        || (address == ADDR_ECC_UNCORR_COUNT)
        || (address == ADDR_ECC_LAST_FAIL)
        || (address == ADDR_INJ_CTRL);
  endfunction

  // core reset as seen here
  logic core_active;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= core_rst_n;
    end
  end

  // write channel
  logic        write_ready;
  logic        write_response;
  logic        write_pending;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobes;
  logic        write_offer;
  logic        write_accept;
  logic        write_perform;
  logic        write_error;

  assign write_offer = s_axi_awvalid
                     & s_axi_wvalid
                     & ~write_ready
                     & ~write_pending
                     & (~write_response | s_axi_bready)
                     & ~(core_register(s_axi_awaddr) & ~core_active);
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_perform = write_pending & ~(core_register(write_address) & ~core_active);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_value <= '0;
      write_strobes <= '0;
    end else begin
      write_ready <= write_offer;
      if (write_accept) begin
        write_pending <= 1'b1;
        write_address <= s_axi_awaddr;
        write_value <= s_axi_wdata;
        write_strobes <= s_axi_wstrb;
      end else if (write_perform) begin
        write_pending <= 1'b0;
      end
    end
  end

  // The flops clear one cycle after the reset asserts, so the reset also gates the handshake.
  assign s_axi_awready = write_ready & ctl_rst_n;
  assign s_axi_wready = write_ready & ctl_rst_n;
  assign s_axi_bvalid = write_response & ctl_rst_n;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_response <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_perform) begin
      write_response <= 1'b1;
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // read channel
  logic        read_ready;
  logic        read_response;
  logic        read_pending;
  logic [11:0] read_address;
  logic        read_offer;
  logic        read_accept;
  logic        read_perform;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_offer = s_axi_arvalid
                    & ~read_ready
                    & ~read_pending
                    & (~read_response | s_axi_rready)
                    & ~(core_register(s_axi_araddr) & ~core_active);
  assign read_accept = read_ready & s_axi_arvalid;
  assign read_perform = read_pending & ~(core_register(read_address) & ~core_active);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_address <= '0;
    end else begin
      read_ready <= read_offer;
      if (read_accept) begin
        read_pending <= 1'b1;
        read_address <= s_axi_araddr;
      end else if (read_perform) begin
        read_pending <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready & ctl_rst_n;
  assign s_axi_rvalid = read_response & ctl_rst_n;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_response <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_perform) begin
      read_response <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  // write decode
  logic write_any;
  logic write_mapped;
  logic status_busy;
  logic command_write;
  logic command_start;

  assign write_any = |write_strobes;
  assign command_write = write_perform & (write_address == ADDR_CMD) & write_any;
  assign command_start = command_write & ~status_busy;
  assign write_error = ~write_mapped | (command_write & status_busy);

  always_comb begin
    case (write_address)
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_STATUS,
      ADDR_SET_ENABLE,
      ADDR_IRQ_ENABLE,
      ADDR_IRQ_STATUS,
      ADDR_ECC_CORR_LIMIT,
      ADDR_ECC_CORR_COUNT,
      ADDR_ECC_UNCORR_COUNT,
      ADDR_ECC_LAST_FAIL,
      ADDR_INJ_TARGET,
      ADDR_INJ_BITS,
      ADDR_INJ_CTRL,
      ADDR_CMD,
      ADDR_CMD_STATUS,
      ADDR_RESULT_BYTES_LO,
      ADDR_RESULT_BYTES_HI,
      ADDR_RESULT_PACKETS_LO,
      ADDR_RESULT_PACKETS_HI: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // requests to the core, one cycle each
  assign write_data = write_value[15:0];
  assign write_strobe = write_strobes[1:0];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      set_enable_write <= 1'b0;
      corr_count_clear <= 1'b0;
      uncorr_count_clear <= 1'b0;
      injection_arm <= 1'b0;
    end else begin
      set_enable_write <= write_perform & (write_address == ADDR_SET_ENABLE) & write_any;
      corr_count_clear <= write_perform & (write_address == ADDR_ECC_CORR_COUNT) & write_any;
      uncorr_count_clear <= write_perform & (write_address == ADDR_ECC_UNCORR_COUNT) & write_any;
      injection_arm <= write_perform & (write_address == ADDR_INJ_CTRL) & write_strobes[0] & write_value[0];
    end
  end

  // corrected-error limit
  // A write to the limit reads at_limit low for one cycle, so the old limit's result is never
  // compared against the new limit, and that low cycle re-arms the crossing. The count clear
  // re-arms it one cycle after the request reaches the core, because a clear keeps the corrected
  // words of its own core cycle and at_limit may then never fall.
  logic [31:0] corr_limit;
  logic        limit_write;
  logic        at_limit;
  logic        armed;

  assign limit_write = write_perform & (write_address == ADDR_ECC_CORR_LIMIT) & write_any;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      corr_limit <= '0;
    end else if (write_perform && write_address == ADDR_ECC_CORR_LIMIT) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobes[lane]) begin
          corr_limit[8*lane +: 8] <= write_value[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      at_limit <= 1'b0;
      armed <= 1'b1;
    end else begin
      at_limit <= ~limit_write & (corr_limit != '0) & (corr_count >= corr_limit);
      armed <= ~at_limit | limit_write | corr_count_clear;
    end
  end

  // interrupt
  logic irq_enable;
  logic irq_status;
  logic irq_set;
  logic irq_clear;
  logic limit_enable;
  logic limit_status;
  logic limit_set;
  logic limit_clear;

  assign irq_set = uncorr_event & core_active;
  assign irq_clear = write_perform & (write_address == ADDR_IRQ_STATUS) & write_strobes[0] & write_value[0];
  assign limit_set = at_limit & armed;
  assign limit_clear = write_perform & (write_address == ADDR_IRQ_STATUS) & write_strobes[0] & write_value[1];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      irq_enable <= 1'b0;
      irq_status <= 1'b0;
      limit_enable <= 1'b0;
      limit_status <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_perform && write_address == ADDR_IRQ_ENABLE && write_strobes[0]) begin
        irq_enable <= write_value[0];
        limit_enable <= write_value[1];
      end
      irq_status <= irq_set | (irq_status & ~irq_clear);
      limit_status <= limit_set | (limit_status & ~limit_clear);
      irq <= (irq_status & irq_enable) | (limit_status & limit_enable);
    end
  end

  // injection registers
  logic [6:0] injection_first;
  logic [6:0] injection_second;
  logic       injection_both;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      injection_target <= '0;
      injection_first <= '0;
      injection_second <= '0;
      injection_both <= 1'b0;
    end else if (write_perform) begin
      if (write_address == ADDR_INJ_TARGET && write_strobes[0]) begin
        injection_target[7:0] <= write_value[7:0];
      end
      if (write_address == ADDR_INJ_TARGET && write_strobes[1]) begin
        injection_target[11:8] <= write_value[11:8];
      end
      if (write_address == ADDR_INJ_BITS && write_strobes[0]) begin
        injection_first <= write_value[6:0];
      end
      if (write_address == ADDR_INJ_BITS && write_strobes[1]) begin
        injection_second <= write_value[14:8];
      end
      if (write_address == ADDR_INJ_BITS && write_strobes[2]) begin
        injection_both <= write_value[16];
      end
    end
  end

  assign injection_bits = {injection_both, injection_second, injection_first};

  // command register
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      command_index <= '0;
      command_clear <= 1'b0;
    end else if (command_start) begin
      if (write_strobes[0]) begin
        command_index[7:0] <= write_value[7:0];
      end
      if (write_strobes[1]) begin
        command_index[11:8] <= write_value[11:8];
      end
      if (write_strobes[2]) begin
        command_clear <= write_value[16];
      end
    end
  end

  // Command sequence. After a control reset the core may still run an older command, so a new
  // one waits until the core is idle and takes command_done only after its own request, which
  // clears that flag in the core before the next ctl_clk edge.
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_WAIT,
    COMMAND_SENT
  } command_state_t;

  command_state_t command_state;
  logic           status_done;
  logic           status_error;
  logic           status_corrected;
  logic           status_uncorrectable;
  logic           result_load;
  logic [63:0]    result_bytes_copy;
  logic [47:0]    result_packets_copy;

  assign result_load = (command_state == COMMAND_SENT) & core_active & command_done & ~command_error;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      command_state <= COMMAND_IDLE;
      command_request <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_corrected <= 1'b0;
      status_uncorrectable <= 1'b0;
    end else begin
      command_request <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_start) begin
            status_corrected <= 1'b0;
            status_uncorrectable <= 1'b0;
            if (core_active && core_ready) begin
              command_state <= COMMAND_WAIT;
              status_busy <= 1'b1;
              status_done <= 1'b0;
              status_error <= 1'b0;
            end else begin
              status_done <= 1'b1;
              status_error <= 1'b1;
            end
          end
        end
        COMMAND_WAIT: begin
          if (!core_active) begin
            command_state <= COMMAND_IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
            status_error <= 1'b1;
          end else if (!command_busy) begin
            command_state <= COMMAND_SENT;
            command_request <= 1'b1;
          end
        end
        default: begin
          if (!core_active) begin
            command_state <= COMMAND_IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
            status_error <= 1'b1;
          end else if (command_done) begin
            command_state <= COMMAND_IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
            status_error <= command_error;
            status_corrected <= command_corrected;
            status_uncorrectable <= command_uncorrectable;
          end
        end
      endcase
    end
  end

  // result copy
  // A new command clears the old result, so that one that ends with error reads zero.
  logic result_clk;

  acct_clock_gate u_result_gate (
    .clk       (ctl_clk),
    .enable    (!ctl_rst_n || command_start || result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!ctl_rst_n) begin
      result_bytes_copy <= '0;
      result_packets_copy <= '0;
    end else if (command_start) begin
      result_bytes_copy <= '0;
      result_packets_copy <= '0;
    end else if (result_load) begin
      result_bytes_copy <= result_bytes;
      result_packets_copy <= result_packets;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {28'd0, 4'(COMPACT_WIDTH)};
      ADDR_STATUS: read_value = {29'd0, injection_armed, core_ready, ~core_active};
      ADDR_SET_ENABLE: read_value = {16'd0, set_enable};
      ADDR_IRQ_ENABLE: read_value = {30'd0, limit_enable, irq_enable};
      ADDR_IRQ_STATUS: read_value = {30'd0, limit_status, irq_status};
      ADDR_ECC_CORR_LIMIT: read_value = corr_limit;
      ADDR_ECC_CORR_COUNT: read_value = corr_count;
      ADDR_ECC_UNCORR_COUNT: read_value = uncorr_count;
      ADDR_ECC_LAST_FAIL: read_value = {last_fail_valid, 18'd0, last_fail_id};
      ADDR_INJ_TARGET: read_value = {20'd0, injection_target};
      ADDR_INJ_BITS: read_value = {15'd0, injection_both, 1'b0, injection_second, 1'b0, injection_first};
      ADDR_INJ_CTRL: read_value = '0;
      ADDR_CMD: read_value = {15'd0, command_clear, 4'd0, command_index};
      ADDR_CMD_STATUS: read_value = {27'd0, status_uncorrectable, status_corrected, status_error, status_done, status_busy};
      ADDR_RESULT_BYTES_LO: read_value = result_bytes_copy[31:0];
      ADDR_RESULT_BYTES_HI: read_value = result_bytes_copy[63:32];
      ADDR_RESULT_PACKETS_LO: read_value = result_packets_copy[31:0];
      ADDR_RESULT_PACKETS_HI: read_value = {16'd0, result_packets_copy[47:32]};
      default: read_mapped = 1'b0;
    endcase
  end

endmodule
