// Root station of the window broadcast
//
// An accepted window write is registered here and fanned out to the column stations in the spine.
// The slices keep the 16 windows, and nothing in the top reads them, so no copy is held here.
module sbc_window_master
  import sbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [3:0]             write_index,
  input  logic [WINDOW_BITS-1:0] write_window,

  output logic                   broadcast_valid,
  output logic [3:0]             broadcast_index,
  output logic [WINDOW_BITS-1:0] broadcast_window
);

  logic write_clk;

  // root valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= write_valid;
    end
  end

  // root payload
  sbc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    broadcast_index <= write_index;
    broadcast_window <= write_window;
  end

endmodule
