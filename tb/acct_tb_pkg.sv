// Register map, result types and the counter word code for the testbench
package acct_tb_pkg;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] SET_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;
  localparam logic [11:0] ECC_CORR_LIMIT_ADDR = 12'h028;
  localparam logic [11:0] ECC_CORR_COUNT_ADDR = 12'h030;
  localparam logic [11:0] ECC_UNCORR_COUNT_ADDR = 12'h034;
  localparam logic [11:0] ECC_LAST_FAIL_ADDR = 12'h038;
  localparam logic [11:0] INJ_TARGET_ADDR = 12'h040;
  localparam logic [11:0] INJ_BITS_ADDR = 12'h044;
  localparam logic [11:0] INJ_CTRL_ADDR = 12'h048;
  localparam logic [11:0] CMD_ADDR = 12'h050;
  localparam logic [11:0] CMD_STATUS_ADDR = 12'h054;
  localparam logic [11:0] RESULT_BYTES_LO_ADDR = 12'h060;
  localparam logic [11:0] RESULT_BYTES_HI_ADDR = 12'h064;
  localparam logic [11:0] RESULT_PACKETS_LO_ADDR = 12'h068;
  localparam logic [11:0] RESULT_PACKETS_HI_ADDR = 12'h06C;

  localparam logic [31:0] ID_VALUE = 32'h4143_0101;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CMD_STATUS bits
  localparam int CMD_BUSY = 0;
  localparam int CMD_DONE = 1;
  localparam int CMD_ERROR = 2;
  localparam int CMD_CORRECTED = 3;
  localparam int CMD_UNCORRECTABLE = 4;

  // IRQ_ENABLE and IRQ_STATUS bits
  localparam logic [31:0] IRQ_UNCORR = 32'h1;
  localparam logic [31:0] IRQ_LIMIT = 32'h2;

  // STATUS bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_ARMED = 2;

  localparam int COUNTERS = 4096;

  typedef struct {
    logic [255:0] bits;
    logic [3:0] si;
    logic [13:0] len;
    int gap;
  } descriptor_t;

  typedef struct {
    logic [1:0] write_resp;
    logic [31:0] status;
    logic [63:0] bytes;
    logic [47:0] packets;
    bit aborted;
  } command_result_t;

  // (128,120) Hsiao code
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic logic [959:0] hsiao_table();
    logic [959:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == weight) begin
          columns[index*8 +: 8] = value[7:0];
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [959:0] HSIAO_COLUMNS = hsiao_table();

  function automatic logic [7:0] hsiao_check(input logic [119:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 120; j++) begin
      if (data[j]) check ^= HSIAO_COLUMNS[j*8 +: 8];
    end
    return check;
  endfunction

  function automatic logic [127:0] hsiao_encode(input logic [119:0] data);
    return {hsiao_check(data), data};
  endfunction

  function automatic logic [7:0] hsiao_syndrome(input logic [127:0] word);
    return hsiao_check(word[119:0]) ^ word[127:120];
  endfunction

  function automatic int hsiao_class(input logic [7:0] syndrome);
    if (syndrome == 8'h00) return ECC_CLEAN;
    if ($countones(syndrome) % 2 == 1) return ECC_CORRECTED;
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic logic [127:0] hsiao_correct(input logic [127:0] word);
    logic [7:0] syndrome;
    syndrome = hsiao_syndrome(word);
    if (hsiao_class(syndrome) != ECC_CORRECTED) return word;
    for (int j = 0; j < 120; j++) begin
      if (HSIAO_COLUMNS[j*8 +: 8] == syndrome) return word ^ (128'd1 << j);
    end
    for (int k = 0; k < 8; k++) begin
      if (syndrome == 8'(1 << k)) return word ^ (128'd1 << (120 + k));
    end
    return word;
  endfunction

  // injection flips of an INJ_BITS value
  function automatic logic [127:0] flip_mask(input logic [31:0] inj_bits);
    logic [127:0] mask;
    mask = 128'd1 << inj_bits[6:0];
    if (inj_bits[16]) mask ^= 128'd1 << inj_bits[14:8];
    return mask;
  endfunction

  function automatic logic [31:0] cmd_word(input int counter, input bit clear);
    return {15'd0, clear, 4'd0, 12'(counter)};
  endfunction

endpackage
