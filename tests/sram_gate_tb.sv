// SRAM wrappers with their gated clocks against the macro models clocked by the free clock
module sram_gate_tb;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         data_enable;
  logic         data_write;
  logic [5:0]   data_address;
  logic [255:0] data_write_data;
  logic [255:0] data_read;
  logic [255:0] data_expected;
  logic         meta_enable;
  logic         meta_write;
  logic [7:0]   meta_address;
  logic [63:0]  meta_write_data;
  logic [63:0]  meta_read;
  logic [63:0]  meta_expected;
  logic         data_read_seen = 1'b0;
  logic         meta_read_seen = 1'b0;
  int           errors = 0;
  int           data_reads = 0;
  int           meta_reads = 0;

  always #0.5 clk = ~clk;

  sbc_sram_64x256 u_data (
    .clk(clk),
    .enable(data_enable),
    .test_enable(1'b0),
    .write(data_write),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read)
  );

  fakeram7_64x256 u_data_expected (
    .clk(clk),
    .ce_in(data_enable),
    .we_in(data_write),
    .addr_in(data_address),
    .wd_in(data_write_data),
    .rd_out(data_expected)
  );

  sbc_sram_256x64 u_meta (
    .clk(clk),
    .enable(meta_enable),
    .test_enable(1'b0),
    .write(meta_write),
    .address(meta_address),
    .write_data(meta_write_data),
    .read_data(meta_read)
  );

  fakeram_256x64 u_meta_expected (
    .clk(clk),
    .ce_in(meta_enable),
    .we_in(meta_write),
    .addr_in(meta_address),
    .wd_in(meta_write_data),
    .rd_out(meta_expected)
  );

  // Enables are busy in bursts and idle in others, so that held read data are compared too.
  task automatic drive();
    int busy;
    busy = ($urandom_range(0, 9) < 6);
    data_enable <= busy && ($urandom_range(0, 3) != 0);
    data_write <= ($urandom_range(0, 1) == 0);
    data_address <= 6'($urandom_range(0, 15));
    data_write_data <= {8{$urandom()}};
    meta_enable <= busy && ($urandom_range(0, 2) != 0);
    meta_write <= ($urandom_range(0, 1) == 0);
    meta_address <= 8'($urandom_range(0, 31));
    meta_write_data <= {$urandom(), $urandom()};
  endtask

  initial begin
    data_enable = 1'b0;
    meta_enable = 1'b0;
    data_write = 1'b0;
    meta_write = 1'b0;
    data_address = '0;
    meta_address = '0;
    data_write_data = '0;
    meta_write_data = '0;
    repeat (CYCLES) begin
      @(posedge clk);
      if (data_enable && !data_write) data_read_seen <= 1'b1;
      if (meta_enable && !meta_write) meta_read_seen <= 1'b1;
      if (data_enable && !data_write) data_reads++;
      if (meta_enable && !meta_write) meta_reads++;
      drive();
    end
    if (errors == 0 && data_reads > 1000 && meta_reads > 1000) begin
      $display("PASS sram_gate %0d cycles, %0d and %0d reads", CYCLES, data_reads, meta_reads);
    end else begin
      $error("FAIL sram_gate: %0d mismatches, %0d and %0d reads", errors, data_reads, meta_reads);
    end
    $finish;
  end

  // read data, every cycle once a read has happened
  always @(negedge clk) begin
    if (data_read_seen && data_read !== data_expected) begin
      errors++;
      if (errors < 5) $display("data mismatch at %0t: %h against %h", $time, data_read, data_expected);
    end
    if (meta_read_seen && meta_read !== meta_expected) begin
      errors++;
      if (errors < 5) $display("meta mismatch at %0t: %h against %h", $time, meta_read, meta_expected);
    end
  end

endmodule
