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

  // queue entries and side bits
  localparam int STORE_WIDTH = 2 + ADDR_BITS + BE_BITS + DATA_BITS;
  localparam int LOAD_WIDTH = LD_HDR_BITS + DATA_BITS;
  localparam int STORE_SIDE_BITS = 2 + ADDR_BITS;
  localparam int LOAD_SIDE_BITS = 1 + 2 + ADDR_BITS;

  // slice control
  logic                     slice_rst_n;
  logic                     credit_enable;
  logic                     credit_accept;
  logic                     divert;
  logic                     config_hold;

  // store-in head
  logic                     store_head_valid;
  logic [STORE_WIDTH-1:0]   store_head_payload;
  logic [1:0]               store_head_opcode;
  logic [BE_BITS-1:0]       store_head_be;
  logic [DATA_BITS-1:0]     store_head_data;
  logic [ADDR_BITS-1:0]     store_head_address;
  logic                     store_head_config;
  logic [1:0]               store_head_format;
  logic                     store_pop;
  // the store-in port register's beat, which the slice does not read before the head
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     store_arrival;
  logic [STORE_WIDTH-1:0]   store_arrival_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     store_issue;

  // load-in heads
  logic [1:0]               load_head_valid;
  logic [1:0][LOAD_WIDTH-1:0] load_head_payload;
  // the load-in port register's beat: the merge class's arrival and address are looked up there
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]               load_arrival;
  logic [LOAD_WIDTH-1:0]    load_arrival_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]               load_pop;
  logic                     load_issue;
  logic                     merge_issue;

  // credits
  logic [2:0]               store_held;
  logic                     load_held;
  logic [1:0]               store_take;
  logic [1:0]               load_take;

  sbc_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_rst_n(slice_rst_n),
    .credit_enable(credit_enable),
    .credit_accept(credit_accept),
    .divert(divert),
    .divert_data(store_head_data[CFG_DATA_BITS-1:0]),
    .config_hold(config_hold),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  // store in
  sbc_link_rx #(
    .WIDTH(STORE_WIDTH),
    .CLASSES(1),
    .DEPTH(STORE_FIFO_DEPTH)
  ) u_store_rx (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .credit_enable(credit_enable),
    .in_valid(n_st_valid),
    .in_payload({n_st_hdr[2 + ADDR_BITS - 1:0], n_st_be, n_st_data}),
    .credit(n_st_credit),
    .arrival(store_arrival),
    .arrival_payload(store_arrival_payload),
    .discard(1'b0),
    .head_valid(store_head_valid),
    .head_payload(store_head_payload),
    .pop(store_pop)
  );

  assign store_head_opcode = store_head_payload[DATA_BITS + BE_BITS +: 2];
  assign store_head_address = store_head_payload[DATA_BITS + BE_BITS + 2 +: ADDR_BITS];
  assign store_head_be = store_head_payload[DATA_BITS +: BE_BITS];
  assign store_head_data = store_head_payload[DATA_BITS-1:0];
  assign store_head_config = (store_head_opcode == OP_IN_CONFIG);

  // window match
  sbc_window_table u_windows (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_index(cfg_in_index),
    .cfg_in_window(cfg_in_window),
    .lookup_address(store_head_address),
    .lookup_format(store_head_format)
  );

  // partial-write staging
  logic                 head_out;
  logic                 head_read;
  logic                 head_wait;
  logic                 return_discard;
  logic                 merge_pop;
  logic                 classify_busy;
  logic                 merged_valid;
  logic [DATA_BITS-1:0] merged_data;
  logic [1:0]           merged_format;
  logic                 scatter_valid;
  logic [DATA_BITS-1:0] scatter_data;

  sbc_merge u_merge (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .head_valid(store_head_valid & ~store_head_config),
    .head_address(store_head_address),
    .head_be(store_head_be),
    .head_data(store_head_data),
    .head_format(store_head_format),
    .head_out(head_out),
    .head_read(head_read),
    .head_wait(head_wait),
    .config_hold(config_hold),
    .store_held_two(store_held[1]),
    .store_held_three(store_held[2]),
    .arrival_valid(load_arrival[1]),
    .arrival_address(load_arrival_payload[DATA_BITS +: ADDR_BITS]),
    .arrival_discard(return_discard),
    .return_valid(load_head_valid[1]),
    .return_issue(merge_issue),
    .expanded_data(scatter_data),
    .classify_busy(classify_busy),
    .merged_valid(merged_valid),
    .merged_data(merged_data),
    .merged_format(merged_format)
  );

  // issue choice
  sbc_store_arb u_arb (
    .store_valid(store_head_valid),
    .store_config(store_head_config),
    .store_out(head_out),
    .store_wait(head_wait),
    .config_hold(config_hold),
    .classify_busy(classify_busy),
    .store_pop(store_pop),
    .store_issue(store_issue),
    .divert(divert),
    .merge_valid(load_head_valid[1]),
    .merge_issue(merge_issue),
    .merge_pop(merge_pop),
    .load_valid(load_head_valid[0]),
    .load_issue(load_issue),
    .store_held_one(store_held[0]),
    .store_held_two(store_held[1]),
    .store_held_three(store_held[2]),
    .load_held_one(load_held),
    .store_take(store_take),
    .load_take(load_take)
  );

  // compress path
  // A merged write has the classify input to itself; a merge read enters with zero data and format 00.
  logic                       classify_valid;
  logic [DATA_BITS-1:0]       classify_data;
  logic [1:0]                 classify_format;
  logic [STORE_SIDE_BITS-1:0] classify_side;
  logic [ADDR_BITS-1:0]       merged_address;
  logic                       issue_read;

  assign issue_read = store_issue & head_read;
  assign classify_valid = merged_valid | store_issue;
  assign classify_data = merged_valid ? merged_data : (store_head_data & {DATA_BITS{~head_read}});
  assign classify_format = merged_valid ? merged_format : (store_head_format & {2{~head_read}});
  assign classify_side = merged_valid ? {merged_address, OP_OUT_MERGED_WRITE}
                                      : {store_head_address, issue_read ? OP_OUT_MERGE_READ : OP_OUT_WRITE};

  logic                       gather_valid;
  logic [DATA_BITS-1:0]       gather_data;
  logic [1:0]                 gather_class;
  logic [1:0]                 gather_format;
  logic [5:0]                 gather_length;
  logic [31:0]                gather_keep;
  logic [159:0]               gather_shift;
  logic [STORE_SIDE_BITS-1:0] gather_side;
  logic                       packed_valid;
  logic [DATA_BITS-1:0]       packed_data;
  logic [1:0]                 packed_class;
  logic [1:0]                 packed_format;
  logic [5:0]                 packed_length;
  logic [STORE_SIDE_BITS-1:0] packed_side;

  sbc_classify #(
    .SIDE_BITS(STORE_SIDE_BITS)
  ) u_classify (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(classify_valid),
    .in_data(classify_data),
    .in_format(classify_format),
    .in_side(classify_side),
    .out_valid(gather_valid),
    .out_data(gather_data),
    .out_class(gather_class),
    .out_format(gather_format),
    .out_length(gather_length),
    .out_keep(gather_keep),
    .out_shift(gather_shift),
    .out_side(gather_side)
  );

  sbc_gather #(
    .SIDE_BITS(STORE_SIDE_BITS)
  ) u_gather (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(gather_valid),
    .in_data(gather_data),
    .in_class(gather_class),
    .in_format(gather_format),
    .in_length(gather_length),
    .in_keep(gather_keep),
    .in_shift(gather_shift),
    .in_side(gather_side),
    .out_valid(packed_valid),
    .out_data(packed_data),
    .out_class(packed_class),
    .out_format(packed_format),
    .out_length(packed_length),
    .out_side(packed_side)
  );

  // store out
  // A merge read carries its address only: class, format and length go out as 0.
  logic [1:0]             packed_opcode;
  logic                   packed_read;
  logic [ST_HDR_BITS-1:0] store_out_hdr;
  logic [DATA_BITS-1:0]   store_out_data;

  assign packed_opcode = packed_side[1:0];
  assign packed_read = (packed_opcode == OP_OUT_MERGE_READ);
  assign store_out_hdr = {1'b0,
                          packed_read ? 6'd0 : packed_length,
                          packed_read ? FMT_NONE : packed_format,
                          packed_read ? CLASS_DENSE : packed_class,
                          packed_side[2 +: ADDR_BITS],
                          packed_opcode};
  assign store_out_data = packed_data;

  sbc_link_tx #(
    .WIDTH(ST_HDR_BITS + DATA_BITS),
    .LEVELS(3)
  ) u_store_tx (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .credit_accept(credit_accept),
    .credit(s_st_credit),
    .out_valid(s_st_valid),
    .out_payload({s_st_hdr, s_st_data}),
    .take(store_take),
    .held(store_held),
    .send_valid(packed_valid),
    .send_payload({store_out_hdr, store_out_data})
  );

  // load in
  sbc_link_rx #(
    .WIDTH(LOAD_WIDTH),
    .CLASSES(2),
    .DEPTH(LOAD_FIFO_DEPTH),
    .SECOND_DEPTH(MERGE_BUFFER_DEPTH),
    .CLASS_BIT(LOAD_WIDTH - 1)
  ) u_load_rx (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .credit_enable(credit_enable),
    .in_valid(s_ld_valid),
    .in_payload({s_ld_hdr, s_ld_data}),
    .credit({s_ld_merge_credit, s_ld_credit}),
    .arrival(load_arrival),
    .arrival_payload(load_arrival_payload),
    .discard({return_discard, 1'b0}),
    .head_valid(load_head_valid),
    .head_payload(load_head_payload),
    .pop(load_pop)
  );

  assign load_pop = {merge_pop, load_issue};

  // expand path
  // Merge returns win the scatter. The side bits carry the kind, format and address of the return.
  logic [LD_HDR_BITS-2:0]    scatter_hdr;
  logic [DATA_BITS-1:0]      scatter_in_data;
  logic [LOAD_SIDE_BITS-1:0] scatter_in_side;
  logic [LOAD_SIDE_BITS-1:0] scatter_side;

  assign scatter_hdr = merge_issue ? load_head_payload[1][DATA_BITS +: LD_HDR_BITS-1]
                                   : load_head_payload[0][DATA_BITS +: LD_HDR_BITS-1];
  assign scatter_in_data = merge_issue ? load_head_payload[1][DATA_BITS-1:0]
                                       : load_head_payload[0][DATA_BITS-1:0];
  assign scatter_in_side = {merge_issue, scatter_hdr[38:37], scatter_hdr[34:0]};

  sbc_scatter #(
    .SIDE_BITS(LOAD_SIDE_BITS)
  ) u_scatter (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(merge_issue | load_issue),
    .in_data(scatter_in_data),
    .in_class(scatter_hdr[36:35]),
    .in_format(scatter_hdr[38:37]),
    .in_side(scatter_in_side),
    .out_valid(scatter_valid),
    .out_data(scatter_data),
    .out_side(scatter_side)
  );

  // load out
  logic                   load_out_valid;
  logic [LD_HDR_BITS-1:0] load_out_hdr;

  assign load_out_valid = scatter_valid & ~scatter_side[LOAD_SIDE_BITS-1];
  assign merged_address = scatter_side[ADDR_BITS-1:0];
  assign load_out_hdr = {3'b000, scatter_side[ADDR_BITS +: 2], scatter_side[ADDR_BITS-1:0]};

  sbc_link_tx #(
    .WIDTH(LD_HDR_BITS + DATA_BITS)
  ) u_load_tx (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .credit_accept(credit_accept),
    .credit(n_ld_credit),
    .out_valid(n_ld_valid),
    .out_payload({n_ld_hdr, n_ld_data}),
    .take(load_take),
    .held(load_held),
    .send_valid(load_out_valid),
    .send_payload({load_out_hdr, scatter_data})
  );

  // Scan chains are stitched after placement, and store-in header bits [47:37] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0]               unused_scan_in;
  logic [ST_HDR_BITS-1:2+ADDR_BITS]     unused_header_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign unused_header_bits = n_st_hdr[ST_HDR_BITS-1:2+ADDR_BITS];
  assign scan_out = '0;

endmodule
