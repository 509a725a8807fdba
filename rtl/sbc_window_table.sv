// Slice copy of the 16 compression windows and the sector address match
// A window write from the top is taken into the cfg_in port register and written into its entry on the
// next edge. The match compares the address with every enabled window at once and resolves the lowest
// index through a binary tree, giving format 00 when no window holds the address.
module sbc_window_table
  import sbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_in_valid,
  input  logic [3:0]             cfg_in_index,
  input  logic [WINDOW_BITS-1:0] cfg_in_window,

  input  logic [ADDR_BITS-1:0]   lookup_address,
  output logic [1:0]             lookup_format
);

  // cfg_in port register

  logic                   port_valid;
  logic                   port_clk;
  logic [3:0]             port_index;
  logic [WINDOW_BITS-1:0] port_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cfg_in_valid;
    end
  end

  sbc_clock_gate u_gate_port (
    .clk(clk),
    .enable(cfg_in_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_index <= cfg_in_index;
    port_window <= cfg_in_window;
  end

  // window entries

  logic [WINDOWS-1:0]                window_enable;
  logic [WINDOWS-1:0][1:0]           window_format;
  logic [WINDOWS-1:0][ADDR_BITS-1:0] window_limit;
  logic [WINDOWS-1:0][ADDR_BITS-1:0] window_base;

  for (genvar index = 0; index < WINDOWS; index++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic                 enable;
    logic [1:0]           format;
    logic [ADDR_BITS-1:0] limit;
    logic [ADDR_BITS-1:0] base;

    assign write = port_valid && (port_index == 4'(index));

    // The gate also opens during reset, so that the enable bit clears. The other fields then take
    // whatever the port register holds, which is harmless because the entry stays disabled.
    sbc_clock_gate u_gate_entry (
      .clk(clk),
      .enable(write || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= port_window[72];
      end
    end

    always_ff @(posedge entry_clk) begin
      format <= port_window[71:70];
      limit <= port_window[69:35];
      base <= port_window[34:0];
    end

    assign window_enable[index] = enable;
    assign window_format[index] = format;
    assign window_limit[index] = limit;
    assign window_base[index] = base;
  end

  // address match

  logic [WINDOWS-1:0]      hit;
  logic [WINDOWS-1:0][1:0] hit_format;

  always_comb begin
    for (int index = 0; index < WINDOWS; index++) begin
      hit[index] = window_enable[index]
                && (lookup_address >= window_base[index])
                && (lookup_address < window_limit[index]);
      hit_format[index] = hit[index] ? window_format[index] : FMT_NONE;
    end
  end

  // lowest index wins

  logic [7:0]      pair_hit;
  logic [7:0][1:0] pair_format;
  logic [3:0]      quad_hit;
  logic [3:0][1:0] quad_format;
  logic [1:0][1:0] half_format;

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      pair_hit[node] = hit[2*node] || hit[2*node+1];
      pair_format[node] = hit[2*node] ? hit_format[2*node] : hit_format[2*node+1];
    end
    for (int node = 0; node < 4; node++) begin
      quad_hit[node] = pair_hit[2*node] || pair_hit[2*node+1];
      quad_format[node] = pair_hit[2*node] ? pair_format[2*node] : pair_format[2*node+1];
    end
    for (int node = 0; node < 2; node++) begin
      half_format[node] = quad_hit[2*node] ? quad_format[2*node] : quad_format[2*node+1];
    end
  end

  assign lookup_format = (quad_hit[0] || quad_hit[1]) ? half_format[0] : half_format[1];

endmodule
