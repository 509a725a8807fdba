// Self-checking top-level testbench with crossbar and L2 slice neighbours and the reference model as scoreboard
`timescale 1ns/1ps

module sbc_tb;
  import sbc_model_pkg::*;

  // the slice count is the RTL's own define, set by the level's design description
  localparam int SLICES = `SBC_SLICES;
  localparam int SLICE_CHAINS = 8;
  localparam int SCAN_BITS = SLICES * SLICE_CHAINS + 2;
  localparam int STORE_CREDITS = 8;
  localparam int LOAD_CREDITS = 8;
  localparam int MERGE_CREDITS = 4;
  localparam int STORE_LATENCY = 6;
  localparam int LOAD_LATENCY = 5;
  localparam int INITIAL_RESET = 10;
  localparam int ERRORS_SHOWN = 40;
  localparam int STALL_LIMIT = 3000;

  typedef logic [37:0] key_t;

  // pins

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  logic [SLICES-1:0] n_st_valid;
  logic [SLICES*256-1:0] n_st_data;
  logic [SLICES*32-1:0] n_st_be;
  logic [SLICES*48-1:0] n_st_hdr;
  logic [SLICES-1:0] n_st_credit;

  logic [SLICES-1:0] n_ld_valid;
  logic [SLICES*256-1:0] n_ld_data;
  logic [SLICES*40-1:0] n_ld_hdr;
  logic [SLICES-1:0] n_ld_credit;

  logic [SLICES-1:0] s_st_valid;
  logic [SLICES*256-1:0] s_st_data;
  logic [SLICES*48-1:0] s_st_hdr;
  logic [SLICES-1:0] s_st_credit;

  logic [SLICES-1:0] s_ld_valid;
  logic [SLICES*256-1:0] s_ld_data;
  logic [SLICES*40-1:0] s_ld_hdr;
  logic [SLICES-1:0] s_ld_credit;
  logic [SLICES-1:0] s_ld_merge_credit;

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

  // bench records

  typedef struct packed {
    logic [47:0] header;
    sector_data_t data;
    byte_enable_t enables;
    int at_edge;
    logic probe;
  } send_item_t;

  typedef struct packed {
    sector_address_t address;
    sector_data_t data;
    byte_enable_t enables;
    logic full;
    int sample_edge;
    int earliest_match;
    logic skip;
    logic optional;
    logic probe;
  } order_item_t;

  typedef struct packed {
    sector_data_t data;
    byte_enable_t enables;
    logic [3:0] formats;
    logic returned;
    sector_data_t old_data;
  } stage_entry_t;

  typedef struct packed {
    logic [1:0] class_code;
    logic [1:0] format;
    sector_data_t beat;
  } stored_sector_t;

  typedef struct packed {
    logic [47:0] header;
    sector_data_t data;
  } l2_beat_t;

  typedef struct packed {
    sector_address_t address;
    int ready_edge;
    logic unexpected;
    logic holds_credit;
  } merge_job_t;

  typedef struct packed {
    sector_address_t address;
    int ready_edge;
    logic check_reference;
    logic probe;
  } load_job_t;

  typedef struct packed {
    logic [39:0] header;
    sector_data_t data;
    int send_edge;
    logic probe;
  } load_expect_t;

  typedef struct packed {
    int apply_edge;
    window_table_t windows;
  } window_version_t;

  typedef struct packed {
    sector_address_t address;
    int sample_edge;
    int out_edge;
    logic [1:0] format;
  } probe_record_t;

  // per-slice queues live in objects, reached through a handle
  class slice_lane;
    send_item_t store_queue[$];
    order_item_t order_queue[$];
    sector_address_t touched[$];
    l2_beat_t l2_fifo[$];
    merge_job_t merge_jobs[$];
    load_job_t load_jobs[$];
    load_expect_t load_expect[$];
    probe_record_t probes[$];
  endclass

  slice_lane lanes[SLICES];

  // run state

  string test_name;
  real period_ns;
  int now_edge = 0;
  bit started = 1'b0;
  int errors;
  int watchdog_edges;
  int last_progress_edge;

  int reset_request;
  int reset_low_left;
  int reset_low_edge;
  int reset_release_edge;
  int resets_done;

  window_version_t window_history[$];
  window_table_t windows_now;
  int slice0_hold_until;

  // crossbar store-in sender
  int store_credits[SLICES];
  int store_send_percent[SLICES];
  int stores_sent[SLICES];

  // scoreboard
  stage_entry_t stage[key_t];
  sector_data_t reference[key_t];
  stored_sector_t memory[key_t];

  // L2 slice store-out receiver
  int l2_capacity[SLICES];
  int l2_occupied[SLICES];
  int l2_owed[SLICES];
  int l2_given[SLICES];
  int l2_received[SLICES];
  int l2_drain_percent[SLICES];
  logic l2_hold[SLICES];
  logic l2_early_credit[SLICES];
  logic l2_merge_wait[SLICES];
  logic l2_merge_open[key_t];

  // L2 slice load-in sender
  int load_credits[SLICES];
  int merge_credits[SLICES];
  int merge_delay[SLICES];
  int merge_use_limit[SLICES];
  logic merge_hold[SLICES];
  int merge_release_edge[SLICES];
  int load_send_percent[SLICES];
  int merge_returns_sent[SLICES];
  int merge_return_edge[SLICES];
  int first_store_edge[SLICES];
  int first_load_edge[SLICES];
  int unexpected_sent[SLICES];

  // crossbar load-out receiver
  int crossbar_capacity[SLICES];
  int crossbar_owed[SLICES];
  int crossbar_given[SLICES];
  int crossbar_received[SLICES];
  logic crossbar_hold[SLICES];

  // measurements
  int measure_start;
  int measure_end;
  int measured_stores[SLICES];
  int measured_loads[SLICES];
  int measured_partials[SLICES];
  int store_latency[SLICES];
  int load_latency[SLICES];
  int writes_seen[SLICES];
  int merge_reads_seen[SLICES];
  int merged_writes_seen[SLICES];
  int loads_seen[SLICES];
  int coalesced_seen[SLICES];

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR edge %0d: %s", now_edge, message);
    end
  endfunction

  function automatic key_t make_key(int slice, sector_address_t address);
    /*verilator no_inline_task*/
    return {3'(slice), address};
  endfunction

  // sector-address bits [4:2] select the L2 slice, so every sector that slice s sees has them equal to s
  function automatic sector_address_t on_slice(int slice, sector_address_t address);
    /*verilator no_inline_task*/
    return {address[34:5], 3'(slice), address[1:0]};
  endfunction

  // random data

  function automatic logic [15:0] random_element(int width);
    /*verilator no_inline_task*/
    logic [15:0] value;
    if (width == 2) begin
      value = 16'($urandom_range(1, 65535));
    end else begin
      value = {8'h00, 8'($urandom_range(1, 255))};
    end
    return value;
  endfunction

  // kind 0: 2:4 structured, 1: sparse, 2: dense, 3: random density, 4: zero
  function automatic sector_data_t random_sector(logic [1:0] format, int kind);
    /*verilator no_inline_task*/
    sector_data_t data;
    int width;
    int elements;
    int density;
    width = (format == FORMAT_BF16) ? 2 : 1;
    elements = 32 / width;
    density = $urandom_range(0, 100);
    data = '0;
    for (int g = 0; g < elements / 4; g++) begin
      int first;
      int second;
      first = $urandom_range(0, 3);
      second = (first + $urandom_range(1, 3)) % 4;
      for (int p = 0; p < 4; p++) begin
        bit keep;
        case (kind)
          0: keep = (p == first || p == second);
          1: keep = ($urandom_range(0, 99) < 20);
          2: keep = 1'b1;
          3: keep = ($urandom_range(0, 99) < density);
          default: keep = 1'b0;
        endcase
        if (keep) begin
          logic [15:0] value;
          value = random_element(width);
          if ($urandom_range(0, 31) == 0) begin
            value = (width == 2) ? 16'h8000 : 16'h0080;
          end
          for (int b = 0; b < width; b++) begin
            data[8*(width*(4*g + p) + b) +: 8] = value[8*b +: 8];
          end
        end
      end
    end
    return data;
  endfunction

  function automatic logic [1:0] random_format();
    /*verilator no_inline_task*/
    return 2'($urandom_range(0, 3));
  endfunction

  function automatic byte_enable_t random_partial_enables();
    /*verilator no_inline_task*/
    byte_enable_t enables;
    int first;
    int last;
    case ($urandom_range(0, 3))
      0: begin
        first = $urandom_range(0, 31);
        last = $urandom_range(first, 31);
        enables = '0;
        for (int b = first; b <= last; b++) begin
          enables[b] = 1'b1;
        end
      end
      1: enables = 32'h0000_ffff << (16 * $urandom_range(0, 1));
      default: enables = $urandom();
    endcase
    if (enables == '1) begin
      enables[$urandom_range(0, 31)] = 1'b0;
    end
    if (enables == '0) begin
      enables[$urandom_range(0, 31)] = 1'b1;
    end
    return enables;
  endfunction

  // L2 memory, filled on first touch with random compressed sectors

  function automatic void touch(int slice, sector_address_t address, bit remember = 1'b1);
    slice_lane lane = lanes[slice];
    key_t key;
    key = make_key(slice, address);
    if (!memory.exists(key)) begin
      logic [1:0] format;
      sector_data_t data;
      packed_sector_t packed_value;
      format = random_format();
      data = random_sector(format, $urandom_range(0, 4));
      packed_value = compress(data, format);
      memory[key] = '{class_code: packed_value.class_code, format: packed_value.format, beat: packed_value.beat};
      reference[key] = data;
      if (remember) begin
        lane.touched.push_back(address);
      end
    end
  endfunction

  function automatic sector_data_t memory_data(key_t key);
    return expand(memory[key].beat, memory[key].class_code, memory[key].format);
  endfunction

  // windows in force for a store, from the edges at which its second stage may have been loaded

  function automatic logic [3:0] format_choices(int slice, order_item_t item, int out_edge);
    int low;
    int high;
    logic [3:0] choices;
    low = item.sample_edge + 1;
    if (item.earliest_match > low) begin
      low = item.earliest_match;
    end
    high = out_edge - (STORE_LATENCY - 1);
    if (high < low) begin
      high = low;
    end
    choices = '0;
    for (int v = 0; v < window_history.size(); v++) begin
      int first_seen;
      int last_seen;
      first_seen = window_history[v].apply_edge + 1;
      last_seen = (v + 1 < window_history.size()) ? window_history[v+1].apply_edge : 32'h7fff_ffff;
      if (first_seen <= high && last_seen >= low) begin
        choices[lookup_format(window_history[v].windows, item.address)] = 1'b1;
      end
    end
    return choices;
  endfunction

  function automatic bit beat_matches(packed_sector_t expected, logic [47:0] header, sector_data_t data);
    /*verilator no_inline_task*/
    return header[38:37] == expected.class_code && header[40:39] == expected.format &&
           header[46:41] == expected.length && header[47] == 1'b0 && data == expected.beat;
  endfunction

  function automatic string describe_beat(logic [47:0] header, sector_data_t data);
    /*verilator no_inline_task*/
    return $sformatf("op %0d addr %h class %0d format %0d length %0d data %h", header[1:0], header[36:2],
                     header[38:37], header[40:39], header[46:41], data);
  endfunction

  function automatic bit item_matches(int slice, order_item_t item, logic [47:0] header, sector_data_t data,
                                      int out_edge);
    logic [3:0] choices;
    if (header[36:2] != item.address) begin
      return 1'b0;
    end
    if (!item.full) begin
      return header[1:0] == OP_MERGE_READ;
    end
    if (header[1:0] != OP_WRITE) begin
      return 1'b0;
    end
    choices = format_choices(slice, item, out_edge);
    return choices[header[40:39]] && beat_matches(compress(item.data, header[40:39]), header, data);
  endfunction

  // store-out scoreboard: new stores and merge reads in arrival order

  function automatic void check_stream_beat(int slice, logic [47:0] header, sector_data_t data, int out_edge);
    slice_lane lane = lanes[slice];
    order_item_t item;
    key_t key;
    logic [3:0] choices;
    while (lane.order_queue.size() > 0) begin
      item = lane.order_queue[0];
      key = make_key(slice, item.address);
      if (item.skip) begin
        void'(lane.order_queue.pop_front());
        continue;
      end
      if (item.optional) begin
        if (!stage.exists(key) && item_matches(slice, item, header, data, out_edge)) begin
          break;
        end
        void'(lane.order_queue.pop_front());
        continue;
      end
      if (stage.exists(key)) begin
        stage[key].data = merge_bytes(stage[key].data, item.data, item.enables);
        stage[key].enables = stage[key].enables | item.enables;
        coalesced_seen[slice]++;
        void'(lane.order_queue.pop_front());
        continue;
      end
      break;
    end
    if (lane.order_queue.size() == 0) begin
      fail($sformatf("slice %0d: store-out beat with no store outstanding: %s", slice, describe_beat(header, data)));
      return;
    end
    item = lane.order_queue[0];
    void'(lane.order_queue.pop_front());
    key = make_key(slice, item.address);
    choices = format_choices(slice, item, out_edge);
    if (header[36:2] != item.address) begin
      fail($sformatf("slice %0d: store-out order, expected sector %h (sampled at edge %0d), got %s", slice,
                     item.address, item.sample_edge, describe_beat(header, data)));
      return;
    end
    if (item.full) begin
      packed_sector_t expected;
      if (header[1:0] != OP_WRITE) begin
        fail($sformatf("slice %0d: full store to %h left as opcode %0d", slice, item.address, header[1:0]));
        return;
      end
      if (item.probe) begin
        lane.probes.push_back('{address: item.address, sample_edge: item.sample_edge, out_edge: out_edge,
                                format: header[40:39]});
      end
      if (!choices[header[40:39]]) begin
        fail($sformatf("slice %0d: store to %h used format %0d, windows allow %b", slice, item.address,
                       header[40:39], choices));
        return;
      end
      expected = compress(item.data, header[40:39]);
      if (!beat_matches(expected, header, data)) begin
        fail($sformatf("slice %0d: write mismatch\n  got      %s\n  expected class %0d length %0d data %h", slice,
                       describe_beat(header, data), expected.class_code, expected.length, expected.beat));
      end
      writes_seen[slice]++;
      if (item.probe) begin
        store_latency[slice] = out_edge - item.sample_edge;
      end
    end else begin
      if (header[1:0] != OP_MERGE_READ) begin
        fail($sformatf("slice %0d: partial store to %h left as opcode %0d", slice, item.address, header[1:0]));
        return;
      end
      if (data != '0 || header[47:37] != '0) begin
        fail($sformatf("slice %0d: merge read with data or fields set: %s", slice, describe_beat(header, data)));
      end
      stage[key] = '{data: item.data, enables: item.enables, formats: choices, returned: 1'b0, old_data: '0};
      merge_reads_seen[slice]++;
    end
  endfunction

  // merged write: staged bytes, plus any later stores that coalesced before the merge, over the returned sector

  function automatic void check_merged_write(int slice, logic [47:0] header, sector_data_t data);
    slice_lane lane = lanes[slice];
    key_t key;
    stage_entry_t entry;
    int candidates[$];
    sector_data_t staged;
    byte_enable_t staged_enables;
    int match_low;
    int match_high;
    packed_sector_t expected;
    key = make_key(slice, header[36:2]);
    if (!stage.exists(key)) begin
      fail($sformatf("slice %0d: merged write with no staged entry: %s", slice, describe_beat(header, data)));
      return;
    end
    entry = stage[key];
    if (!entry.returned) begin
      fail($sformatf("slice %0d: merged write to %h before its merge return", slice, header[36:2]));
    end
    if (!entry.formats[header[40:39]]) begin
      fail($sformatf("slice %0d: merged write to %h used format %0d, allocation allows %b", slice, header[36:2],
                     header[40:39], entry.formats));
    end
    for (int i = 0; i < lane.order_queue.size(); i++) begin
      if (!lane.order_queue[i].skip && lane.order_queue[i].address == header[36:2]) begin
        candidates.push_back(i);
      end
    end
    staged = entry.data;
    staged_enables = entry.enables;
    match_low = -1;
    match_high = -1;
    for (int k = 0; k <= candidates.size(); k++) begin
      if (k > 0) begin
        staged = merge_bytes(staged, lane.order_queue[candidates[k-1]].data, lane.order_queue[candidates[k-1]].enables);
        staged_enables = staged_enables | lane.order_queue[candidates[k-1]].enables;
      end
      expected = compress(merge_bytes(entry.old_data, staged, staged_enables), header[40:39]);
      if (beat_matches(expected, header, data)) begin
        if (match_low < 0) begin
          match_low = k;
        end
        match_high = k;
      end
    end
    if (match_low < 0) begin
      expected = compress(merge_bytes(entry.old_data, entry.data, entry.enables), header[40:39]);
      fail($sformatf("slice %0d: merged write mismatch (%0d later stores to the sector considered)\n  got      %s\n  expected class %0d length %0d data %h (staged bytes only)",
                     slice, candidates.size(), describe_beat(header, data), expected.class_code, expected.length,
                     expected.beat));
    end else begin
      for (int k = 0; k < match_high; k++) begin
        if (k < match_low) begin
          lane.order_queue[candidates[k]].skip = 1'b1;
          coalesced_seen[slice]++;
        end else begin
          lane.order_queue[candidates[k]].optional = 1'b1;
        end
      end
    end
    stage.delete(key);
    merged_writes_seen[slice]++;
  endfunction

  function automatic void check_store_out(int slice, logic [47:0] header, sector_data_t data, int out_edge);
    if (header[1:0] == OP_MERGED_WRITE) begin
      check_merged_write(slice, header, data);
    end else if (header[1:0] == OP_CONFIG) begin
      fail($sformatf("slice %0d: store-out opcode 11: %s", slice, describe_beat(header, data)));
    end else begin
      check_stream_beat(slice, header, data, out_edge);
    end
  endfunction

  // No store of the sector in flight anywhere, so the L2 must hold exactly the reference data. An optional
  // item writes the bytes that the sector already holds, so it cannot change them either way.
  function automatic bit quiescent(int slice, sector_address_t address);
    slice_lane lane = lanes[slice];
    if (stage.exists(make_key(slice, address)) || l2_merge_open.exists(make_key(slice, address))) begin
      return 1'b0;
    end
    for (int i = 0; i < lane.order_queue.size(); i++) begin
      if (lane.order_queue[i].address == address && !lane.order_queue[i].skip && !lane.order_queue[i].optional) begin
        return 1'b0;
      end
    end
    for (int i = 0; i < lane.l2_fifo.size(); i++) begin
      if (lane.l2_fifo[i].header[36:2] == address) begin
        return 1'b0;
      end
    end
    for (int i = 0; i < lane.store_queue.size(); i++) begin
      if (lane.store_queue[i].header[36:2] == address) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A store of the sector that has not been seen to leave, or whose coalescing is still open. Such a store
  // can still allocate an entry and send a merge read, so a return for the sector is not unexpected yet.
  function automatic bit queued(int slice, sector_address_t address);
    slice_lane lane = lanes[slice];
    for (int i = 0; i < lane.order_queue.size(); i++) begin
      if (lane.order_queue[i].address == address && !lane.order_queue[i].skip) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a store-in beat the block has sampled

  function automatic void record_store_in(int slice, send_item_t item, int sample_edge);
    slice_lane lane = lanes[slice];
    order_item_t order;
    key_t key;
    if (item.header[1:0] == OP_CONFIG) begin
      if (slice == 0) begin
        windows_now = apply_config(windows_now, item.data[95:0]);
        window_history.push_back('{apply_edge: sample_edge + CONFIG_HOLD, windows: windows_now});
        slice0_hold_until = sample_edge + CONFIG_HOLD + 1;
      end
      return;
    end
    touch(slice, item.header[36:2]);
    key = make_key(slice, item.header[36:2]);
    reference[key] = merge_bytes(reference[key], item.data, item.enables);
    order.address = item.header[36:2];
    order.data = item.data;
    order.enables = item.enables;
    order.full = (item.enables == '1);
    order.sample_edge = sample_edge;
    order.earliest_match = (slice == 0) ? slice0_hold_until : 0;
    order.skip = 1'b0;
    order.optional = 1'b0;
    order.probe = item.probe;
    lane.order_queue.push_back(order);
  endfunction

  // reset of the whole L2 port

  function automatic void clear_link_state();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      store_credits[s] = 0;
      load_credits[s] = 0;
      merge_credits[s] = 0;
      l2_owed[s] = 0;
      crossbar_owed[s] = 0;
    end
  endfunction

  function automatic void leave_reset();
    slice_lane lane;
    key_t key;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      while (lane.l2_fifo.size() > 0) begin
        l2_beat_t beat;
        beat = lane.l2_fifo[0];
        void'(lane.l2_fifo.pop_front());
        if (beat.header[1:0] == OP_WRITE || beat.header[1:0] == OP_MERGED_WRITE) begin
          memory[make_key(s, beat.header[36:2])] = '{class_code: beat.header[38:37], format: beat.header[40:39],
                                                     beat: beat.data};
        end
      end
      lane.order_queue.delete();
      lane.merge_jobs.delete();
      lane.load_jobs.delete();
      lane.load_expect.delete();
      l2_occupied[s] = 0;
      l2_given[s] = 0;
      l2_received[s] = 0;
      l2_owed[s] = l2_capacity[s];
      crossbar_given[s] = 0;
      crossbar_received[s] = 0;
      crossbar_owed[s] = crossbar_capacity[s];
      store_credits[s] = 0;
      load_credits[s] = 0;
      merge_credits[s] = 0;
      first_store_edge[s] = 0;
      first_load_edge[s] = 0;
    end
    stage.delete();
    l2_merge_open.delete();
    if (memory.first(key)) begin
      do begin
        reference[key] = memory_data(key);
      end while (memory.next(key));
    end
    windows_now = reset_windows();
    window_history.delete();
    window_history.push_back('{apply_edge: -1000000, windows: windows_now});
    slice0_hold_until = 0;
  endfunction

  // edge bookkeeping

  function automatic bit neighbours_live(int edge_number);
    return reset_low_left == 0 && edge_number >= reset_release_edge + CREDIT_START + 1;
  endfunction

  function automatic bit outputs_quiet(int edge_number);
    return edge_number >= reset_low_edge + 5 && (reset_low_left > 0 || edge_number <= reset_release_edge + CREDIT_START + 1);
  endfunction

  // The slice logic is reset at edge L+4 and its credit lines pass one more station in the top, so a
  // credit pulse may still be sampled at L+5.
  function automatic bit credits_quiet(int edge_number);
    return edge_number >= reset_low_edge + 6 && (reset_low_left > 0 || edge_number <= reset_release_edge + CREDIT_START);
  endfunction

  function automatic bit measuring(int edge_number);
    return edge_number >= measure_start && edge_number < measure_end;
  endfunction

  // drive the pins sampled at edge t

  task automatic drive_reset(int t);
    if (reset_request > 0) begin
      reset_low_left = reset_request;
      reset_request = 0;
      reset_low_edge = t;
      clear_link_state();
    end
    if (reset_low_left > 0) begin
      rst_n = 1'b0;
      reset_low_left--;
      if (reset_low_left == 0) begin
        reset_release_edge = t + 1;
      end
    end else begin
      rst_n = 1'b1;
    end
    if (t == reset_release_edge) begin
      leave_reset();
      resets_done++;
    end
  endtask

  task automatic drive_store_in(int s, int t);
    slice_lane lane = lanes[s];
    send_item_t item;
    bit send;
    n_st_valid[s] = 1'b0;
    if (!neighbours_live(t) || lane.store_queue.size() == 0) begin
      return;
    end
    item = lane.store_queue[0];
    send = 1'b0;
    if (item.at_edge > 0) begin
      if (t >= item.at_edge) begin
        if (t > item.at_edge || store_credits[s] == 0) begin
          fail($sformatf("slice %0d: store scheduled for edge %0d could not be sent (credits %0d)", s, item.at_edge,
                         store_credits[s]));
        end
        send = store_credits[s] > 0;
      end
    end else begin
      send = store_credits[s] > 0 && $urandom_range(0, 99) < store_send_percent[s];
    end
    if (!send) begin
      return;
    end
    void'(lane.store_queue.pop_front());
    store_credits[s]--;
    n_st_valid[s] = 1'b1;
    n_st_data[s*256 +: 256] = item.data;
    n_st_be[s*32 +: 32] = item.enables;
    n_st_hdr[s*48 +: 48] = item.header;
    stores_sent[s]++;
    if (first_store_edge[s] == 0) begin
      first_store_edge[s] = t;
    end
    if (measuring(t) && item.header[1:0] != OP_CONFIG && item.enables != '1) begin
      measured_partials[s]++;
    end
    record_store_in(s, item, t);
  endtask

  task automatic run_l2(int s, int t);
    slice_lane lane = lanes[s];
    l2_beat_t beat;
    key_t key;
    if (lane.l2_fifo.size() == 0 || l2_hold[s] || $urandom_range(0, 99) >= l2_drain_percent[s]) begin
      return;
    end
    beat = lane.l2_fifo[0];
    // This L2 keeps a merge credit for every return that it owes, so a merge read waits at its buffer head
    // until a merge credit is free.
    if (beat.header[1:0] == OP_MERGE_READ && l2_merge_wait[s] && merge_credits[s] <= lane.merge_jobs.size()) begin
      return;
    end
    void'(lane.l2_fifo.pop_front());
    key = make_key(s, beat.header[36:2]);
    if (beat.header[1:0] == OP_MERGE_READ) begin
      touch(s, beat.header[36:2]);
      l2_merge_open[key] = 1'b1;
      lane.merge_jobs.push_back('{address: beat.header[36:2], ready_edge: t + merge_delay[s], unexpected: 1'b0,
                                  holds_credit: !l2_early_credit[s]});
      // an L2 that frees the buffer slot of a merge read as it takes it returns the credit now
      if (l2_early_credit[s]) begin
        l2_occupied[s]--;
        l2_owed[s]++;
      end
    end else begin
      memory[key] = '{class_code: beat.header[38:37], format: beat.header[40:39], beat: beat.data};
      if (beat.header[1:0] == OP_MERGED_WRITE) begin
        l2_merge_open.delete(key);
      end
      l2_occupied[s]--;
      l2_owed[s]++;
    end
  endtask

  task automatic drive_load_in(int s, int t);
    slice_lane lane = lanes[s];
    bit merge_ready;
    int load_index;
    n_ld_credit[s] = 1'b0;
    s_st_credit[s] = 1'b0;
    s_ld_valid[s] = 1'b0;
    if (!neighbours_live(t)) begin
      return;
    end

    // credits to the block
    if (l2_owed[s] > 0) begin
      s_st_credit[s] = 1'b1;
      l2_owed[s]--;
      l2_given[s]++;
    end
    if (crossbar_owed[s] > 0 && !crossbar_hold[s]) begin
      n_ld_credit[s] = 1'b1;
      crossbar_owed[s]--;
      crossbar_given[s]++;
    end

    // merge returns and load returns
    merge_ready = lane.merge_jobs.size() > 0 && merge_credits[s] > MERGE_CREDITS - merge_use_limit[s] &&
                  lane.merge_jobs[0].ready_edge <= t &&
                  (!merge_hold[s] || t == merge_release_edge[s]);
    load_index = -1;
    if (load_credits[s] > 0 && $urandom_range(0, 99) < load_send_percent[s]) begin
      for (int i = 0; i < lane.load_jobs.size() && i < 8; i++) begin
        if (lane.load_jobs[i].ready_edge <= t && !l2_merge_open.exists(make_key(s, lane.load_jobs[i].address))) begin
          load_index = i;
          break;
        end
      end
    end
    if (merge_ready && (load_index < 0 || merge_hold[s] || $urandom_range(0, 1) == 0)) begin
      merge_job_t job;
      key_t key;
      job = lane.merge_jobs[0];
      void'(lane.merge_jobs.pop_front());
      key = make_key(s, job.address);
      touch(s, job.address, 1'b0);
      s_ld_valid[s] = 1'b1;
      s_ld_hdr[s*40 +: 40] = load_in_header(job.address, memory[key].class_code, memory[key].format, 1'b1);
      s_ld_data[s*256 +: 256] = memory[key].beat;
      merge_credits[s]--;
      merge_returns_sent[s]++;
      merge_return_edge[s] = t;
      if (first_load_edge[s] == 0) begin
        first_load_edge[s] = t;
      end
      if (job.unexpected) begin
        unexpected_sent[s]++;
      end else begin
        if (job.holds_credit) begin
          l2_occupied[s]--;
          l2_owed[s]++;
        end
        if (stage.exists(key)) begin
          stage[key].returned = 1'b1;
          stage[key].old_data = memory_data(key);
        end else begin
          fail($sformatf("slice %0d: merge read of %h has no staged entry in the scoreboard", s, job.address));
        end
      end
    end else if (load_index >= 0) begin
      load_job_t job;
      key_t key;
      job = lane.load_jobs[load_index];
      lane.load_jobs.delete(load_index);
      key = make_key(s, job.address);
      touch(s, job.address);
      s_ld_valid[s] = 1'b1;
      s_ld_hdr[s*40 +: 40] = load_in_header(job.address, memory[key].class_code, memory[key].format, 1'b0);
      s_ld_data[s*256 +: 256] = memory[key].beat;
      load_credits[s]--;
      if (first_load_edge[s] == 0) begin
        first_load_edge[s] = t;
      end
      lane.load_expect.push_back('{header: load_out_header(job.address, memory[key].format), data: memory_data(key),
                                 send_edge: t, probe: job.probe});
      if (quiescent(s, job.address)) begin
        if (memory_data(key) != reference[key]) begin
          fail($sformatf("slice %0d: L2 holds %h for sector %h, stores give %h", s, memory_data(key), job.address,
                         reference[key]));
        end
      end else if (job.check_reference) begin
        fail($sformatf("slice %0d: load of %h returned while a store to it is still in flight", s, job.address));
      end
    end
  endtask

  // pins sampled at edge t

  task automatic sample_slice(int s, int t);
    slice_lane lane = lanes[s];
    logic [47:0] store_header;
    sector_data_t store_data;
    if (t < 7) begin
      return;
    end

    if (credits_quiet(t)) begin
      if (n_st_credit[s] || s_ld_credit[s] || s_ld_merge_credit[s]) begin
        fail($sformatf("slice %0d: credit pulse (store in %b, load %b, merge %b) at edge L+%0d, reset sampled low from edge L = %0d",
                       s, n_st_credit[s], s_ld_credit[s], s_ld_merge_credit[s], t - reset_low_edge, reset_low_edge));
      end
    end
    if (outputs_quiet(t)) begin
      if (s_st_valid[s] || n_ld_valid[s]) begin
        fail($sformatf("slice %0d: beat sent during or right after reset", s));
      end
    end
    if (reset_low_left == 0 && t >= reset_release_edge + CREDIT_START + 1 && t <= reset_release_edge + CREDIT_START + 8) begin
      if (!n_st_credit[s] || !s_ld_credit[s]) begin
        fail($sformatf("slice %0d: missing first credits at edge E0+%0d (store in %b, load in %b)", s,
                       t - reset_release_edge, n_st_credit[s], s_ld_credit[s]));
      end
      if (t <= reset_release_edge + CREDIT_START + 4 && !s_ld_merge_credit[s]) begin
        fail($sformatf("slice %0d: missing first merge credit at edge E0+%0d", s, t - reset_release_edge));
      end
    end

    if (neighbours_live(t)) begin
      if (n_st_credit[s]) begin
        store_credits[s]++;
        if (store_credits[s] > STORE_CREDITS) begin
          fail($sformatf("slice %0d: store-in credits exceed %0d", s, STORE_CREDITS));
        end
      end
      if (s_ld_credit[s]) begin
        load_credits[s]++;
        if (load_credits[s] > LOAD_CREDITS) begin
          fail($sformatf("slice %0d: load-in credits exceed %0d", s, LOAD_CREDITS));
        end
      end
      if (s_ld_merge_credit[s]) begin
        merge_credits[s]++;
        if (merge_credits[s] > MERGE_CREDITS) begin
          fail($sformatf("slice %0d: merge credits exceed %0d", s, MERGE_CREDITS));
        end
      end
    end

    if (s_st_valid[s] && !outputs_quiet(t)) begin
      store_header = s_st_hdr[s*48 +: 48];
      store_data = s_st_data[s*256 +: 256];
      l2_received[s]++;
      l2_occupied[s]++;
      last_progress_edge = t;
      if (l2_received[s] > l2_given[s]) begin
        fail($sformatf("slice %0d: store-out beat without a credit", s));
      end
      check_store_out(s, store_header, store_data, t);
      lane.l2_fifo.push_back('{header: store_header, data: store_data});
      if (measuring(t)) begin
        measured_stores[s]++;
      end
    end

    if (n_ld_valid[s] && !outputs_quiet(t)) begin
      load_expect_t expected;
      crossbar_received[s]++;
      last_progress_edge = t;
      if (crossbar_received[s] > crossbar_given[s]) begin
        fail($sformatf("slice %0d: load-out beat without a credit", s));
      end
      if (lane.load_expect.size() == 0) begin
        fail($sformatf("slice %0d: load-out beat with no load return outstanding: header %h", s, n_ld_hdr[s*40 +: 40]));
      end else begin
        expected = lane.load_expect[0];
        void'(lane.load_expect.pop_front());
        if (n_ld_hdr[s*40 +: 40] != expected.header || n_ld_data[s*256 +: 256] != expected.data) begin
          fail($sformatf("slice %0d: load-out mismatch\n  got      header %h data %h\n  expected header %h data %h", s,
                         n_ld_hdr[s*40 +: 40], n_ld_data[s*256 +: 256], expected.header, expected.data));
        end
        if (expected.probe) begin
          load_latency[s] = t - expected.send_edge;
        end
      end
      loads_seen[s]++;
      crossbar_owed[s]++;
      if (measuring(t)) begin
        measured_loads[s]++;
      end
    end
  endtask

  // cycle loop: inputs change and outputs are read at the falling edge, away from the sampling edge

  always @(negedge clk) begin
    if (started) begin
      cycle_step();
    end
  end

  task automatic cycle_step();
    slice_lane lane;
    int t;
    now_edge++;
    t = now_edge;
    drive_reset(t);
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      drive_store_in(s, t);
      run_l2(s, t);
      drive_load_in(s, t);
    end
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      sample_slice(s, t);
    end
    if (t > watchdog_edges) begin
      fail($sformatf("watchdog: run still going at edge %0d", t));
      finish_run();
    end
    if (!idle() && t - last_progress_edge > STALL_LIMIT) begin
      fail($sformatf("no beat moved for %0d cycles with work outstanding", STALL_LIMIT));
      report_outstanding();
      finish_run();
    end
    if (idle()) begin
      last_progress_edge = t;
    end
  endtask

  // drain and final checks

  function automatic bit idle();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      if (lane.store_queue.size() > 0 || lane.l2_fifo.size() > 0 || lane.merge_jobs.size() > 0 || lane.load_jobs.size() > 0 ||
          lane.load_expect.size() > 0) begin
        return 1'b0;
      end
      for (int i = 0; i < lane.order_queue.size(); i++) begin
        if (!lane.order_queue[i].skip && !lane.order_queue[i].optional) begin
          return 1'b0;
        end
      end
    end
    return stage.num() == 0;
  endfunction

  function automatic bit credits_home();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      if (store_credits[s] != STORE_CREDITS || load_credits[s] != LOAD_CREDITS || merge_credits[s] != MERGE_CREDITS) begin
        return 1'b0;
      end
      if (l2_owed[s] > 0 || (crossbar_owed[s] > 0 && !crossbar_hold[s])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_outstanding();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      $display("  slice %0d: to send %0d, in order %0d, L2 buffer %0d, merge jobs %0d, load jobs %0d, loads out %0d, credits st %0d ld %0d merge %0d, L2 given %0d received %0d",
               s, lane.store_queue.size(), lane.order_queue.size(), lane.l2_fifo.size(), lane.merge_jobs.size(),
               lane.load_jobs.size(), lane.load_expect.size(), store_credits[s], load_credits[s], merge_credits[s],
               l2_given[s], l2_received[s]);
    end
    $display("  staged entries %0d", stage.num());
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int start;
    start = now_edge;
    while (!(idle() && credits_home()) && now_edge - start < limit) begin
      @(posedge clk);
    end
    if (!(idle() && credits_home())) begin
      fail($sformatf("%s: not drained after %0d cycles", what, limit));
      report_outstanding();
    end
  endtask

  function automatic void check_memory();
    key_t key;
    int checked;
    checked = 0;
    if (reference.first(key)) begin
      do begin
        if (memory_data(key) != reference[key]) begin
          fail($sformatf("slice %0d sector %h: L2 holds %h, stores give %h", key[37:35], key[34:0], memory_data(key),
                         reference[key]));
        end
        checked++;
      end while (reference.next(key));
    end
    $display("memory check: %0d sectors", checked);
  endfunction

  task automatic finish_run();
    slice_lane lane;
    int total_writes;
    int total_merges;
    int total_loads;
    int total_coalesced;
    total_writes = 0;
    total_merges = 0;
    total_loads = 0;
    total_coalesced = 0;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      total_writes += writes_seen[s];
      total_merges += merged_writes_seen[s];
      total_loads += loads_seen[s];
      total_coalesced += coalesced_seen[s];
    end
    $display("run %s: %0d edges, %0d resets, %0d writes, %0d merged writes, %0d coalesced, %0d loads", test_name,
             now_edge, resets_done, total_writes, total_merges, total_coalesced, total_loads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic end_run(int limit);
    wait_idle(limit, "end of run");
    check_memory();
    finish_run();
  endtask

  // stimulus helpers

  function automatic logic [47:0] store_header(sector_address_t address);
    /*verilator no_inline_task*/
    logic [47:0] header;
    header = '0;
    header[36:2] = address;
    header[47:37] = 11'($urandom());
    if ($urandom_range(0, 15) == 0) begin
      header[1:0] = 2'($urandom_range(1, 2));
    end
    return header;
  endfunction

  task automatic push_store(int s, sector_address_t address, sector_data_t data, byte_enable_t enables,
                            int at_edge = 0, logic probe = 1'b0);
    slice_lane lane = lanes[s];
    lane.store_queue.push_back('{header: store_header(on_slice(s, address)), data: data, enables: enables, at_edge: at_edge,
                               probe: probe});
  endtask

  task automatic push_config(int s, logic [95:0] fields, int at_edge = 0);
    slice_lane lane = lanes[s];
    logic [47:0] header;
    header = {11'($urandom()), 35'($urandom()), OP_CONFIG};
    lane.store_queue.push_back('{header: header, data: {160'b0, fields}, enables: $urandom(), at_edge: at_edge,
                               probe: 1'b0});
  endtask

  task automatic push_window(int index, logic enable, logic [1:0] format, sector_address_t base, sector_address_t limit);
    push_config(0, encode_config(4'(index), enable, format, base, limit));
  endtask

  task automatic push_load(int s, sector_address_t address, int delay = 0, logic check = 1'b0, logic probe = 1'b0);
    slice_lane lane = lanes[s];
    lane.load_jobs.push_back('{address: on_slice(s, address), ready_edge: now_edge + delay, check_reference: check, probe: probe});
  endtask

  // standard windows: E4M3, E5M2, BF16, format none, then unwindowed space
  localparam sector_address_t REGION_BASE = 35'h0_1000;
  localparam sector_address_t REGION_SIZE = 35'h400;
  localparam sector_address_t UNUSED_BASE = 35'h4_0000;

  task automatic standard_windows();
    push_window(0, 1'b1, FORMAT_E4M3, REGION_BASE, REGION_BASE + REGION_SIZE);
    push_window(1, 1'b1, FORMAT_E5M2, REGION_BASE + REGION_SIZE, REGION_BASE + 2 * REGION_SIZE);
    push_window(2, 1'b1, FORMAT_BF16, REGION_BASE + 2 * REGION_SIZE, REGION_BASE + 3 * REGION_SIZE);
    push_window(3, 1'b1, FORMAT_NONE, REGION_BASE + 3 * REGION_SIZE, REGION_BASE + 4 * REGION_SIZE);
  endtask

  function automatic sector_address_t random_address();
    /*verilator no_inline_task*/
    return REGION_BASE + 35'($urandom_range(0, 5 * REGION_SIZE - 1));
  endfunction

  task automatic push_unexpected(int s, sector_address_t address);
    slice_lane lane = lanes[s];
    lane.merge_jobs.push_back('{address: on_slice(s, address), ready_edge: 0, unexpected: 1'b1, holds_credit: 1'b0});
  endtask

  function automatic logic [1:0] region_format(sector_address_t address);
    /*verilator no_inline_task*/
    case ((address - REGION_BASE) / REGION_SIZE)
      0: return FORMAT_E4M3;
      1: return FORMAT_E5M2;
      2: return FORMAT_BF16;
      default: return FORMAT_NONE;
    endcase
  endfunction

  task automatic push_random_full(int s);
    sector_address_t address;
    logic [1:0] format;
    address = random_address();
    format = region_format(address);
    if (format == FORMAT_NONE) begin
      format = random_format();
    end
    push_store(s, address, random_sector(format, $urandom_range(0, 3)), '1);
  endtask

  task automatic push_random_partial(int s, sector_address_t address);
    push_store(s, address, random_sector(region_format(address), $urandom_range(0, 3)), random_partial_enables());
  endtask

  function automatic sector_address_t recent_or_new(int s, int percent_recent);
    slice_lane lane = lanes[s];
    if (lane.touched.size() > 0 && $urandom_range(0, 99) < percent_recent) begin
      return lane.touched[lane.touched.size() - 1 - $urandom_range(0, (lane.touched.size() > 4) ? 3 : lane.touched.size() - 1)];
    end
    return random_address();
  endfunction

  task automatic push_random_mix(int s, int partial_percent, int load_percent);
    if ($urandom_range(0, 99) < partial_percent) begin
      push_random_partial(s, recent_or_new(s, 30));
    end else begin
      push_random_full(s);
    end
    if ($urandom_range(0, 99) < load_percent) begin
      push_load(s, recent_or_new(s, 50));
    end
  endtask

  task automatic settle_after_reset();
    while (now_edge < reset_release_edge + 2 * CREDIT_START + 4 || reset_low_left > 0) begin
      @(posedge clk);
    end
  endtask

  // sector of slice s in staging set `set`, taken from the 512-sector block `block` (address bits [34:9]);
  // bits [8:5] and [1:0] make up the first chunk of the set index
  function automatic sector_address_t sector_in_set(int slice, logic [25:0] block, logic [5:0] set);
    /*verilator no_inline_task*/
    sector_address_t address;
    logic [5:0] low;
    address = {block, 4'b0000, 3'(slice), 2'b00};
    low = set ^ staging_set(address);
    address[8:5] = low[5:2];
    address[1:0] = low[1:0];
    return address;
  endfunction

  task automatic wait_config_applied();
    while (lanes[0].store_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_edges(CONFIG_HOLD + 4);
  endtask

  function automatic string format_offsets(int edges [SLICES], int base);
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) begin
      text = {text, (s == 0) ? "" : " ", (edges[s] < 0) ? "-" : $sformatf("%0d", edges[s] - base)};
    end
    return text;
  endfunction

  // Window broadcast at the pins. Window 0 changes at edge E+K, and on every slice but slice 0 the
  // stores sampled at E+K-3 to E+K+3 go out uncontended, so the first one with the new format must
  // be the one sampled at E+K on each of them. Slice 0 carries the write: its store sampled at E-1
  // keeps the old window, and the one at E+1 takes the new one and leaves no earlier than the
  // others' first new-window store.
  task automatic broadcast_edges(sector_address_t window_base);
    slice_lane lane;
    window_table_t old_windows;
    window_table_t new_windows;
    logic [95:0] fields;
    int config_edge;
    int apply_edge;
    int change_edge [SLICES];
    push_window(0, 1'b1, FORMAT_E4M3, window_base, window_base + 35'h100);
    wait_config_applied();
    for (int round = 0; round < 4; round++) begin
      wait_idle(500, "before a broadcast round");
      case (round)
        0: fields = encode_config(4'd0, 1'b1, FORMAT_BF16, window_base, window_base + 35'h100);
        1: fields = encode_keep(4'd0, 1'b0);
        2: fields = encode_keep(4'd0, 1'b1);
        default: fields = encode_config(4'd0, 1'b1, FORMAT_E5M2, window_base, window_base + 35'h100);
      endcase
      old_windows = windows_now;
      new_windows = apply_config(old_windows, fields);
      config_edge = now_edge + 12;
      apply_edge = config_edge + CONFIG_HOLD;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        lane.probes.delete();
        if (s == 0) begin
          push_store(0, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_E4M3, 0), '1, config_edge - 1,
                     1'b1);
          push_config(0, fields, config_edge);
          push_store(0, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_BF16, 0), '1, config_edge + 1,
                     1'b1);
        end else begin
          for (int t = apply_edge - 3; t <= apply_edge + 3; t++) begin
            push_store(s, window_base + 35'($urandom_range(0, 255)), random_sector(2'($urandom_range(1, 3)), 0), '1, t,
                       1'b1);
          end
        end
      end
      wait_idle(500, "broadcast round");

      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        change_edge[s] = -1;
        if (lane.probes.size() != ((s == 0) ? 2 : 7)) begin
          fail($sformatf("broadcast round %0d, slice %0d: %0d of its stores went out", round, s, lane.probes.size()));
          continue;
        end
        for (int i = 0; i < lane.probes.size(); i++) begin
          probe_record_t probe;
          bit is_new;
          probe = lane.probes[i];
          if (probe.format == lookup_format(new_windows, probe.address)) begin
            is_new = 1'b1;
          end else if (probe.format == lookup_format(old_windows, probe.address)) begin
            is_new = 1'b0;
          end else begin
            fail($sformatf("broadcast round %0d, slice %0d: store sampled at E+%0d used format %0d, neither window's", round,
                           s, probe.sample_edge - config_edge, probe.format));
            continue;
          end
          if (s != 0 && probe.out_edge - probe.sample_edge != STORE_LATENCY) begin
            fail($sformatf("broadcast round %0d, slice %0d: store sampled at E+%0d took %0d cycles, not %0d", round, s,
                           probe.sample_edge - config_edge, probe.out_edge - probe.sample_edge, STORE_LATENCY));
          end
          if (is_new && change_edge[s] < 0) begin
            change_edge[s] = (s == 0) ? probe.out_edge - STORE_LATENCY : probe.sample_edge;
          end
          if (!is_new && change_edge[s] >= 0) begin
            fail($sformatf("broadcast round %0d, slice %0d: store sampled at E+%0d used the old window after a new one",
                           round, s, probe.sample_edge - config_edge));
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (change_edge[s] < 0) begin
          fail($sformatf("broadcast round %0d, slice %0d: no store saw the write applied at E+%0d", round, s, CONFIG_HOLD));
        end else if (s == 0 ? change_edge[s] < apply_edge : change_edge[s] != apply_edge) begin
          fail($sformatf("broadcast round %0d, slice %0d: the write took effect for the store sampled at E+%0d, expected E+%0d",
                         round, s, change_edge[s] - config_edge, CONFIG_HOLD));
        end
      end
      $display("broadcast round %0d: write sampled at edge %0d, first store with it per slice at E+%s", round, config_edge,
               format_offsets(change_edge, config_edge));
    end
  endtask

  // window sweep: sixteen windows of 64 sectors each, window w in slot w, or in slot 15 - w when reversed
  localparam sector_address_t SWEEP_BASE = 35'h2_0000;
  localparam sector_address_t SWEEP_SIZE = 35'h40;

  function automatic sector_address_t sweep_base(int window, bit reversed);
    /*verilator no_inline_task*/
    int slot;
    slot = reversed ? WINDOW_COUNT - 1 - window : window;
    return SWEEP_BASE + 35'(slot) * SWEEP_SIZE;
  endfunction

  function automatic sector_address_t sweep_address(int window, bit reversed);
    /*verilator no_inline_task*/
    return sweep_base(window, reversed) + 35'($urandom_range(0, 63));
  endfunction

  task automatic store_each_window(int full_count, bit partial, bit reversed);
    for (int w = 0; w < WINDOW_COUNT; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        sector_address_t address;
        logic [1:0] format;
        for (int i = 0; i < full_count; i++) begin
          address = sweep_address(w, reversed);
          format = lookup_format(windows_now, on_slice(s, address));
          if (format == FORMAT_NONE || $urandom_range(0, 3) == 0) begin
            format = random_format();
          end
          push_store(s, address, random_sector(format, $urandom_range(0, 3)), '1);
        end
        if (partial) begin
          address = sweep_address(w, reversed);
          push_store(s, address, random_sector(random_format(), $urandom_range(0, 3)), random_partial_enables());
        end
      end
    end
  endtask

  // Every window index gets every format over four rounds, by whole writes and then by keep writes that
  // take format and range from the top's table. Every slice stores into every window after each step.
  task automatic sweep_windows();
    for (int round = 0; round < 4; round++) begin
      bit reversed;
      reversed = round % 2 == 1;
      for (int w = 0; w < WINDOW_COUNT; w++) begin
        push_window(w, 1'b1, 2'((w + round) % 4), sweep_base(w, reversed), sweep_base(w, reversed) + SWEEP_SIZE);
      end
      wait_config_applied();
      store_each_window(2, 1'b1, reversed);
      wait_idle(1500, "window sweep, whole writes");

      // keep writes in a different index order each round
      for (int i = 0; i < WINDOW_COUNT; i++) begin
        push_config(0, encode_keep(4'((7 * i + round) % WINDOW_COUNT), 1'b0));
      end
      wait_config_applied();
      store_each_window(1, 1'b0, reversed);
      wait_idle(1500, "window sweep, windows kept off");
      for (int i = 0; i < WINDOW_COUNT; i++) begin
        push_config(0, encode_keep(4'((5 * i + round) % WINDOW_COUNT), 1'b1));
      end
      wait_config_applied();
      store_each_window(2, 1'b1, reversed);
      wait_idle(1500, "window sweep, windows kept on");
    end
  endtask

  // Set sweep: on every slice, partial stores allocate both ways of all 64 sets while merge returns are
  // held, a store coalesces into every entry, and a third sector waits at a full set. The L2 frees the
  // buffer slot of a merge read as it takes it, so 128 merge reads can be open at once. Returns then come
  // in a shuffled order, so each set sees both orders, some with a second return right behind that must
  // be dropped. Every freed sector then gets a merge return that must be dropped, and a full and a partial
  // store that must find no entry.
  task automatic sweep_sets();
    slice_lane lane;
    sector_address_t sectors [SLICES][2*64];
    int reads_before [SLICES];
    int start;
    bit settled;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      l2_early_credit[s] = 1'b1;
      merge_hold[s] = 1'b1;
      merge_release_edge[s] = 0;
      reads_before[s] = merge_reads_seen[s];
      for (int set = 0; set < 64; set++) begin
        int first;
        int second;
        first = $urandom_range(8, 17);
        second = 8 + (first - 8 + $urandom_range(1, 9)) % 10;
        sectors[s][set] = sector_in_set(s, 26'(first), 6'(set));
        sectors[s][64 + set] = sector_in_set(s, 26'(second), 6'(set));
      end
      for (int e = 0; e < 128; e++) begin
        push_random_partial(s, sectors[s][e]);
      end
      for (int e = 0; e < 128; e++) begin
        int entry;
        entry = (e * 37 + s) % 128;
        if ($urandom_range(0, 1) == 0) begin
          push_random_partial(s, sectors[s][entry]);
        end else begin
          push_store(s, sectors[s][entry], random_sector(region_format(sectors[s][entry]), $urandom_range(0, 3)), '1);
        end
      end
      begin
        int set;
        int third;
        set = $urandom_range(0, 63);
        third = 8;
        while (sectors[s][set][34:9] == 26'(third) || sectors[s][64 + set][34:9] == 26'(third)) begin
          third++;
        end
        push_random_partial(s, sector_in_set(s, 26'(third), 6'(set)));
      end
    end

    // everything but the third sector is taken while the returns are held
    start = now_edge;
    settled = 1'b0;
    while (!settled && now_edge - start < 2000) begin
      settled = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        settled &= lane.store_queue.size() == 0 && store_credits[s] == STORE_CREDITS - 1 &&
                   merge_reads_seen[s] - reads_before[s] == 128;
      end
      @(posedge clk);
    end
    wait_edges(40);
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      if (lane.store_queue.size() != 0 || store_credits[s] != STORE_CREDITS - 1 ||
          merge_reads_seen[s] - reads_before[s] != 128) begin
        fail($sformatf("slice %0d: with 128 entries pending, %0d merge reads left, %0d stores unsent, %0d store-in credits held; expected 128, 0 and %0d",
                       s, merge_reads_seen[s] - reads_before[s], lane.store_queue.size(), store_credits[s],
                       STORE_CREDITS - 1));
      end
    end

    // shuffled returns, some with a second return right behind
    for (int s = 0; s < SLICES; s++) begin
      merge_job_t jobs[$];
      lane = lanes[s];
      jobs = lane.merge_jobs;
      for (int i = jobs.size() - 1; i > 0; i--) begin
        int j;
        merge_job_t swap;
        j = $urandom_range(0, i);
        swap = jobs[i];
        jobs[i] = jobs[j];
        jobs[j] = swap;
      end
      lane.merge_jobs.delete();
      for (int i = 0; i < jobs.size(); i++) begin
        lane.merge_jobs.push_back(jobs[i]);
        if ($urandom_range(0, 3) == 0) begin
          lane.merge_jobs.push_back('{address: jobs[i].address, ready_edge: 0, unexpected: 1'b1, holds_credit: 1'b0});
        end
      end
      merge_hold[s] = 1'b0;
    end
    wait_idle(3000, "set sweep merges");

    // freed entries keep their tags: a return to each must be dropped, then stores must find no entry
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 128; e++) begin
        push_unexpected(s, sectors[s][e]);
      end
    end
    wait_idle(2000, "set sweep, returns to freed entries");
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 128; e++) begin
        push_store(s, sectors[s][e], random_sector(region_format(sectors[s][e]), $urandom_range(0, 3)), '1);
        push_random_partial(s, sectors[s][e]);
      end
    end
    wait_idle(3000, "set sweep, stores to freed entries");
    for (int s = 0; s < SLICES; s++) begin
      l2_early_credit[s] = 1'b0;
    end
  endtask

  // tests

  task automatic test_workload();
    slice_lane lane;
    int start;
    int slowest_store;
    int slowest_load;
    int largest_store;
    int largest_load;
    int smallest_store;
    int smallest_load;
    int spread;
    int total_stores;
    int total_loads;
    int window_cycles;

    // windows first, then one store and one load return per slice into empty pipes
    standard_windows();
    wait_edges(40);
    start = now_edge + 4;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      push_store(s, REGION_BASE + 35'(s), random_sector(FORMAT_E4M3, 0), '1, start, 1'b1);
      push_load(s, REGION_BASE + 35'(64 + s), start - now_edge, 1'b0, 1'b1);
      store_latency[s] = -1;
      load_latency[s] = -1;
    end
    wait_edges(30);

    // sustained traffic with a measurement window after warm-up
    measure_start = now_edge + 200;
    measure_end = measure_start + 1000;
    while (now_edge < measure_end + 10) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        while (lane.store_queue.size() < 12) begin
          push_random_full(s);
        end
        while (lane.load_jobs.size() < 12) begin
          push_load(s, random_address());
        end
      end
      @(posedge clk);
    end
    wait_idle(2000, "workload drain");

    window_cycles = measure_end - measure_start;
    total_stores = 0;
    total_loads = 0;
    slowest_store = measured_stores[0];
    slowest_load = measured_loads[0];
    largest_store = store_latency[0];
    largest_load = load_latency[0];
    smallest_store = store_latency[0];
    smallest_load = load_latency[0];
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      slowest_store = (measured_stores[s] < slowest_store) ? measured_stores[s] : slowest_store;
      slowest_load = (measured_loads[s] < slowest_load) ? measured_loads[s] : slowest_load;
      largest_store = (store_latency[s] > largest_store) ? store_latency[s] : largest_store;
      largest_load = (load_latency[s] > largest_load) ? load_latency[s] : largest_load;
      smallest_store = (store_latency[s] < smallest_store) ? store_latency[s] : smallest_store;
      smallest_load = (load_latency[s] < smallest_load) ? load_latency[s] : smallest_load;
      total_stores += measured_stores[s];
      total_loads += measured_loads[s];
      $display("slice %0d: store latency %0d, load latency %0d, stores %0d, loads %0d in %0d cycles", s,
               store_latency[s], load_latency[s], measured_stores[s], measured_loads[s], window_cycles);
      if (measured_stores[s] < window_cycles || measured_loads[s] < window_cycles) begin
        fail($sformatf("slice %0d: %0d stores and %0d loads in %0d cycles, below one beat a cycle", s, measured_stores[s],
                       measured_loads[s], window_cycles));
      end
      if (store_latency[s] != STORE_LATENCY || load_latency[s] != LOAD_LATENCY) begin
        fail($sformatf("slice %0d: uncontended latency store %0d load %0d, the interface gives %0d and %0d", s,
                       store_latency[s], load_latency[s], STORE_LATENCY, LOAD_LATENCY));
      end
    end
    spread = largest_store - smallest_store;
    if (largest_load - smallest_load > spread) begin
      spread = largest_load - smallest_load;
    end
    if (smallest_store < 0 || smallest_load < 0) begin
      largest_store = (smallest_store < 0) ? 999 : largest_store;
      largest_load = (smallest_load < 0) ? 999 : largest_load;
      spread = 999;
    end
    // per slice: the slowest slice; the block: all slices together
    $display("FIGURE store_bytes_per_cycle_per_slice %0.2f", 32.0 * slowest_store / window_cycles);
    $display("FIGURE load_bytes_per_cycle_per_slice %0.2f", 32.0 * slowest_load / window_cycles);
    $display("FIGURE store_bytes_per_cycle %0.2f", 32.0 * total_stores / window_cycles);
    $display("FIGURE load_bytes_per_cycle %0.2f", 32.0 * total_loads / window_cycles);
    $display("FIGURE store_latency_cycles %0d", largest_store);
    $display("FIGURE load_latency_cycles %0d", largest_load);
    $display("FIGURE latency_spread_cycles %0d", spread);
  endtask

  task automatic test_partial();
    slice_lane lane;
    int slowest;
    standard_windows();
    wait_edges(30);

    // two halves of a sector in consecutive cycles, then runs to one sector
    for (int s = 0; s < SLICES; s++) begin
      sector_address_t address;
      lane = lanes[s];
      address = random_address();
      push_store(s, address, random_sector(FORMAT_E4M3, 2), 32'h0000_ffff);
      push_store(s, address, random_sector(FORMAT_E4M3, 2), 32'hffff_0000);
      address = random_address();
      for (int i = 0; i < 6; i++) begin
        push_random_partial(s, address);
      end
      address = random_address();
      push_store(s, address, random_sector(FORMAT_E4M3, 2), 32'h0000_00ff << (8 * (s % 4)));
      push_store(s, address, random_sector(FORMAT_BF16, 0), '1);
      push_store(s, address, random_sector(FORMAT_E4M3, 2), 32'h0f0f_0f0f);
    end
    wait_idle(1500, "partial runs");

    // sustained partial stores, some to recent sectors so that they coalesce
    measure_start = now_edge + 150;
    measure_end = measure_start + 600;
    while (now_edge < measure_end) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        while (lane.store_queue.size() < 12) begin
          push_random_partial(s, recent_or_new(s, 25));
        end
      end
      @(posedge clk);
    end
    wait_idle(3000, "partial drain");
    slowest = measured_partials[0];
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      $display("slice %0d: %0d partial stores in %0d cycles", s, measured_partials[s], measure_end - measure_start);
      slowest = (measured_partials[s] < slowest) ? measured_partials[s] : slowest;
    end
    $display("FIGURE partial_stores_per_cycle %0.3f", real'(slowest) / (measure_end - measure_start));
  endtask

  task automatic test_config();
    slice_lane lane;
    int edge_config;
    sector_address_t window_base;
    window_base = REGION_BASE;
    push_window(0, 1'b1, FORMAT_E4M3, window_base, window_base + 35'h100);
    wait_edges(30);

    // K rule on slice 0: the store right behind the write must see it
    for (int round = 0; round < 6; round++) begin
      logic [1:0] format;
      format = 2'((round % 3) + 1);
      push_window(0, 1'b1, format, window_base, window_base + 35'h100);
      push_store(0, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_E4M3, 0), '1);
      push_store(0, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_BF16, 0), '1);
      wait_edges($urandom_range(0, 12));
    end
    wait_idle(500, "config on slice 0");

    // K rule on the other slices: stores every cycle around the edge at which the write applies
    for (int round = 0; round < 4; round++) begin
      edge_config = now_edge + 20;
      push_config(0, encode_config(4'd0, 1'b1, 2'(((round + 1) % 3) + 1), window_base, window_base + 35'h100), edge_config);
      for (int i = 0; i < 26; i++) begin
        for (int s = 1; s < SLICES; s++) begin
          lane = lanes[s];
          push_store(s, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_E4M3, 0), '1);
        end
        @(posedge clk);
      end
      wait_idle(500, "config on other slices");
    end

    // the cycle at which the write takes effect, slice by slice
    broadcast_edges(window_base);

    // priority, exact bounds (slice 0 sees base - 1, base, limit - 1 and limit), keep writes and disable
    push_window(0, 1'b1, FORMAT_E4M3, window_base + 35'h1, window_base + 35'h102);
    push_window(1, 1'b1, FORMAT_BF16, window_base + 35'h80, window_base + 35'h180);
    push_window(5, 1'b1, FORMAT_E5M2, window_base + 35'h18c, window_base + 35'h18d);
    for (int i = 0; i < 60; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        sector_address_t address;
        lane = lanes[s];
        case ($urandom_range(0, 6))
          0: address = window_base;
          1: address = window_base + 35'h1;
          2: address = window_base + 35'h101;
          3: address = window_base + 35'h102;
          4: address = window_base + 35'h18c;
          5: address = window_base + 35'h17f;
          default: address = window_base + 35'($urandom_range(0, 35'h1ff));
        endcase
        push_store(s, address, random_sector(2'($urandom_range(1, 3)), $urandom_range(0, 1)), '1);
      end
      case (i)
        15: push_config(0, encode_keep(4'd0, 1'b0));
        25: push_config(0, encode_keep(4'd0, 1'b1));
        35: push_window(0, 1'b0, FORMAT_E4M3, window_base, window_base + 35'h100);
        45: push_window(1, 1'b1, FORMAT_E4M3, 35'h7_ffff_fff0, 35'h7_ffff_ffff);
        50: push_config(0, encode_keep(4'd5, 1'b0));
        default: begin
        end
      endcase
      @(posedge clk);
    end
    wait_idle(800, "window priority");

    sweep_windows();

    // rejected beats: a reserved bit, and an enabled window whose base is not below its limit
    push_window(0, 1'b1, FORMAT_E5M2, window_base, window_base + 35'h100);
    push_window(4, 1'b0, FORMAT_BF16, window_base + 35'h100, window_base);
    begin
      logic [95:0] fields;
      fields = encode_config(4'd0, 1'b1, FORMAT_BF16, window_base, window_base + 35'h100);
      fields[78 + $urandom_range(0, 17)] = 1'b1;
      push_config(0, fields);
      fields = encode_keep(4'd0, 1'b0);
      fields[95] = 1'b1;
      push_config(0, fields);
      push_config(0, encode_config(4'd0, 1'b1, FORMAT_BF16, window_base, window_base));
      push_config(0, encode_config(4'd0, 1'b1, FORMAT_BF16, window_base + 35'h100, window_base));
      push_config(0, encode_config(4'd2, 1'b1, FORMAT_BF16, window_base + 35'h1, window_base));
      push_config(0, encode_keep(4'd4, 1'b1));
    end

    // configuration beats on other slices change no window
    for (int s = 1; s < SLICES; s++) begin
      lane = lanes[s];
      push_config(s, encode_config(4'd0, 1'b1, FORMAT_BF16, window_base, window_base + 35'h100));
      push_config(s, encode_keep(4'd0, 1'b0));
    end
    for (int i = 0; i < 30; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        push_store(s, window_base + 35'($urandom_range(0, 255)), random_sector(FORMAT_E4M3, 0), '1);
        push_random_mix(s, 20, 30);
      end
      @(posedge clk);
    end
  endtask

  task automatic test_backpressure();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int cycle = 0; cycle < 1600; cycle++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        if ($urandom_range(0, 39) == 0) begin
          l2_hold[s] = !l2_hold[s];
        end
        if ($urandom_range(0, 39) == 0) begin
          crossbar_hold[s] = !crossbar_hold[s];
        end
        if ($urandom_range(0, 99) == 0) begin
          store_send_percent[s] = $urandom_range(10, 100);
          load_send_percent[s] = $urandom_range(10, 100);
          l2_drain_percent[s] = $urandom_range(20, 100);
          merge_delay[s] = $urandom_range(0, 30);
        end
        while (lane.store_queue.size() < 6) begin
          push_random_mix(s, 25, 80);
        end
      end
      @(posedge clk);
    end
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      l2_hold[s] = 1'b0;
      crossbar_hold[s] = 1'b0;
    end
  endtask

  task automatic test_reset();
    slice_lane lane;
    for (int round = 0; round < 4; round++) begin
      standard_windows();
      wait_edges(20);

      // the last slice starts with one store-out credit, which the interface does not allow: nothing leaves
      if (round == 0) begin
        for (int i = 0; i < 10; i++) begin
          push_random_full(SLICES - 1);
        end
      end
      for (int cycle = 0; cycle < 150 + $urandom_range(0, 100); cycle++) begin
        for (int s = 0; s < SLICES - ((round == 0) ? 1 : 0); s++) begin
          lane = lanes[s];
          while (lane.store_queue.size() < 6) begin
            push_random_mix(s, 30, 60);
          end
        end
        @(posedge clk);
      end
      if (round == 0) begin
        if (writes_seen[SLICES - 1] != 0 || stores_sent[SLICES - 1] != STORE_CREDITS) begin
          fail($sformatf("slice %0d with one store-out credit: %0d writes left, %0d stores taken, expected 0 and %0d",
                         SLICES - 1, writes_seen[SLICES - 1], stores_sent[SLICES - 1], STORE_CREDITS));
        end
        l2_capacity[SLICES - 1] = 8;
      end

      // reset mid-traffic, at the minimum length except once
      reset_request = (round == 2) ? 13 : 8;
      @(posedge clk);
      while (reset_low_left > 0) begin
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        lane.store_queue.delete();
      end
      while (now_edge < reset_release_edge) begin
        @(posedge clk);
      end

      // an access in the first cycle that credits allow, on every link
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        push_random_full(s);
        push_random_partial(s, random_address());
        if (s % 2 == 1) begin
          push_unexpected(s, UNUSED_BASE + 35'($urandom_range(0, 255)));
        end else begin
          push_load(s, random_address());
        end
      end
      while (now_edge < reset_release_edge + CREDIT_START + 2) begin
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        if (first_store_edge[s] != reset_release_edge + CREDIT_START + 2 ||
            first_load_edge[s] != reset_release_edge + CREDIT_START + 2) begin
          fail($sformatf("slice %0d: first store at edge %0d and first load-in beat at %0d, expected E0+%0d = %0d", s,
                         first_store_edge[s], first_load_edge[s], CREDIT_START + 2, reset_release_edge + CREDIT_START + 2));
        end
      end
      wait_idle(600, "after reset");
    end
  endtask

  // review finding 1: F then P to one sector with store-out credits withheld then released
  task automatic test_order();
    slice_lane lane;
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        sector_address_t address;
        lane = lanes[s];
        l2_hold[s] = 1'b1;
        for (int i = 0; i < l2_capacity[s]; i++) begin
          push_random_full(s);
        end
        address = random_address();
        case (round)
          0: begin
            push_store(s, address, random_sector(FORMAT_E4M3, 2), '1);
            push_random_partial(s, address);
          end
          1: begin
            push_random_partial(s, address);
            push_store(s, address, random_sector(FORMAT_E4M3, 2), '1);
          end
          2: begin
            push_store(s, address, random_sector(FORMAT_E4M3, 2), '1);
            push_random_partial(s, address);
            push_store(s, address, random_sector(FORMAT_E4M3, 2), '1);
            push_random_partial(s, address);
          end
          default: begin
            push_random_partial(s, address);
            push_random_partial(s, address + 35'h1);
            push_store(s, address + 35'h1, random_sector(FORMAT_E4M3, 2), '1);
            push_random_partial(s, address);
          end
        endcase
      end
      wait_edges(40);
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        l2_hold[s] = 1'b0;
      end
      wait_idle(800, "order round");
    end
  endtask

  // review finding 4: a store to X in each cycle 0 to 8 after X's merge return, and one cycle before.
  // The kinds are a partial store to X, a full store to X, and a full store to another sector Y that
  // meets the merged write at classify.
  task automatic test_hazard();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      merge_hold[s] = 1'b1;
    end
    for (int round = 0; round < 30; round++) begin
      int delay;
      int kind;
      int release_edge;
      sector_address_t address [SLICES];
      sector_address_t other [SLICES];
      delay = round % 10 - 1;
      kind = round / 10;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        address[s] = random_address();
        other[s] = address[s] + 35'h40;
        if (kind == 2) begin
          push_store(s, other[s], random_sector(FORMAT_E4M3, 2), '1);
        end
        push_store(s, address[s], random_sector(FORMAT_E4M3, 2), 32'h0000_00ff);
      end
      while (1) begin
        bit ready;
        ready = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          ready &= lane.merge_jobs.size() > 0;
        end
        if (ready) begin
          break;
        end
        @(posedge clk);
      end
      release_edge = now_edge + 4;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        merge_release_edge[s] = release_edge;
        merge_return_edge[s] = 0;
        case (kind)
          0: push_store(s, address[s], random_sector(FORMAT_E4M3, 2), 32'h00ff_0000, release_edge + delay);
          1: push_store(s, address[s], random_sector(FORMAT_E4M3, 2), '1, release_edge + delay);
          default: push_store(s, other[s], random_sector(FORMAT_E4M3, 2), '1, release_edge + delay);
        endcase
      end
      while (now_edge < release_edge) begin
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        if (merge_return_edge[s] != release_edge) begin
          fail($sformatf("slice %0d: merge return meant for edge %0d went at %0d", s, release_edge, merge_return_edge[s]));
        end
      end

      // let later merge reads of this round be answered at once
      for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          merge_release_edge[s] = now_edge + 1;
        end
        @(posedge clk);
      end
      wait_idle(300, "hazard round");
    end
    hazard_every_entry(0);
    hazard_every_entry(1);
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      merge_hold[s] = 1'b0;
    end
  endtask

  // The same hazard on every staging entry of every slice. All 128 entries are allocated while the
  // returns are held, then the returns go one at a time, way 0 of every set first, each followed two
  // cycles later by a partial store to its sector. That store must wait for the merged write and then
  // allocate again, into the way just freed while the set's other way is still pending. The sectors
  // have every address bit above the set index high, but for one bit in the way that the pass names,
  // so that over both passes every tag bit of every entry holds a 1 (the other tests leave the high
  // bits low).
  task automatic hazard_every_entry(int pass);
    slice_lane lane;
    sector_address_t sectors [SLICES][2*64];
    int reads_before [SLICES];
    int start;
    bit settled;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      l2_early_credit[s] = 1'b1;
      merge_hold[s] = 1'b1;
      merge_release_edge[s] = 0;
      reads_before[s] = merge_reads_seen[s];
      for (int set = 0; set < 64; set++) begin
        logic [25:0] high;
        logic [25:0] one_low;
        high = '1;
        one_low = high ^ (26'(1) << ((set + 13 * pass) % 26));
        sectors[s][set] = sector_in_set(s, (pass == 0) ? high : one_low, 6'(set));
        sectors[s][64 + set] = sector_in_set(s, (pass == 0) ? one_low : high, 6'(set));
      end
      for (int e = 0; e < 128; e++) begin
        push_random_partial(s, sectors[s][e]);
      end
    end

    start = now_edge;
    settled = 1'b0;
    while (!settled && now_edge - start < 2000) begin
      settled = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        settled &= lane.store_queue.size() == 0 && merge_reads_seen[s] - reads_before[s] == 128;
      end
      @(posedge clk);
    end
    wait_edges(20);
    for (int s = 0; s < SLICES; s++) begin
      if (merge_reads_seen[s] - reads_before[s] != 128) begin
        fail($sformatf("slice %0d: %0d of 128 merge reads before the returns", s, merge_reads_seen[s] - reads_before[s]));
      end
    end

    for (int e = 0; e < 128; e++) begin
      int release_edge;
      release_edge = now_edge + 4;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        merge_release_edge[s] = release_edge;
        merge_return_edge[s] = 0;
        if (lane.merge_jobs.size() == 0 || lane.merge_jobs[0].address != sectors[s][e]) begin
          fail($sformatf("slice %0d: the return for entry %0d is not next", s, e));
        end
        push_store(s, sectors[s][e], random_sector(region_format(sectors[s][e]), 2), random_partial_enables(),
                   release_edge + 2);
      end
      while (now_edge < release_edge) begin
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (merge_return_edge[s] != release_edge) begin
          fail($sformatf("slice %0d: return for entry %0d meant for edge %0d went at %0d", s, e, release_edge,
                         merge_return_edge[s]));
        end
      end
      wait_edges(12);
    end
    for (int s = 0; s < SLICES; s++) begin
      merge_hold[s] = 1'b0;
    end
    wait_idle(2000, $sformatf("hazard on every entry, pass %0d", pass));
    for (int s = 0; s < SLICES; s++) begin
      l2_early_credit[s] = 1'b0;
    end
  endtask

  // review finding 5: partial stores at a 4 KB stride and to distinct sectors
  task automatic test_stride();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        sector_address_t address;
        lane = lanes[s];
        address = REGION_BASE + 35'($urandom_range(0, 127));
        merge_delay[s] = 5 + 10 * round;
        for (int i = 0; i < 24; i++) begin
          push_random_partial(s, address + 35'(128 * i));
        end
        for (int i = 0; i < 8; i++) begin
          push_random_partial(s, address + 35'(128 * i));
        end
        for (int i = 0; i < 16; i++) begin
          push_random_partial(s, random_address());
        end
      end
      wait_idle(3000, "stride round");
    end
    sweep_sets();
  endtask

  // review finding 6: merge returns that match no pending entry
  task automatic test_unexpected();
    slice_lane lane;
    sector_address_t merging [SLICES];
    bit awaiting [SLICES];
    int after_merge [SLICES];
    standard_windows();
    wait_edges(30);
    for (int s = 0; s < SLICES; s++) begin
      awaiting[s] = 1'b0;
      after_merge[s] = 0;
    end
    for (int cycle = 0; cycle < 800; cycle++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        while (lane.store_queue.size() < 4) begin
          push_random_mix(s, 40, 40);
        end

        // a partial store to a sector that no other store uses, and a return for it once its merged
        // write has reached the L2
        if (cycle % 100 == 40 * s / SLICES && !awaiting[s]) begin
          merging[s] = UNUSED_BASE + 35'h100 + 35'(cycle / 100 * 32);
          push_random_partial(s, merging[s]);
          awaiting[s] = 1'b1;
        end else if (awaiting[s] && quiescent(s, on_slice(s, merging[s])) && !queued(s, on_slice(s, merging[s]))) begin
          push_unexpected(s, merging[s]);
          awaiting[s] = 1'b0;
          after_merge[s]++;
        end
        if ($urandom_range(0, 29) == 0) begin
          push_unexpected(s, UNUSED_BASE + 35'($urandom_range(0, 255)));
        end
      end
      @(posedge clk);
    end
    wait_idle(1500, "unexpected drain");
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      if (unexpected_sent[s] == 0 || after_merge[s] == 0) begin
        fail($sformatf("slice %0d: %0d unexpected merge returns sent, %0d of them right after a merge", s,
                       unexpected_sent[s], after_merge[s]));
      end
    end
  endtask

  // second review (a): twelve partial stores to different sets, 4 merge credits, store buffers of 8 and of 2.
  // The last round is the reserved-credit case of the protocol model: partial X, full X, partial Y, full Z
  // with C = 2 and one merge return at a time.
  task automatic test_drain();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        sector_address_t address;
        lane = lanes[s];
        address = REGION_BASE + 35'($urandom_range(0, 3)) * 35'h200;
        merge_delay[s] = (round == 3) ? 0 : 10 + 15 * round;
        l2_drain_percent[s] = (round == 2) ? 50 : 100;
        merge_use_limit[s] = (round == 3) ? 1 : MERGE_CREDITS;
        if (round < 3) begin
          for (int i = 0; i < 12; i++) begin
            push_random_partial(s, address + 35'(i * 32));
          end
          if (round == 1) begin
            for (int i = 0; i < 8; i++) begin
              push_random_full(s);
            end
          end
        end else begin
          for (int i = 0; i < 4; i++) begin
            push_store(s, address + 35'(i * 96), random_sector(FORMAT_E4M3, 2), 32'h0000_0001);
            push_store(s, address + 35'(i * 96), random_sector(FORMAT_E4M3, 2), '1);
            push_store(s, address + 35'(i * 96 + 32), random_sector(FORMAT_E4M3, 2), 32'h0000_0001);
            push_store(s, address + 35'(i * 96 + 64), random_sector(FORMAT_E4M3, 2), '1);
          end
        end
      end
      wait_idle(3000, "twelve partial stores");
    end
  endtask

  // second review (b): a load of a sector with a staged partial store returns the merged data
  task automatic test_loadhold();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int round = 0; round < 6; round++) begin
      sector_address_t address [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        merge_delay[s] = 20 + 5 * round;
        address[s] = on_slice(s, random_address());
        push_random_partial(s, address[s]);
        if (round % 2 == 1) begin
          push_random_partial(s, address[s]);
        end
      end
      while (1) begin
        bit ready;
        ready = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          ready &= l2_merge_open.exists(make_key(s, address[s]));
        end
        if (ready) begin
          break;
        end
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        push_load(s, address[s], 0, 1'b1);
        for (int i = 0; i < 4; i++) begin
          push_load(s, random_address());
        end
      end
      wait_idle(800, "held load");
    end
  endtask

  // review finding 2 and second review (c): merges go on while the crossbar returns no load-out credits
  task automatic test_mergecredit();
    slice_lane lane;
    standard_windows();
    wait_edges(30);
    for (int round = 0; round < 2; round++) begin
      int start;
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        crossbar_hold[s] = 1'b1;
        for (int i = 0; i < 30; i++) begin
          push_load(s, random_address());
        end
      end
      wait_edges(60);
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        for (int i = 0; i < 16; i++) begin
          push_random_partial(s, (i % 4 == 3) ? recent_or_new(s, 100) : random_address());
        end
        for (int i = 0; i < 6; i++) begin
          push_random_full(s);
        end
      end
      start = now_edge;
      while (now_edge - start < 1500) begin
        bit busy;
        busy = stage.num() > 0;
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          busy |= lane.store_queue.size() > 0 || lane.l2_fifo.size() > 0 || lane.merge_jobs.size() > 0;
          for (int i = 0; i < lane.order_queue.size(); i++) begin
            busy |= !lane.order_queue[i].skip && !lane.order_queue[i].optional;
          end
        end
        if (!busy) begin
          break;
        end
        @(posedge clk);
      end
      if (now_edge - start >= 1500) begin
        fail("store channel or merges stalled while load-out credits were withheld");
        report_outstanding();
      end
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        if (lane.load_jobs.size() == 0) begin
          fail($sformatf("slice %0d: load-out credits were never exhausted", s));
        end
        crossbar_hold[s] = 1'b0;
      end
      wait_idle(1000, "load drain");
    end
  endtask

  // A merge return with no pending entry behind merge returns that wait for a store-out credit, at the end
  // of the unexpected run, whose L2 slices have two to eight store-buffer entries. The L2 takes a merge
  // read off its buffer only with a merge credit free for its return, and returns the read's store-out
  // credit as it takes it. Twelve partial stores to different sets fill its buffer with merge reads, all
  // but one entry, while it holds the four returns; the block keeps its last credit. The returns then go,
  // the first is accepted on that credit, and the merge credit that it frees is spent ahead of the merge
  // read on a return that matches no pending entry: one for a sector with no entry in the first round, a
  // second return for the sector just accepted in the second, and one for the sector whose return waits
  // next in the buffer in the third. That return must be dropped and its merge credit returned, or the
  // merge read never leaves the L2 and nothing drains.
  task automatic test_strayhang();
    slice_lane lane;
    bit blocked;
    bit stray_sent [SLICES];
    sector_address_t first_return [SLICES];
    sector_address_t second_return [SLICES];
    int start;
    standard_windows();
    wait_edges(30);
    for (int s = 0; s < SLICES; s++) begin
      merge_delay[s] = 2;
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        l2_early_credit[s] = 1'b1;
        l2_merge_wait[s] = 1'b1;
        merge_hold[s] = 1'b1;
        merge_release_edge[s] = 0;
        stray_sent[s] = 1'b0;
        for (int i = 0; i < 12; i++) begin
          push_random_partial(s, sector_in_set(s, 26'(8 + i % 10), 6'(5 * i + round)));
        end
      end

      // four returns held, merge reads in all but one L2 buffer entry, one store-out credit with the block
      start = now_edge;
      blocked = 1'b0;
      while (!blocked && now_edge - start < 400) begin
        @(posedge clk);
        blocked = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          blocked &= lane.merge_jobs.size() == MERGE_CREDITS && lane.l2_fifo.size() == l2_capacity[s] - 1 &&
                     l2_given[s] - l2_received[s] == 1;
        end
      end
      if (!blocked) begin
        fail("strayhang: the L2 did not reach its blocked state");
        report_outstanding();
      end
      wait_edges(20);

      // the returns go; the first merge credit that comes back is spent on the unmatched return
      for (int s = 0; s < SLICES; s++) begin
        lane = lanes[s];
        first_return[s] = lane.merge_jobs[0].address;
        second_return[s] = lane.merge_jobs[1].address;
        merge_hold[s] = 1'b0;
      end
      start = now_edge;
      while (now_edge - start < 200) begin
        @(posedge clk);
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          if (!stray_sent[s] && merge_credits[s] > lane.merge_jobs.size()) begin
            lane.merge_jobs.push_front('{address: (round == 0) ? on_slice(s, UNUSED_BASE) :
                                                  (round == 1) ? first_return[s] : second_return[s], ready_edge: 0,
                                         unexpected: 1'b1, holds_credit: 1'b0});
            stray_sent[s] = 1'b1;
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!stray_sent[s]) begin
          fail($sformatf("strayhang: slice %0d never freed a merge credit for the unmatched return", s));
        end
      end
      wait_idle(1500, "unmatched merge return behind returns that wait for store-out credits");
      for (int s = 0; s < SLICES; s++) begin
        l2_early_credit[s] = 1'b0;
        l2_merge_wait[s] = 1'b0;
      end
    end
  endtask

  // neighbour settings of each run, taken at the end of reset

  task automatic neighbour_defaults();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      store_send_percent[s] = 100;
      l2_capacity[s] = 8;
      l2_drain_percent[s] = 100;
      l2_hold[s] = 1'b0;
      l2_early_credit[s] = 1'b0;
      l2_merge_wait[s] = 1'b0;
      merge_delay[s] = 2;
      merge_use_limit[s] = MERGE_CREDITS;
      merge_hold[s] = 1'b0;
      merge_release_edge[s] = 0;
      load_send_percent[s] = 100;
      crossbar_capacity[s] = 8;
      crossbar_hold[s] = 1'b0;
    end
    case (test_name)
      // the store-out round trip is longer than 8 cycles, so a full-rate L2 needs a deeper store buffer
      "workload", "partial": begin
        for (int s = 0; s < SLICES; s++) begin
          l2_capacity[s] = 16;
        end
      end
      "backpressure": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          l2_capacity[s] = (s == 0) ? 31 : 2 + s % 7;
          crossbar_capacity[s] = 1 + (s * 3) % 8;
        end
      end
      "order": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          l2_capacity[s] = (s % 2 == 0) ? 2 : 2 + s;
          merge_delay[s] = 5 * s;
        end
      end
      "reset", "unexpected": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          l2_capacity[s] = 2 + (s % 4) * 2;
          crossbar_capacity[s] = 1 + s;
          merge_delay[s] = s * 4;
        end
        if (test_name == "reset") begin
          l2_capacity[SLICES - 1] = 1;
        end
      end
      "hazard": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          l2_capacity[s] = (s < 2) ? 2 : (s < 4) ? 3 : 8;
        end
      end
      "drain": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          l2_capacity[s] = (s % 2 == 0) ? 8 : 2;
        end
      end
      "mergecredit": begin
        for (int s = 0; s < SLICES; s++) begin
          lane = lanes[s];
          crossbar_capacity[s] = 1 + s % 8;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic clear_counts();
    slice_lane lane;
    for (int s = 0; s < SLICES; s++) begin
      lane = lanes[s];
      stores_sent[s] = 0;
      measured_stores[s] = 0;
      measured_loads[s] = 0;
      measured_partials[s] = 0;
      store_latency[s] = -1;
      load_latency[s] = -1;
      writes_seen[s] = 0;
      merge_reads_seen[s] = 0;
      merged_writes_seen[s] = 0;
      loads_seen[s] = 0;
      coalesced_seen[s] = 0;
      merge_returns_sent[s] = 0;
      unexpected_sent[s] = 0;
      merge_return_edge[s] = 0;
      first_store_edge[s] = 0;
      first_load_edge[s] = 0;
      l2_occupied[s] = 0;
      l2_given[s] = 0;
      l2_received[s] = 0;
      crossbar_given[s] = 0;
      crossbar_received[s] = 0;
    end
  endtask

  // clock

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // run

  initial begin
    int seed;
    slice_lane lane;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    errors = 0;
    now_edge = 1;
    last_progress_edge = 0;
    watchdog_edges = 20000;
    measure_start = 0;
    measure_end = 0;
    resets_done = 0;
    reset_request = 0;
    reset_low_edge = 1;
    reset_low_left = INITIAL_RESET - 1;
    reset_release_edge = 1000000;
    slice0_hold_until = 0;
    windows_now = reset_windows();
    window_history.delete();
    window_history.push_back('{apply_edge: -1000000, windows: windows_now});
    stage.delete();
    reference.delete();
    memory.delete();
    l2_merge_open.delete();
    for (int s = 0; s < SLICES; s++) begin
      lanes[s] = new;
      lane = lanes[s];
      lane.store_queue.delete();
      lane.order_queue.delete();
      lane.touched.delete();
      lane.l2_fifo.delete();
      lane.merge_jobs.delete();
      lane.load_jobs.delete();
      lane.load_expect.delete();
    end
    clear_counts();
    clear_link_state();
    neighbour_defaults();

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    n_st_valid = '0;
    n_st_data = '0;
    n_st_be = '0;
    n_st_hdr = '0;
    n_ld_credit = '0;
    s_st_credit = '0;
    s_ld_valid = '0;
    s_ld_data = '0;
    s_ld_hdr = '0;

    // slice s owns the sectors whose address bits [4:2] are s
    if (SLICES < 2 || SLICES > 8 || SLICES % 2 != 0) begin
      fail($sformatf("%0d slices: the bench takes an even count from 2 to 8", SLICES));
    end

    started = 1'b1;
    $display("run %s, %0d slices, seed %0d, period %0.3f ns", test_name, SLICES, seed, period_ns);
    settle_after_reset();
    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "order": test_order();
      "hazard": test_hazard();
      "stride": test_stride();
      "unexpected": begin
        test_unexpected();
        test_strayhang();
      end
      "drain": test_drain();
      "loadhold": test_loadhold();
      "mergecredit": test_mergecredit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run(3000);
  end

endmodule
