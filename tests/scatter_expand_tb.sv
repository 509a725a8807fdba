// Scatter unit against the reference model's expand: every load beat at the slice's side width

module scatter_expand_tb;
  import sbc_pkg::DATA_BITS;
  import sbc_model_pkg::*;

  localparam int SIDE_BITS = 38;
  localparam int BEATS = 20000;
  localparam int LATENCY = 3;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [DATA_BITS-1:0] in_data;
  logic [1:0]           in_class;
  logic [1:0]           in_format;
  logic [SIDE_BITS-1:0] in_side;
  logic                 out_valid;
  logic [DATA_BITS-1:0] out_data;
  logic [SIDE_BITS-1:0] out_side;

  sbc_scatter #(
    .SIDE_BITS(SIDE_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_class(in_class),
    .in_format(in_format),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_side(out_side)
  );

  always #0.5 clk = ~clk;

  // expected beats in issue order, with the cycle in which each must leave
  typedef struct {
    logic [DATA_BITS-1:0] data;
    logic [SIDE_BITS-1:0] side;
    int                   cycle;
  } expected_t;

  expected_t expected [$];
  int        cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        class_seen [4];
  int        format_seen [4];

  // A packed beat of the class: 2:4 positions ascending in every group, any bitmask, or a beat that
  // the model's compress made from a sparse sector.
  function automatic logic [DATA_BITS-1:0] random_beat(logic [1:0] class_code, logic [1:0] format);
    logic [DATA_BITS-1:0] beat;
    logic [DATA_BITS-1:0] sector;
    packed_sector_t       packed_value;
    int                   density;

    for (int word = 0; word < DATA_BITS / 32; word++) begin
      beat[32*word +: 32] = $urandom();
    end

    if ($urandom_range(0, 3) == 0) begin
      density = $urandom_range(0, 8);
      for (int b = 0; b < 32; b++) begin
        sector[8*b +: 8] = ($urandom_range(0, 7) < density) ? 8'($urandom_range(1, 255)) : 8'h00;
      end
      packed_value = compress(sector, format);
      if (packed_value.class_code == class_code) begin
        return packed_value.beat;
      end
    end

    if (class_code == CLASS_2OF4) begin
      for (int group = 0; group < 8; group++) begin
        logic [1:0] first;
        logic [1:0] second;
        first = 2'($urandom_range(0, 2));
        second = 2'($urandom_range(int'(first) + 1, 3));
        beat[224 + 4*group +: 2] = first;
        beat[224 + 4*group + 2 +: 2] = second;
      end
    end else if (class_code == CLASS_BITMASK && $urandom_range(0, 1) == 0) begin
      density = $urandom_range(0, 32);
      for (int b = 0; b < 32; b++) begin
        beat[224 + b] = ($urandom_range(0, 31) < density);
      end
    end
    return beat;
  endfunction

  // drive on the falling edge
  task automatic drive_idle();
    in_valid = 1'b0;
    in_data = '0;
    in_class = '0;
    in_format = '0;
    in_side = '0;
  endtask

  task automatic drive_beat();
    logic [1:0] class_code;
    logic [1:0] format;
    expected_t  entry;

    class_code = 2'($urandom_range(0, 2));
    format = 2'($urandom_range(0, 3));
    in_valid = 1'b1;
    in_class = class_code;
    in_format = format;
    in_data = random_beat(class_code, format);
    for (int bit_index = 0; bit_index < SIDE_BITS; bit_index++) begin
      in_side[bit_index] = 1'($urandom_range(0, 1));
    end

    entry.data = expand(in_data, class_code, format);
    entry.side = in_side;
    entry.cycle = cycle + LATENCY;
    expected.push_back(entry);
    class_seen[class_code]++;
    format_seen[format]++;
  endtask

  // check on the falling edge, after the rising edge has loaded the output register
  task automatic check_output();
    expected_t entry;
    if (!out_valid) begin
      if (expected.size() != 0 && expected[0].cycle <= cycle) begin
        $error("cycle %0d: no beat out, one expected since cycle %0d", cycle, expected[0].cycle);
        errors++;
        void'(expected.pop_front());
      end
      return;
    end
    if (expected.size() == 0) begin
      $error("cycle %0d: a beat out that was not sent", cycle);
      errors++;
      return;
    end
    entry = expected.pop_front();
    checked++;
    if (entry.cycle != cycle) begin
      $error("cycle %0d: beat out, expected in cycle %0d", cycle, entry.cycle);
      errors++;
    end
    if (out_data !== entry.data || out_side !== entry.side) begin
      $error("cycle %0d: data %h side %h, model %h side %h", cycle, out_data, out_side, entry.data, entry.side);
      errors++;
    end
  endtask

  initial begin
    int busy;

    rst_n = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // back-to-back beats, then beats with random gaps
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      cycle++;
      check_output();
      busy = (beat < BEATS / 2) ? 4 : $urandom_range(0, 4);
      if (busy != 0) begin
        drive_beat();
      end else begin
        drive_idle();
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_output();
      drive_idle();
    end

    if (expected.size() != 0) begin
      $error("%0d beats never came out", expected.size());
      errors++;
    end
    for (int code = 0; code < 3; code++) begin
      if (class_seen[code] == 0 || format_seen[code] == 0 || format_seen[3] == 0) begin
        $error("class %0d or a format was never sent", code);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS scatter_expand: %0d beats checked against the model", checked);
    end else begin
      $display("FAIL scatter_expand: %0d errors in %0d beats", errors, checked);
    end
    $finish;
  end

endmodule
