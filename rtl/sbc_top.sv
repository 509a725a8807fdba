// Kalyke-SBC top level: SLICES slices in two rows of SLICES/2 columns, configuration decode and
// window broadcast, credit and reset stations. SLICES comes from the define SBC_SLICES, which the
// level's design description sets: 6 for release 1.0, 8 for the eight-slice configuration.
module sbc_top
  import sbc_pkg::*;
#(
  parameter int SLICES = `SBC_SLICES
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

  localparam int COLUMNS = SLICES / 2;
  localparam int CFG_PAYLOAD_BITS = 4 + WINDOW_BITS;

  // slice-side credit lines
  logic [SLICES-1:0] slice_n_st_credit;
  logic [SLICES-1:0] slice_n_ld_credit;
  logic [SLICES-1:0] slice_s_st_credit;
  logic [SLICES-1:0] slice_s_ld_credit;
  logic [SLICES-1:0] slice_s_ld_merge_credit;

  // configuration
  logic                     cfg_out_valid;
  logic [CFG_DATA_BITS-1:0] cfg_out_data;
  logic                     write_valid;
  logic [3:0]               write_index;
  logic                     write_keep_range;
  logic                     write_enable;
  logic [1:0]               write_format;
  logic [ADDR_BITS-1:0]     write_base;
  logic [ADDR_BITS-1:0]     write_limit;
  logic                     broadcast_valid;
  logic [3:0]               broadcast_index;
  logic [WINDOW_BITS-1:0]   broadcast_window;
  logic [COLUMNS-1:0]       cfg_in_valid;
  logic [COLUMNS-1:0][3:0]  cfg_in_index;
  logic [COLUMNS-1:0][WINDOW_BITS-1:0] cfg_in_window;

  // Only slice 0 carries configuration. The other slices discard configuration beats, so their
  // cfg_out ports are left unread.
  logic [SLICES-1:0]                    slice_cfg_out_valid;
  logic [SLICES-1:0][CFG_DATA_BITS-1:0] slice_cfg_out_data;
  logic [SLICES-1:1]                    unused_cfg_out_valid;
  logic [SLICES-1:1][CFG_DATA_BITS-1:0] unused_cfg_out_data;

  // resets
  logic [COLUMNS-1:0] column_rst_n;
  logic               top_rst_n;

  sbc_reset_tree #(
    .COLUMNS(COLUMNS)
  ) u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .column_rst_n(column_rst_n),
    .top_rst_n(top_rst_n)
  );

  // configuration decode and broadcast root
  sbc_cfg_decode u_cfg_decode (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .write_valid(write_valid),
    .write_keep_range(write_keep_range),
    .write_index(write_index),
    .write_enable(write_enable),
    .write_format(write_format),
    .write_base(write_base),
    .write_limit(write_limit)
  );

  sbc_window_master u_window_master (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_keep_range(write_keep_range),
    .write_index(write_index),
    .write_enable(write_enable),
    .write_format(write_format),
    .write_base(write_base),
    .write_limit(write_limit),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_window(broadcast_window)
  );

  // broadcast stations, one per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    sbc_station u_cfg_valid (
      .clk(clk),
      .rst_n(top_rst_n),
      .d(broadcast_valid),
      .q(cfg_in_valid[c])
    );

    // The payload is qualified by cfg_in_valid and needs no reset.
    sbc_station #(
      .WIDTH(CFG_PAYLOAD_BITS)
    ) u_cfg_payload (
      .clk(clk),
      .rst_n(1'b1),
      .d({broadcast_index, broadcast_window}),
      .q({cfg_in_index[c], cfg_in_window[c]})
    );
  end

  // Every credit line passes one station, near-row slices included, so all slices see the same
  // credit round trip. The stations need no reset: the slices' credit registers are reset, and a
  // slice ignores incoming credits until the neighbours may send them (R cycles after reset).
  for (genvar i = 0; i < SLICES; i++) begin : g_credit
    sbc_station u_n_st_credit (
      .clk(clk),
      .rst_n(1'b1),
      .d(slice_n_st_credit[i]),
      .q(n_st_credit[i])
    );

    sbc_station u_s_ld_credit (
      .clk(clk),
      .rst_n(1'b1),
      .d(slice_s_ld_credit[i]),
      .q(s_ld_credit[i])
    );

    sbc_station u_s_ld_merge_credit (
      .clk(clk),
      .rst_n(1'b1),
      .d(slice_s_ld_merge_credit[i]),
      .q(s_ld_merge_credit[i])
    );

    sbc_station u_n_ld_credit (
      .clk(clk),
      .rst_n(1'b1),
      .d(n_ld_credit[i]),
      .q(slice_n_ld_credit[i])
    );

    sbc_station u_s_st_credit (
      .clk(clk),
      .rst_n(1'b1),
      .d(s_st_credit[i]),
      .q(slice_s_st_credit[i])
    );
  end

  // The top's own chains are stitched by the flow.
  logic [1:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[SLICES*SCAN_CHAINS +: 2];
  assign scan_out[SLICES*SCAN_CHAINS +: 2] = '0;

  // Scan stages at the west edge. The scan pins of the far columns are about 500 um from the die's
  // scan ports, more than the port budgets leave in functional mode, so every slice chain gets one
  // register at each end of that wire. They lengthen each chain by two.
  logic [SLICES*SCAN_CHAINS-1:0] slice_scan_in;
  logic [SLICES*SCAN_CHAINS-1:0] slice_scan_out;

  always_ff @(posedge clk) begin
    slice_scan_in <= scan_in[SLICES*SCAN_CHAINS-1:0];
    scan_out[SLICES*SCAN_CHAINS-1:0] <= slice_scan_out;
  end

  // Slices: column c holds slice c in the north row and slice c + COLUMNS in the south row, both
  // on that column's reset and broadcast stations. Only slice 0 carries configuration.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    localparam int COLUMN = i % COLUMNS;

    if (i == 0) begin : g_cfg
      assign cfg_out_valid = slice_cfg_out_valid[0];
      assign cfg_out_data = slice_cfg_out_data[0];
    end else begin : g_no_cfg
      assign unused_cfg_out_valid[i] = slice_cfg_out_valid[i];
      assign unused_cfg_out_data[i] = slice_cfg_out_data[i];
    end

    sbc_slice u_slice (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .scan_en(scan_en),
      .scan_in(slice_scan_in[i*SCAN_CHAINS +: SCAN_CHAINS]),
      .scan_out(slice_scan_out[i*SCAN_CHAINS +: SCAN_CHAINS]),
      .n_st_valid(n_st_valid[i]),
      .n_st_data(n_st_data[i*DATA_BITS +: DATA_BITS]),
      .n_st_be(n_st_be[i*BE_BITS +: BE_BITS]),
      .n_st_hdr(n_st_hdr[i*ST_HDR_BITS +: ST_HDR_BITS]),
      .n_st_credit(slice_n_st_credit[i]),
      .n_ld_valid(n_ld_valid[i]),
      .n_ld_data(n_ld_data[i*DATA_BITS +: DATA_BITS]),
      .n_ld_hdr(n_ld_hdr[i*LD_HDR_BITS +: LD_HDR_BITS]),
      .n_ld_credit(slice_n_ld_credit[i]),
      .s_st_valid(s_st_valid[i]),
      .s_st_data(s_st_data[i*DATA_BITS +: DATA_BITS]),
      .s_st_hdr(s_st_hdr[i*ST_HDR_BITS +: ST_HDR_BITS]),
      .s_st_credit(slice_s_st_credit[i]),
      .s_ld_valid(s_ld_valid[i]),
      .s_ld_data(s_ld_data[i*DATA_BITS +: DATA_BITS]),
      .s_ld_hdr(s_ld_hdr[i*LD_HDR_BITS +: LD_HDR_BITS]),
      .s_ld_credit(slice_s_ld_credit[i]),
      .s_ld_merge_credit(slice_s_ld_merge_credit[i]),
      .cfg_out_valid(slice_cfg_out_valid[i]),
      .cfg_out_data(slice_cfg_out_data[i]),
      .cfg_in_valid(cfg_in_valid[COLUMN]),
      .cfg_in_index(cfg_in_index[COLUMN]),
      .cfg_in_window(cfg_in_window[COLUMN])
    );
  end

endmodule
