// One slice partition: store compress path, load expand path and partial-write staging for one L2 slice port
module sbc_slice
  import sbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // north: store in
  input  logic                     n_st_valid,
  input  logic [DATA_BITS-1:0]     n_st_data,
  input  logic [BE_BITS-1:0]       n_st_be,
  input  logic [ST_HDR_BITS-1:0]   n_st_hdr,
  output logic                     n_st_credit,

  // north: load out
  output logic                     n_ld_valid,
  output logic [DATA_BITS-1:0]     n_ld_data,
  output logic [LD_HDR_BITS-1:0]   n_ld_hdr,
  input  logic                     n_ld_credit,

  // south: store out
  output logic                     s_st_valid,
  output logic [DATA_BITS-1:0]     s_st_data,
  output logic [ST_HDR_BITS-1:0]   s_st_hdr,
  input  logic                     s_st_credit,

  // south: load in
  input  logic                     s_ld_valid,
  input  logic [DATA_BITS-1:0]     s_ld_data,
  input  logic [LD_HDR_BITS-1:0]   s_ld_hdr,
  output logic                     s_ld_credit,
  output logic                     s_ld_merge_credit,

  // configuration to and from the top
  output logic                     cfg_out_valid,
  output logic [CFG_DATA_BITS-1:0] cfg_out_data,
  input  logic                     cfg_in_valid,
  input  logic [3:0]               cfg_in_index,
  input  logic [WINDOW_BITS-1:0]   cfg_in_window
);

endmodule
