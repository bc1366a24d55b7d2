package acct_pkg;

  // sizing
  localparam int COMPACT_WIDTH = 8;

  // counter array
  localparam int PARTITIONS = 4;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 128;
  localparam int BYTE_COUNT_BITS = 64;
  localparam int PACKET_COUNT_BITS = 48;
  localparam int CHECK_BITS = 8;
  localparam int DATA_BITS = WORD_BITS - CHECK_BITS;
  localparam int BANK_ADDR_BITS = 8;
  localparam int QUEUE_DEPTH = 16;

  // descriptor
  localparam int BITSTRING_BITS = 256;
  localparam int SI_BITS = 4;
  localparam int LEN_BITS = 14;
  localparam int LANE_INDEX_BITS = 6;

  // control port
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

  // scan chains
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int CTL_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS + CTL_SCAN_CHAINS;

  // Hsiao columns of the data bits: weight 3, then 5, then 7, each in increasing order
  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] hsiao_columns();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] columns;
    logic [CHECK_BITS-1:0] value;
    int index;
    int weight;
    columns = '0;
    index = 0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        value = CHECK_BITS'(candidate);
        weight = 0;
        for (int position = 0; position < CHECK_BITS; position++) begin
          weight += int'(value[position]);
        end
        if (weight == target) begin
          columns[index] = value;
          index++;
        end
      end
    end
    return columns;
  endfunction

endpackage
