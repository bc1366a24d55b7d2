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

endpackage
