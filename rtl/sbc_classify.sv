// Store-path classification: zero flags, class choice, keep mask and the distance every byte lane moves
// The first cycle flags zero bytes, counts the nonzero elements and builds the padded 2:4 keep mask for
// both element widths, because the window format only settles late in that cycle. The second cycle picks
// the class and stored length and, for every kept lane, counts the dropped lanes below it. A 2:4 sector
// keeps exactly two elements per group, so groups with fewer nonzero elements keep their lowest zero
// positions as padding.
module sbc_classify
  import sbc_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [DATA_BITS-1:0]  in_data,
  input  logic [1:0]            in_format,
  input  logic [SIDE_BITS-1:0]  in_side,

  // Dropped lanes carry zero data and zero shift, which the gather relies on.
  output logic                  out_valid,
  output logic [DATA_BITS-1:0]  out_data,
  output logic [1:0]            out_class,
  output logic [1:0]            out_format,
  output logic [5:0]            out_length,
  output logic [31:0]           out_keep,
  output logic [159:0]          out_shift,
  output logic [SIDE_BITS-1:0]  out_side
);

  localparam int LANES = DATA_BITS / 8;

  // Exclusive prefix count of set flags, Kogge-Stone. Each partial sum is masked to the bits that its
  // value can reach, so synthesis sees the constant upper bits and drops their adder cells.
  function automatic logic [LANES-1:0][4:0] count_below(input logic [LANES-1:0] flags);
    logic [LANES-1:0][5:0] level;
    logic [LANES-1:0][5:0] next;
    for (int lane = 0; lane < LANES; lane++) begin
      level[lane] = 6'(flags[lane]);
    end
    for (int span = 1; span < LANES; span = span * 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= span) begin
          next[lane] = (level[lane] + level[lane - span]) & 6'(4 * span - 1) & 6'(reach(lane + 1));
        end else begin
          next[lane] = level[lane];
        end
      end
      level = next;
    end
    count_below[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      count_below[lane] = 5'(level[lane - 1]) & 5'(reach(lane));
    end
  endfunction

  // all bits up to the highest set bit of value
  function automatic int reach(input int value);
    reach = value | (value >> 1) | (value >> 2) | (value >> 3) | (value >> 4) | (value >> 5);
  endfunction

  // two kept positions of a group: its nonzero elements, padded with its lowest zero positions
  function automatic logic [3:0] pad_group(input logic [3:0] nonzero, input logic [2:0] count);
    if (count == 3'd0) begin
      pad_group = 4'b0011;
    end else if (count == 3'd1) begin
      pad_group = nonzero | (nonzero[0] ? 4'b0010 : 4'b0001);
    end else begin
      pad_group = nonzero;
    end
  endfunction

  // zero flags per byte and per BF16 element

  logic [LANES-1:0]   byte_zero;
  logic [LANES/2-1:0] half_zero;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      byte_zero[lane] = in_data[8*lane +: 8] == 8'h00;
    end
    for (int element = 0; element < LANES / 2; element++) begin
      half_zero[element] = byte_zero[2*element] && byte_zero[2*element+1];
    end
  end

  // nonzero counts per group of four elements

  logic [7:0][2:0] byte_group_count;
  logic [3:0][2:0] half_group_count;
  logic            byte_two_of_four;
  logic            half_two_of_four;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      byte_group_count[group] = 3'(!byte_zero[4*group]) + 3'(!byte_zero[4*group+1])
                              + 3'(!byte_zero[4*group+2]) + 3'(!byte_zero[4*group+3]);
    end
    for (int group = 0; group < 4; group++) begin
      half_group_count[group] = 3'(!half_zero[4*group]) + 3'(!half_zero[4*group+1])
                              + 3'(!half_zero[4*group+2]) + 3'(!half_zero[4*group+3]);
    end
    byte_two_of_four = 1'b1;
    for (int group = 0; group < 8; group++) begin
      byte_two_of_four = byte_two_of_four && (byte_group_count[group] <= 3'd2);
    end
    half_two_of_four = 1'b1;
    for (int group = 0; group < 4; group++) begin
      half_two_of_four = half_two_of_four && (half_group_count[group] <= 3'd2);
    end
  end

  // padded 2:4 keep masks in byte lanes

  logic [LANES-1:0] byte_keep_two;
  logic [LANES-1:0] half_keep_two;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      byte_keep_two[4*group +: 4] = pad_group(~byte_zero[4*group +: 4], byte_group_count[group]);
    end
    for (int group = 0; group < 4; group++) begin
      logic [3:0] elements;
      elements = pad_group(~half_zero[4*group +: 4], half_group_count[group]);
      for (int element = 0; element < 4; element++) begin
        half_keep_two[8*group + 2*element] = elements[element];
        half_keep_two[8*group + 2*element + 1] = elements[element];
      end
    end
  end

  // sector nonzero counts

  logic [3:0][3:0] byte_pair_count;
  logic [5:0]      byte_count;
  logic [4:0]      half_count;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      byte_pair_count[pair] = 4'(byte_group_count[2*pair]) + 4'(byte_group_count[2*pair+1]);
    end
    byte_count = (6'(byte_pair_count[0]) + 6'(byte_pair_count[1]))
               + (6'(byte_pair_count[2]) + 6'(byte_pair_count[3]));
    half_count = (5'(half_group_count[0]) + 5'(half_group_count[1]))
               + (5'(half_group_count[2]) + 5'(half_group_count[3]));
  end

  // stage 2 register

  logic                 s2_valid;
  logic                 s2_clk;
  logic [DATA_BITS-1:0] s2_data;
  logic [1:0]           s2_format;
  logic [LANES-1:0]     s2_byte_zero;
  logic [5:0]           s2_byte_count;
  logic [4:0]           s2_half_count;
  logic                 s2_byte_two_of_four;
  logic                 s2_half_two_of_four;
  logic [LANES-1:0]     s2_byte_keep_two;
  logic [LANES-1:0]     s2_half_keep_two;
  logic [SIDE_BITS-1:0] s2_side_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= in_valid;
    end
  end

  sbc_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= in_data;
    s2_format <= in_format;
    s2_byte_zero <= byte_zero;
    s2_byte_count <= byte_count;
    s2_half_count <= half_count;
    s2_byte_two_of_four <= byte_two_of_four;
    s2_half_two_of_four <= half_two_of_four;
    s2_byte_keep_two <= byte_keep_two;
    s2_half_keep_two <= half_keep_two;
    s2_side_n <= ~in_side;
  end

  // class choice and length

  logic       half_words;
  logic       two_of_four;
  logic       bitmask_fits;
  logic [1:0] sector_class;
  logic [5:0] sector_length;
  logic       compressed;

  assign half_words = s2_format == FMT_BF16;
  assign two_of_four = half_words ? s2_half_two_of_four : s2_byte_two_of_four;
  assign bitmask_fits = half_words ? (s2_half_count <= 5'd14) : (s2_byte_count <= 6'd27);

  always_comb begin
    if (s2_format == FMT_NONE) begin
      sector_class = CLASS_DENSE;
      sector_length = 6'd32;
    end else if (two_of_four) begin
      sector_class = CLASS_2OF4;
      sector_length = half_words ? 6'd18 : 6'd20;
    end else if (bitmask_fits) begin
      sector_class = CLASS_BITMASK;
      sector_length = half_words ? {s2_half_count, 1'b0} + 6'd2 : s2_byte_count + 6'd4;
    end else begin
      sector_class = CLASS_DENSE;
      sector_length = 6'd32;
    end
  end

  assign compressed = sector_class != CLASS_DENSE;

  // keep mask and lane shifts

  logic [LANES-1:0]      lane_zero;
  logic [LANES-1:0][4:0] zeros_below;
  logic [LANES-1:0]      keep;
  logic [LANES-1:0][4:0] shift;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (half_words) begin
        lane_zero[lane] = s2_byte_zero[lane] && s2_byte_zero[lane ^ 1];
      end else begin
        lane_zero[lane] = s2_byte_zero[lane];
      end
    end
  end

  logic [LANES-1:0]      lane_dropped;

  always_comb begin
    if (sector_class == CLASS_2OF4) begin
      lane_dropped = half_words ? ~s2_half_keep_two : ~s2_byte_keep_two;
    end else begin
      lane_dropped = lane_zero;
    end
  end

  assign zeros_below = count_below(lane_dropped);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = !compressed || !lane_dropped[lane];
      shift[lane] = (compressed && !lane_dropped[lane]) ? zeros_below[lane] : 5'd0;
    end
  end

  // stage 3 register
  // The side bits and the data are held inverted in one of their two stages here, and the side bits once
  // more in the gather, so that a stage loads the flop output of the one before it without an inverter.

  logic                 s3_clk;
  logic [DATA_BITS-1:0] out_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  sbc_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    out_data_n <= ~s2_data;
    out_class <= sector_class;
    out_format <= s2_format;
    out_length <= sector_length;
    out_keep <= keep;
    out_shift <= shift;
    out_side <= ~s2_side_n;
  end

  assign out_data = ~out_data_n;

endmodule
