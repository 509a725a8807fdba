// Staging metadata: byte enables and format of each entry
module sbc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro draws its clock power on every edge, enabled or not, so its clock is gated by
  // the same enable.
  logic ram_clk;

  sbc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
