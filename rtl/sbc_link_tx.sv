// Send side of a credit link: credit port register, credit counter and output port register
module sbc_link_tx #(
  parameter int WIDTH = 304,
  parameter int MAX_CREDITS = 31,
  parameter int LEVELS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             credit_accept,

  // pins
  input  logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload,

  // credit use
  input  logic [1:0]       take,
  output logic [LEVELS-1:0] held,

  // beat to send
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_payload
);

  localparam int COUNT_BITS = $clog2(MAX_CREDITS + 1);

  // credit port register
  logic credit_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= credit;
    end
  end

  // credit counter
  // held[k] is set while more than k credits are held. The flags are registered from the next count, so
  // that the issue decisions compare nothing.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(credit_port & credit_accept) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      held <= '0;
    end else begin
      count <= count_next;
      for (int k = 0; k < LEVELS; k++) begin
        held[k] <= (count_next > COUNT_BITS'(k));
      end
    end
  end

  // output port register
  // The payload is stored inverted, so that the kit's flop, which has an inverted output only, drives the
  // port without an inverter.
  logic             payload_clk;
  logic [WIDTH-1:0] out_payload_n;

  sbc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(send_valid),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_valid;
    end
  end

  always_ff @(posedge payload_clk) begin
    out_payload_n <= ~send_payload;
  end

  assign out_payload = ~out_payload_n;

endmodule
