// Configuration beat decode and checks
//
// Slice 0's diverted configuration beat is registered here once. The reserved bits are folded
// into one flag ahead of the register, and the base and limit compare runs after it. A beat with a
// reserved bit set, or enabled with base not below limit, is dropped and writes nothing.
module sbc_cfg_decode
  import sbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_out_valid,
  input  logic [CFG_DATA_BITS-1:0] cfg_out_data,

  output logic                     write_valid,
  output logic [3:0]               write_index,
  output logic [WINDOW_BITS-1:0]   write_window
);

  logic beat_valid;
  logic beat_reserved_clear;
  logic [3:0] beat_index;
  logic beat_enable;
  logic [1:0] beat_format;
  logic [ADDR_BITS-1:0] beat_base;
  logic [ADDR_BITS-1:0] beat_limit;
  logic beat_clk;
  logic range_ok;

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_out_valid;
    end
  end

  sbc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(cfg_out_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_reserved_clear <= !cfg_out_data[7] && (cfg_out_data[95:78] == '0);
    beat_index <= cfg_out_data[3:0];
    beat_enable <= cfg_out_data[4];
    beat_format <= cfg_out_data[6:5];
    beat_base <= cfg_out_data[42:8];
    beat_limit <= cfg_out_data[77:43];
  end

  // checks
  assign range_ok = !beat_enable || (beat_base < beat_limit);
  assign write_valid = beat_valid && beat_reserved_clear && range_ok;
  assign write_index = beat_index;
  assign write_window = {beat_enable, beat_format, beat_limit, beat_base};

endmodule
