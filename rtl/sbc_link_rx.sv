// Receive side of a credit link: port register, up to two credit classes with their own flop queue and credit line
//
// Every beat is sampled into the port register. When its class queue is empty the port register is also
// the queue head, so a beat that is taken at once bypasses the queue. A taken head frees an entry and owes
// one credit pulse, and so does a beat that the receiver discards in the port register, which never enters
// its queue. The credit line first pays the queue depth once credit_enable rises after reset, then one
// pulse for each freed entry and each discarded beat, at most one pulse per cycle.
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

  // the beat in the port register, before its class queue
  output logic [CLASSES-1:0]        arrival,
  output logic [WIDTH-1:0]          arrival_payload,
  input  logic [CLASSES-1:0]        discard,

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

  assign arrival_payload = port_payload;

  // one queue per credit class
  // The oldest beat of a class sits in its head register, the others in a ring of QDEPTH-1 entries. The
  // head register is refilled from the ring, or from the port register when the ring is empty, so the
  // head is always a flop or the port register and the issue logic behind it starts early.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    localparam int QDEPTH = (c == 0) ? DEPTH : SECOND_DEPTH;
    localparam int RING = QDEPTH - 1;
    localparam int PTR_BITS = $clog2(RING);
    localparam int COUNT_BITS = $clog2(QDEPTH + 1);
    localparam int HEAD_GATES = 4;

    logic                  arrive_any;
    logic                  arrive;
    logic                  dropped;
    logic                  bypass;
    logic                  refill;
    logic                  from_ring;
    logic                  from_port;
    logic                  push;
    logic                  ring_nonempty;
    logic [PTR_BITS-1:0]   write_pointer;
    logic [PTR_BITS-1:0]   read_pointer;
    logic [COUNT_BITS-1:0] ring_count;
    logic [COUNT_BITS-1:0] ring_count_next;
    logic [RING-1:0][WIDTH-1:0] entry;
    logic [WIDTH-1:0]      ring_head;
    logic                  head_full;
    logic [WIDTH-1:0]      head;

    if (CLASSES == 1) begin : g_single
      assign arrive_any = port_valid;
    end else if (c == 0) begin : g_first
      assign arrive_any = port_valid & ~port_payload[CLASS_BIT];
    end else begin : g_second
      assign arrive_any = port_valid & port_payload[CLASS_BIT];
    end

    // A discarded beat is neither queued nor offered at the head.
    assign arrival[c] = arrive_any;
    assign arrive = arrive_any & ~discard[c];
    assign dropped = arrive_any & discard[c];

    assign bypass = ~head_full & pop[c];
    assign refill = ~head_full | pop[c];
    assign from_ring = refill & ring_nonempty;
    assign from_port = refill & ~ring_nonempty & arrive & ~bypass;
    assign push = arrive & ~bypass & ~from_port;

    // ring entries
    // The entry at the write pointer is written for every arriving beat, whether it is kept there or not,
    // so that the late pop and discard decisions stay off the clock-gate enables. The pointer only advances
    // on a push.
    // Entries hold the beat inverted, which lets them load the port register's inverted flop output as it is.
    for (genvar e = 0; e < RING; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value_n;

      sbc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(arrive_any & (write_pointer == PTR_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_n <= ~port_payload;
      end

      assign entry[e] = ~value_n;
    end

    // pointers and count
    assign ring_count_next = ring_count + COUNT_BITS'(push) - COUNT_BITS'(from_ring);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        ring_count <= '0;
        ring_nonempty <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == PTR_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (from_ring) begin
          read_pointer <= (read_pointer == PTR_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
        end
        ring_count <= ring_count_next;
        ring_nonempty <= (ring_count_next != '0);
      end
    end

    // head register
    // The ring is not a power of two deep, so its head is selected by an AND-OR over the entries.
    always_comb begin
      ring_head = '0;
      for (int e = 0; e < RING; e++) begin
        ring_head = ring_head | (entry[e] & {WIDTH{read_pointer == PTR_BITS'(e)}});
      end
    end

    // The head register is clocked through four gates, a quarter of its bits each. The tree under a
    // gate of the whole register put the gate's clock some 150 ps ahead of the registers', and
    // refill, which waits for the issue choice, is checked against that clock.
    for (genvar g = 0; g < HEAD_GATES; g++) begin : g_head
      localparam int LOW = g * WIDTH / HEAD_GATES;
      localparam int HIGH = (g + 1) * WIDTH / HEAD_GATES;
      logic              head_clk;
      logic [HIGH-1:LOW] head_part;

      sbc_clock_gate u_head_gate (
        .clk(clk),
        .enable(refill),
        .test_enable(scan_en),
        .gated_clk(head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_part <= ring_nonempty ? ring_head[HIGH-1:LOW] : port_payload[HIGH-1:LOW];
      end

      assign head[HIGH-1:LOW] = head_part;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_full <= 1'b0;
      end else begin
        head_full <= (head_full & ~pop[c]) | from_ring | from_port;
      end
    end

    assign head_valid[c] = head_full | arrive;
    assign head_payload[c] = head_full ? head : port_payload;

    // credit return
    // owed starts at the queue depth, so the first QDEPTH pulses after credit_enable are the initial credits.
    // A pop and a discard in one cycle owe two pulses; owed never exceeds the queue depth, since every
    // credit is in the sender's hands, on the link, queued here or owed.
    logic [COUNT_BITS-1:0] owed;
    logic                  send;

    assign send = credit_enable & ((owed != '0) | pop[c] | dropped);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= COUNT_BITS'(QDEPTH);
        credit[c] <= 1'b0;
      end else begin
        owed <= owed + COUNT_BITS'(pop[c]) + COUNT_BITS'(dropped) - COUNT_BITS'(send);
        credit[c] <= send;
      end
    end
  end

endmodule
