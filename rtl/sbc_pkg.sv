// Field positions and codes shared by the slice and the top
package sbc_pkg;

  // beat and header widths
  localparam int DATA_BITS = 256;
  localparam int BE_BITS = 32;
  localparam int ST_HDR_BITS = 48;
  localparam int LD_HDR_BITS = 40;
  localparam int ADDR_BITS = 35;
  localparam int CFG_DATA_BITS = 96;
  localparam int WINDOW_BITS = 73;
  localparam int WINDOWS = 16;
  localparam int SCAN_CHAINS = 8;

  // element formats
  localparam logic [1:0] FMT_NONE = 2'b00;
  localparam logic [1:0] FMT_BF16 = 2'b11;

  // sector classes
  localparam logic [1:0] CLASS_DENSE = 2'b00;
  localparam logic [1:0] CLASS_2OF4 = 2'b01;
  localparam logic [1:0] CLASS_BITMASK = 2'b10;

  // store-in opcodes
  localparam logic [1:0] OP_IN_CONFIG = 2'b11;

  // store-out opcodes
  localparam logic [1:0] OP_OUT_WRITE = 2'b00;
  localparam logic [1:0] OP_OUT_MERGE_READ = 2'b01;
  localparam logic [1:0] OP_OUT_MERGED_WRITE = 2'b10;

  // link depths and reset timing
  localparam int STORE_FIFO_DEPTH = 8;
  localparam int LOAD_FIFO_DEPTH = 8;
  localparam int MERGE_BUFFER_DEPTH = 4;
  localparam int CREDIT_START_CYCLES = 8;
  localparam int CONFIG_HOLD_CYCLES = 6;

  // staging table
  localparam int STAGING_SETS = 64;
  localparam int STAGING_WAYS = 2;

endpackage
