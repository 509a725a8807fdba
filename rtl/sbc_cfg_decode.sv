// Configuration beat decode
//
// Slice 0's diverted configuration beat is registered here once. The reserved bits are folded into
// one flag ahead of the register. The range check needs the window table for keep writes, so it
// is made in the window master.
module sbc_cfg_decode
  import sbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_out_valid,
  input  logic [CFG_DATA_BITS-1:0] cfg_out_data,

  output logic                     write_valid,
  output logic                     write_keep_range,
  output logic [3:0]               write_index,
  output logic                     write_enable,
  output logic [1:0]               write_format,
  output logic [ADDR_BITS-1:0]     write_base,
  output logic [ADDR_BITS-1:0]     write_limit
);

  logic beat_valid;
  logic beat_reserved_clear;
  logic beat_clk;
  logic reserved_clear;

  // reserved bits: the top bits always, format and range too in a keep write
  assign reserved_clear = (cfg_out_data[95:78] == '0) && (!cfg_out_data[7] || ((cfg_out_data[77:8] == '0) && (cfg_out_data[6:5] == '0)));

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
    beat_reserved_clear <= reserved_clear;
    write_keep_range <= cfg_out_data[7];
    write_index <= cfg_out_data[3:0];
    write_enable <= cfg_out_data[4];
    write_format <= cfg_out_data[6:5];
    write_base <= cfg_out_data[42:8];
    write_limit <= cfg_out_data[77:43];
  end

  assign write_valid = beat_valid && beat_reserved_clear;

endmodule
