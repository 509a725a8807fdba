// Window table of the top and root station of the window broadcast
//
// A decoded write takes format, base and limit either from the beat or, for a keep write, from the
// table, so a window can be turned on or off without resending it. The resulting window is checked (an enabled window needs base below limit), written into the
// table and registered into the root station in the same edge, which fans it out to the column stations.
module sbc_window_master
  import sbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic                   write_keep_range,
  input  logic [3:0]             write_index,
  input  logic                   write_enable,
  input  logic [1:0]             write_format,
  input  logic [ADDR_BITS-1:0]   write_base,
  input  logic [ADDR_BITS-1:0]   write_limit,

  output logic                   broadcast_valid,
  output logic [3:0]             broadcast_index,
  output logic [WINDOW_BITS-1:0] broadcast_window
);

  logic [WINDOWS-1:0][ADDR_BITS-1:0] table_base;
  logic [WINDOWS-1:0][ADDR_BITS-1:0] table_limit;
  logic [WINDOWS-1:0][1:0] table_format;
  logic [ADDR_BITS-1:0] new_base;
  logic [ADDR_BITS-1:0] new_limit;
  logic [1:0] new_format;
  logic accept;
  logic root_clk;

  // resulting window and its check
  assign new_base = write_keep_range ? table_base[write_index] : write_base;
  assign new_limit = write_keep_range ? table_limit[write_index] : write_limit;
  assign new_format = write_keep_range ? table_format[write_index] : write_format;
  assign accept = write_valid && (!write_enable || (new_base < new_limit));

  // table: format and range of each window; the enable bits live in the slices
  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    logic entry_clk;
    logic [ADDR_BITS-1:0] entry_base;
    logic [ADDR_BITS-1:0] entry_limit;
    logic [1:0] entry_format;

    sbc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && (write_index == window)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_base <= new_base;
      entry_limit <= new_limit;
      entry_format <= new_format;
    end

    assign table_base[window] = entry_base;
    assign table_limit[window] = entry_limit;
    assign table_format[window] = entry_format;
  end

  // root station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= accept;
    end
  end

  sbc_clock_gate u_root_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    broadcast_index <= write_index;
    broadcast_window <= {write_enable, new_format, new_limit, new_base};
  end

endmodule
