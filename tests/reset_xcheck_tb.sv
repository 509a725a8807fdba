// Four-state reset check of sbc_top: no control output is unknown after the minimum reset

module reset_xcheck_tb;
  import sbc_pkg::*;

  localparam int SLICES = `SBC_SLICES;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 40;
  localparam int CREDIT_PULSES = 4;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [SLICES*SCAN_CHAINS+1:0] scan_in;
  logic [SLICES*SCAN_CHAINS+1:0] scan_out;

  logic [SLICES-1:0]             n_st_valid;
  logic [SLICES*DATA_BITS-1:0]   n_st_data;
  logic [SLICES*BE_BITS-1:0]     n_st_be;
  logic [SLICES*ST_HDR_BITS-1:0] n_st_hdr;
  logic [SLICES-1:0]             n_st_credit;
  logic [SLICES-1:0]             n_ld_valid;
  logic [SLICES*DATA_BITS-1:0]   n_ld_data;
  logic [SLICES*LD_HDR_BITS-1:0] n_ld_hdr;
  logic [SLICES-1:0]             n_ld_credit;
  logic [SLICES-1:0]             s_st_valid;
  logic [SLICES*DATA_BITS-1:0]   s_st_data;
  logic [SLICES*ST_HDR_BITS-1:0] s_st_hdr;
  logic [SLICES-1:0]             s_st_credit;
  logic [SLICES-1:0]             s_ld_valid;
  logic [SLICES*DATA_BITS-1:0]   s_ld_data;
  logic [SLICES*LD_HDR_BITS-1:0] s_ld_hdr;
  logic [SLICES-1:0]             s_ld_credit;
  logic [SLICES-1:0]             s_ld_merge_credit;

  int errors = 0;

  sbc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .n_st_valid(n_st_valid),
    .n_st_data(n_st_data),
    .n_st_be(n_st_be),
    .n_st_hdr(n_st_hdr),
    .n_st_credit(n_st_credit),
    .n_ld_valid(n_ld_valid),
    .n_ld_data(n_ld_data),
    .n_ld_hdr(n_ld_hdr),
    .n_ld_credit(n_ld_credit),
    .s_st_valid(s_st_valid),
    .s_st_data(s_st_data),
    .s_st_hdr(s_st_hdr),
    .s_st_credit(s_st_credit),
    .s_ld_valid(s_ld_valid),
    .s_ld_data(s_ld_data),
    .s_ld_hdr(s_ld_hdr),
    .s_ld_credit(s_ld_credit),
    .s_ld_merge_credit(s_ld_merge_credit)
  );

  always #0.5 clk = !clk;

  // control output check
  task automatic check_outputs(input int cycle);
    if ($isunknown(n_st_credit)) begin
      errors++;
      $error("cycle E0+%0d: n_st_credit = %b", cycle, n_st_credit);
    end
    if ($isunknown(n_ld_valid)) begin
      errors++;
      $error("cycle E0+%0d: n_ld_valid = %b", cycle, n_ld_valid);
    end
    if ($isunknown(s_st_valid)) begin
      errors++;
      $error("cycle E0+%0d: s_st_valid = %b", cycle, s_st_valid);
    end
    if ($isunknown(s_ld_credit)) begin
      errors++;
      $error("cycle E0+%0d: s_ld_credit = %b", cycle, s_ld_credit);
    end
    if ($isunknown(s_ld_merge_credit)) begin
      errors++;
      $error("cycle E0+%0d: s_ld_merge_credit = %b", cycle, s_ld_merge_credit);
    end
  endtask

  // stimulus and check
  initial begin
    // Data, byte enables, headers and scan_in stay unknown for the whole run, because no valid
    // qualifies them. Valids and credits are unknown only while rst_n is low, since the neighbours
    // are reset by the same rst_n.
    scan_en = 1'b0;
    scan_in = 'x;
    n_st_data = 'x;
    n_st_be = 'x;
    n_st_hdr = 'x;
    s_ld_data = 'x;
    s_ld_hdr = 'x;
    n_st_valid = 'x;
    s_ld_valid = 'x;
    n_ld_credit = 'x;
    s_st_credit = 'x;
    rst_n = 1'bx;

    repeat (3) @(negedge clk);

    // minimum reset, sampled low at exactly RESET_CYCLES edges
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // release: the next rising edge is E0
    rst_n = 1'b1;
    n_st_valid = '0;
    s_ld_valid = '0;
    n_ld_credit = '0;
    s_st_credit = '0;

    // Cycle k is checked just before edge E0+k. Neighbour credits start at E0+9, the first edge
    // the block honours, and each neighbour grants a few entries.
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle >= 9 && cycle < 9 + CREDIT_PULSES) begin
        n_ld_credit = '1;
        s_st_credit = '1;
      end else begin
        n_ld_credit = '0;
        s_st_credit = '0;
      end
    end

    if (errors != 0) begin
      $display("FAIL reset_xcheck: %0d unknown control outputs in %0d cycles after reset", errors, CHECK_CYCLES);
      $fatal(1, "reset_xcheck failed");
    end
    $display("PASS reset_xcheck: control outputs known in all %0d cycles after a %0d-cycle reset", CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

  // watchdog
  initial begin
    #1000;
    $fatal(1, "reset_xcheck watchdog expired");
  end

endmodule
