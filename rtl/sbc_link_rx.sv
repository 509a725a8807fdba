// Receive side of a credit link: port register, up to two credit classes with their own flop queue and credit line
//
// Every beat is sampled into the port register and, in the same cycle, written into the free entry at the
// write pointer of its class queue. When that queue is empty the port register is also the queue head, so a
// beat that is taken at once bypasses the queue and its entry write is simply not kept. A taken head frees an
// entry and owes one credit pulse. The credit line first pays the queue depth once credit_enable rises after
// reset, then one pulse for each freed entry, at most one pulse per cycle.
module sbc_link_rx #(
  parameter int WIDTH = 336,
  parameter int CLASSES = 1,
  parameter int DEPTH = 8,
  parameter int SECOND_DEPTH = 4,
  parameter int CLASS_BIT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      credit_enable,

  // pins
  input  logic                      in_valid,
  input  logic [WIDTH-1:0]          in_payload,
  output logic [CLASSES-1:0]        credit,

  // queue heads
  output logic [CLASSES-1:0]        head_valid,
  output logic [CLASSES-1:0][WIDTH-1:0] head_payload,
  input  logic [CLASSES-1:0]        pop
);

  // port register
  logic             port_valid;
  logic [WIDTH-1:0] port_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_payload <= in_payload;
  end

  // one queue per credit class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    localparam int QDEPTH = (c == 0) ? DEPTH : SECOND_DEPTH;
    localparam int PTR_BITS = $clog2(QDEPTH);
    localparam int COUNT_BITS = $clog2(QDEPTH + 1);

    logic                  arrive;
    logic                  bypass;
    logic                  push;
    logic                  nonempty;
    logic [PTR_BITS-1:0]   write_pointer;
    logic [PTR_BITS-1:0]   read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic [QDEPTH-1:0][WIDTH-1:0] entry;

    if (CLASSES == 1) begin : g_single
      assign arrive = port_valid;
    end else if (c == 0) begin : g_first
      assign arrive = port_valid & ~port_payload[CLASS_BIT];
    end else begin : g_second
      assign arrive = port_valid & port_payload[CLASS_BIT];
    end

    assign bypass = ~nonempty & pop[c];
    assign push = arrive & ~bypass;

    // queue entries
    // The entry at the write pointer is written for every arriving beat, whether it bypasses or not, so that
    // the late pop decision stays off the clock-gate enables. The pointer only advances on a real push.
    for (genvar e = 0; e < QDEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      sbc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(arrive & (write_pointer == PTR_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= port_payload;
      end

      assign entry[e] = value;
    end

    // pointers and count
    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop[c] & nonempty);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        nonempty <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == PTR_BITS'(QDEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop[c] & nonempty) begin
          read_pointer <= (read_pointer == PTR_BITS'(QDEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count_next;
        nonempty <= (count_next != '0);
      end
    end

    // head
    assign head_valid[c] = nonempty | arrive;
    assign head_payload[c] = nonempty ? entry[read_pointer] : port_payload;

    // credit return
    // owed starts at the queue depth, so the first QDEPTH pulses after credit_enable are the initial credits.
    logic [COUNT_BITS-1:0] owed;
    logic                  send;

    assign send = credit_enable & ((owed != '0) | pop[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= COUNT_BITS'(QDEPTH);
        credit[c] <= 1'b0;
      end else begin
        owed <= owed + COUNT_BITS'(pop[c]) - COUNT_BITS'(send);
        credit[c] <= send;
      end
    end
  end

endmodule
