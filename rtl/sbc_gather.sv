// Store-path compaction: packs the kept byte lanes from byte 0 upwards and adds the metadata
// Every kept lane moves down by its shift, one binary digit per stage with the least significant first,
// which never lets two lanes meet. Dropped lanes arrive as zero data with zero shift, so each stage is a
// plain OR of the lane that stays and the lane that arrives. Stages 1, 2 and 4 run in the first cycle and
// stages 8 and 16 in the second, beside the metadata packing into the top four bytes.
module sbc_gather
  import sbc_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [DATA_BITS-1:0]  in_data,
  input  logic [1:0]            in_class,
  input  logic [1:0]            in_format,
  input  logic [5:0]            in_length,
  input  logic [31:0]           in_keep,
  input  logic [159:0]          in_shift,
  input  logic [SIDE_BITS-1:0]  in_side,

  output logic                  out_valid,
  output logic [DATA_BITS-1:0]  out_data,
  output logic [1:0]            out_class,
  output logic [1:0]            out_format,
  output logic [5:0]            out_length,
  output logic [SIDE_BITS-1:0]  out_side
);

  localparam int LANES = DATA_BITS / 8;

  // One compaction stage over lane payloads of {shift, byte}: a lane whose shift has the stage's bit
  // set moves down by that stage's distance.
  function automatic logic [LANES-1:0][12:0] compact(input logic [LANES-1:0][12:0] lanes, input int bit_index);
    for (int lane = 0; lane < LANES; lane++) begin
      compact[lane] = lanes[lane][8 + bit_index] ? 13'd0 : lanes[lane];
      if (lane + (1 << bit_index) < LANES) begin
        if (lanes[lane + (1 << bit_index)][8 + bit_index]) begin
          compact[lane] = compact[lane] | lanes[lane + (1 << bit_index)];
        end
      end
    end
  endfunction

  // first half of the stages

  logic [LANES-1:0][12:0] lane_in;
  logic [LANES-1:0][12:0] after_one;
  logic [LANES-1:0][12:0] after_two;
  logic [LANES-1:0][12:0] after_four;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in[lane] = {in_shift[5*lane +: 5], in_data[8*lane +: 8]};
    end
  end

  assign after_one = compact(lane_in, 0);
  assign after_two = compact(after_one, 1);
  assign after_four = compact(after_two, 2);

  // stage 4 register
  // Keep, length and side bits are held inverted here, between classify's and our stage 5 registers.

  logic                  s4_valid;
  logic                  s4_clk;
  logic [LANES-1:0][7:0] s4_bytes;
  logic [LANES-1:0][1:0] s4_shift;
  logic [LANES-1:0]      s4_keep_n;
  logic [1:0]            s4_class;
  logic [1:0]            s4_format;
  logic [5:0]            s4_length_n;
  logic [SIDE_BITS-1:0]  s4_side_n;
  logic [LANES-1:0]      s4_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= in_valid;
    end
  end

  sbc_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s4_bytes[lane] <= after_four[lane][7:0];
      s4_shift[lane] <= after_four[lane][12:11];
    end
    s4_keep_n <= ~in_keep;
    s4_class <= in_class;
    s4_format <= in_format;
    s4_length_n <= ~in_length;
    s4_side_n <= ~in_side;
  end

  assign s4_keep = ~s4_keep_n;

  // second half of the stages

  logic [LANES-1:0][12:0] lane_mid;
  logic [LANES-1:0][12:0] after_eight;
  logic [LANES-1:0][12:0] after_sixteen;
  logic [LANES-1:0][7:0]  packed_bytes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mid[lane] = {s4_shift[lane], 3'b000, s4_bytes[lane]};
      packed_bytes[lane] = after_sixteen[lane][7:0];
    end
  end

  assign after_eight = compact(lane_mid, 3);
  assign after_sixteen = compact(after_eight, 4);

  // metadata packing

  logic        half_words;
  logic [15:0] half_keep;
  logic [31:0] byte_positions;
  logic [15:0] half_positions;
  logic [31:0] metadata;

  assign half_words = s4_format == FMT_BF16;

  // 2:4 positions of a group with exactly two kept elements
  function automatic logic [3:0] positions(input logic [3:0] kept);
    logic [1:0] first;
    logic [1:0] second;
    first = kept[0] ? 2'd0 : (kept[1] ? 2'd1 : 2'd2);
    second = kept[3] ? 2'd3 : (kept[2] ? 2'd2 : 2'd1);
    positions = {second, first};
  endfunction

  always_comb begin
    for (int element = 0; element < 16; element++) begin
      half_keep[element] = s4_keep[2*element];
    end
    for (int group = 0; group < 8; group++) begin
      byte_positions[4*group +: 4] = positions(s4_keep[4*group +: 4]);
    end
    for (int group = 0; group < 4; group++) begin
      half_positions[4*group +: 4] = positions(half_keep[4*group +: 4]);
    end
  end

  always_comb begin
    case (s4_class)
      CLASS_2OF4: metadata = half_words ? {16'h0000, half_positions} : byte_positions;
      CLASS_BITMASK: metadata = half_words ? {16'h0000, half_keep} : s4_keep;
      default: metadata = 32'h0000_0000;
    endcase
  end

  // stage 5 register

  logic s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
  end

  sbc_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  // A compressed beat holds at most 28 value bytes, so the metadata can be ORed over the top lanes.
  always_ff @(posedge s5_clk) begin
    out_data <= {packed_bytes[LANES-1:LANES-4] | metadata, packed_bytes[LANES-5:0]};
    out_class <= s4_class;
    out_format <= s4_format;
    out_length <= ~s4_length_n;
    out_side <= ~s4_side_n;
  end

endmodule
