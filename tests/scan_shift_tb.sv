// Scan shift through every chain of a gate-level netlist, at the shift period with scan_en held high

`ifndef SCAN_DUT
`define SCAN_DUT sbc_slice
`endif
`ifndef SCAN_PORTS
`define SCAN_PORTS 8
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_PORTS;
  localparam int MAX_LENGTH = 4096;
  localparam int PHASES = 4;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, so that a shift that depends on them shows up as X.
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  bit parity [CHAINS];
  logic driven [CHAINS][PHASES*MAX_LENGTH];
  logic [31:0] lfsr [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked [CHAINS];

  // chain lengths and scan_out parity, one line a chain: index, length, parity
  task automatic read_chains(string file);
    int handle;
    int index;
    int chain_length;
    int chain_parity;
    int seen = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot open chain file %s", file);
    end
    while ($fscanf(handle, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan shift: bad chain line %0d %0d %0d", index, chain_length, chain_parity);
      end
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, %0d scan ports", seen, file, CHAINS);
    end
  endtask

  // Each chain takes all zeros, all ones, its own pseudo-random sequence and zeros again, each
  // phase as long as the chain.
  function automatic logic pattern_bit(int chain, int cycle);
    int phase;
    phase = cycle / length[chain];
    case (phase)
      0: return 1'b0;
      1: return 1'b1;
      2: begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C11DB7 : 32'h0);
        return lfsr[chain][0];
      end
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    string chain_file;
    int cycles;
    int chain;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    read_chains(chain_file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      checked[chain] = 0;
    end
    cycles = PHASES * longest;

    // Inputs change at the falling edge, and scan_out is sampled there, after k rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[chain][cycle - length[chain]] ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b (input of cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
            errors++;
          end
          checked[chain]++;
        end
        driven[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = driven[chain][cycle];
      end
    end

    for (chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d parity %0d, %0d bits checked",
               chain, length[chain], parity[chain], checked[chain]);
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
      $display("FAIL scan_shift %0d mismatches over %0d chains", errors, CHAINS);
    end else begin
      $display("PASS scan_shift %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
