// Kalyke-SBC top level: eight slices, configuration decode and window broadcast, credit and reset stations
module sbc_top
  import sbc_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [SLICES*SCAN_CHAINS+1:0]    scan_in,
  output logic [SLICES*SCAN_CHAINS+1:0]    scan_out,

  // north: store in
  input  logic [SLICES-1:0]                n_st_valid,
  input  logic [SLICES*DATA_BITS-1:0]      n_st_data,
  input  logic [SLICES*BE_BITS-1:0]        n_st_be,
  input  logic [SLICES*ST_HDR_BITS-1:0]    n_st_hdr,
  output logic [SLICES-1:0]                n_st_credit,

  // north: load out
  output logic [SLICES-1:0]                n_ld_valid,
  output logic [SLICES*DATA_BITS-1:0]      n_ld_data,
  output logic [SLICES*LD_HDR_BITS-1:0]    n_ld_hdr,
  input  logic [SLICES-1:0]                n_ld_credit,

  // south: store out
  output logic [SLICES-1:0]                s_st_valid,
  output logic [SLICES*DATA_BITS-1:0]      s_st_data,
  output logic [SLICES*ST_HDR_BITS-1:0]    s_st_hdr,
  input  logic [SLICES-1:0]                s_st_credit,

  // south: load in
  input  logic [SLICES-1:0]                s_ld_valid,
  input  logic [SLICES*DATA_BITS-1:0]      s_ld_data,
  input  logic [SLICES*LD_HDR_BITS-1:0]    s_ld_hdr,
  output logic [SLICES-1:0]                s_ld_credit,
  output logic [SLICES-1:0]                s_ld_merge_credit
);

endmodule
