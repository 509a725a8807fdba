// Reset pipeline of equal depth to every slice and to the top's own logic
//
// rst_n is taken into an input register in the west strip and passed through one station per
// column in the spine, so every slice gets its reset two stages after the pin. The slice adds two
// stages of its own, and the top's logic gets two more here, so the whole block leaves reset on
// the same edge. The stages carry the reset level itself and therefore have no reset of their own.
module sbc_reset_tree #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic               top_rst_n
);

  logic input_rst_n;
  logic top_station_rst_n;
  logic [1:0] top_stage_rst_n;

  // input register
  always_ff @(posedge clk) begin
    input_rst_n <= rst_n;
  end

  // column stations
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    sbc_station u_station (
      .clk(clk),
      .rst_n(1'b1),
      .d(input_rst_n),
      .q(column_rst_n[c])
    );
  end

  // top logic: one station and the two stages a slice adds
  sbc_station u_top_station (
    .clk(clk),
    .rst_n(1'b1),
    .d(input_rst_n),
    .q(top_station_rst_n)
  );

  always_ff @(posedge clk) begin
    top_stage_rst_n[0] <= top_station_rst_n;
    top_stage_rst_n[1] <= top_stage_rst_n[0];
  end

  assign top_rst_n = top_stage_rst_n[1];

endmodule
