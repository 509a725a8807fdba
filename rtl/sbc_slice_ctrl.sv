// Slice control: reset pipeline, credit start after reset, configuration divert and fence
//
// The slice reset passes the rst_n port register and the internal reset register, so with the top's two
// stations the slice logic leaves reset at edge E0+4. A counter then opens the credit lines: our credit
// registers may pulse from edge E0+R-1 on, which the top's credit station hands to the neighbour at E0+R+1,
// and credits that the top sampled at or before E0+R are dropped. A diverted configuration beat is held in
// the cfg_out register for one cycle and fences the store path until the window write has reached us.
module sbc_slice_ctrl
  import sbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // reset and credit start
  output logic                     slice_rst_n,
  output logic                     credit_enable,
  output logic                     credit_accept,

  // configuration divert and fence
  input  logic                     divert,
  input  logic [CFG_DATA_BITS-1:0] divert_data,
  output logic                     config_hold,
  output logic                     cfg_out_valid,
  output logic [CFG_DATA_BITS-1:0] cfg_out_data
);

  // reset pipeline
  logic rst_port_n;

  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    slice_rst_n <= rst_port_n;
  end

  // credit start
  // The counter reads n-1 in the cycle that ends at edge E0+3+n. Credit registers load their first pulse at
  // E0+R-1 and the credit port registers their first counted pulse at E0+R+2.
  localparam int START_BITS = $clog2(CREDIT_START_CYCLES);
  localparam int ENABLE_AT = CREDIT_START_CYCLES - 6;
  localparam int ACCEPT_AT = CREDIT_START_CYCLES - 2;

  logic [START_BITS-1:0] start_count;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      start_count <= '0;
      credit_enable <= 1'b0;
      credit_accept <= 1'b0;
    end else begin
      if (start_count != START_BITS'(ACCEPT_AT)) begin
        start_count <= start_count + 1'b1;
      end
      if (start_count == START_BITS'(ENABLE_AT)) begin
        credit_enable <= 1'b1;
      end
      if (start_count == START_BITS'(ACCEPT_AT)) begin
        credit_accept <= 1'b1;
      end
    end
  end

  // configuration fence
  // The top applies a window write K-1 edges after our cfg_out register is loaded. Holding the store head
  // for K-1 decisions makes the next window match happen in the cycle after that write.
  localparam int HOLD_BITS = $clog2(CONFIG_HOLD_CYCLES);

  logic [HOLD_BITS-1:0] hold_count;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      hold_count <= '0;
    end else if (divert) begin
      hold_count <= HOLD_BITS'(CONFIG_HOLD_CYCLES - 1);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign config_hold = (hold_count != '0);

  // configuration out
  logic config_clk;

  sbc_clock_gate u_config_gate (
    .clk(clk),
    .enable(divert),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= divert;
    end
  end

  always_ff @(posedge config_clk) begin
    cfg_out_data <= divert_data;
  end

endmodule
