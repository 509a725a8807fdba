// Load-path expansion: restores a dense sector from a compressed beat
// We first unpack the metadata into a keep mask over the 32 byte lanes (a BF16 element keeps both of its
// lanes), then count the kept lanes below every lane, which is the lane's source index in the packed
// beat. The last cycle is a byte crossbar in which every kept lane selects its source and every other lane
// reads zero. Dense returns, and any return with format 00 or class 11, keep all lanes and pass unchanged.
module sbc_scatter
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
  input  logic [SIDE_BITS-1:0]  in_side,

  output logic                  out_valid,
  output logic [DATA_BITS-1:0]  out_data,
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

  // header decode and mask unpack

  logic                 expand;
  logic                 half_words;
  logic [31:0]          metadata;
  logic [LANES-1:0]     bitmask_keep;
  logic [LANES-1:0]     pair_keep;
  logic [LANES-1:0]     unpacked_keep;

  assign expand = ((in_class == CLASS_2OF4) || (in_class == CLASS_BITMASK)) && (in_format != FMT_NONE);
  assign half_words = in_format == FMT_BF16;
  assign metadata = in_data[DATA_BITS-1 -: 32];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] group;
      logic [1:0] position;
      if (half_words) begin
        group = 3'(lane / 8);
        position = 2'((lane / 2) % 4);
        bitmask_keep[lane] = metadata[lane / 2];
      end else begin
        group = 3'(lane / 4);
        position = 2'(lane % 4);
        bitmask_keep[lane] = metadata[lane];
      end
      pair_keep[lane] = (metadata[4*group +: 2] == position) || (metadata[4*group+2 +: 2] == position);
    end
  end

  always_comb begin
    if (!expand) begin
      unpacked_keep = '1;
    end else if (in_class == CLASS_2OF4) begin
      unpacked_keep = pair_keep;
    end else begin
      unpacked_keep = bitmask_keep;
    end
  end

  // stage 2 register

  logic                 s2_valid;
  logic                 s2_clk;
  logic [LANES-1:0]     s2_keep;
  logic [DATA_BITS-1:0] s2_data;
  logic [SIDE_BITS-1:0] s2_side;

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
    s2_keep <= unpacked_keep;
    s2_data <= in_data;
    s2_side <= in_side;
  end

  // source index per lane

  logic [LANES-1:0][4:0] source;

  assign source = count_below(s2_keep);

  // stage 3 register
  // Data and side bits are held inverted in stage 3, and the data again in stage 4, where the crossbar
  // and the link behind it take the flop outputs without inverters.

  logic                  s3_valid;
  logic                  s3_clk;
  logic [LANES-1:0]      s3_keep;
  logic [LANES-1:0][4:0] s3_source;
  logic [DATA_BITS-1:0]  s3_data_n;
  logic [SIDE_BITS-1:0]  s3_side_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  sbc_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_keep <= s2_keep;
    s3_source <= source;
    s3_data_n <= ~s2_data;
    s3_side_n <= ~s2_side;
  end

  // byte crossbar
  // A lane's source is the count of kept lanes below it, so lane L selects among packed bytes 0 to L only.
  // A source above L, which a register can hold only from power-up to its first load, gives zero.

  logic [LANES-1:0][7:0] packed_bytes;
  logic [LANES-1:0][7:0] dense_bytes;

  assign packed_bytes = ~s3_data_n;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dense_bytes[lane] = 8'h00;
      for (int source_lane = 0; source_lane <= lane; source_lane++) begin
        dense_bytes[lane] = dense_bytes[lane]
                          | (packed_bytes[source_lane] & {8{s3_keep[lane] && (s3_source[lane] == 5'(source_lane))}});
      end
    end
  end

  // stage 4 register

  logic                 s4_clk;
  logic [DATA_BITS-1:0] out_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  sbc_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    out_data_n <= ~dense_bytes;
    out_side <= ~s3_side_n;
  end

  assign out_data = ~out_data_n;

endmodule
