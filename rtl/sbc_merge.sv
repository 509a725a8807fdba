// Partial-write staging: tag and state flops, staging SRAMs, head decisions and the merge of returned sectors
//
// The store-in head is looked up in the cycle in which it decides, against the two ways of its set. A
// merge return is looked up against all 128 tags as it arrives, in the load-in port register, before it
// can enter the merge-return buffer: one that finds a pending entry marks it returned and is kept, with
// its entry number in a queue beside the buffer, and any other is discarded there, its merge credit owed
// at once, whatever waits in the buffer. A partial store allocates the lowest free way of its folded set
// and writes its bytes, and a store into a pending or returned entry writes it (full) or reads it and
// writes the merged word in the next cycle (partial). An accepted merge return marks its entry merging,
// reads the entry's data and byte enables while the return is in scatter stage 2, lays the staged bytes
// over the expanded return in stage 3 and hands the merged write to classify with the format kept since
// allocation, which frees the entry.
module sbc_merge
  import sbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // store-in head
  input  logic                 head_valid,
  input  logic [ADDR_BITS-1:0] head_address,
  input  logic [BE_BITS-1:0]   head_be,
  input  logic [DATA_BITS-1:0] head_data,
  input  logic [1:0]           head_format,
  output logic                 head_out,
  output logic                 head_read,
  output logic                 head_wait,
  input  logic                 config_hold,
  input  logic                 store_held_two,
  input  logic                 store_held_three,

  // merge return in the port register, and the merge-return head
  input  logic                 arrival_valid,
  input  logic [ADDR_BITS-1:0] arrival_address,
  output logic                 arrival_discard,
  input  logic                 return_valid,
  input  logic                 return_issue,

  // merge pipeline beside the scatter
  input  logic [DATA_BITS-1:0] expanded_data,
  output logic                 classify_busy,
  output logic                 merged_valid,
  output logic [DATA_BITS-1:0] merged_data,
  output logic [1:0]           merged_format
);

  localparam int SETS = STAGING_SETS;
  localparam int ENTRIES = STAGING_SETS * STAGING_WAYS;
  localparam int SET_BITS = $clog2(STAGING_SETS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // entry states
  // A returned entry's merge return waits in the merge-return buffer. To the store-in head it is pending
  // (bit 0 set); only a pending entry takes an arriving return.
  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] PENDING = 2'b01;
  localparam logic [1:0] MERGING = 2'b10;
  localparam logic [1:0] RETURNED = 2'b11;

  // set index and tag
  // Sector-address bits [4:2] select the L2 slice and are the same for every sector of a slice, so they are
  // left out of the index. The other 32 bits are folded into 6 by XOR, so power-of-two strides spread over
  // the sets. Given the set, bits [8:5] and [1:0] follow from the others, so the tag keeps bits [34:9]
  // and [4:2] only.
  localparam int TAG_BITS = ADDR_BITS - SET_BITS;

  function automatic logic [SET_BITS-1:0] fold(input logic [ADDR_BITS-4:0] kept);
    logic [35:0] folded;
    logic [SET_BITS-1:0] index;
    folded = {4'b0000, kept};
    index = '0;
    for (int chunk = 0; chunk < 6; chunk++) begin
      index = index ^ folded[SET_BITS*chunk +: SET_BITS];
    end
    return index;
  endfunction

  // Entry e is way e / 64 of set e % 64.
  logic [ENTRIES-1:0][TAG_BITS-1:0] tag;
  logic [ENTRIES-1:0][1:0]           state;
  logic [ENTRIES-1:0][1:0]           format;

  // merge pipeline registers
  logic                  stage1_valid;
  logic [ENTRY_BITS-1:0] stage1_entry;
  logic                  stage2_valid;
  logic [ENTRY_BITS-1:0] stage2_entry_n;
  logic [ENTRY_BITS-1:0] stage2_entry;
  logic                  stage3_valid;
  logic [ENTRY_BITS-1:0] stage3_entry;

  // read-modify-write register
  logic                  modify_valid;
  logic [ENTRY_BITS-1:0] modify_entry;
  logic [BE_BITS-1:0]    modify_be;
  logic [DATA_BITS-1:0]  modify_data;

  // store-in head lookup
  // Both ways of the head's set are read out through an AND-OR over the sets, so that two tag comparators
  // serve the head. The arriving merge return's lookup keeps one comparator per entry, because its match
  // decides the merge-return head late in the cycle when the buffer is empty.
  logic [SETS-1:0]                         head_in_set;
  logic [TAG_BITS-1:0]                     head_tag;
  logic [STAGING_WAYS-1:0][TAG_BITS-1:0]   head_way_tag;
  logic [STAGING_WAYS-1:0][1:0]            head_way_state;
  logic [STAGING_WAYS-1:0]                 head_way_match;
  logic                  head_hit;
  logic                  head_pending;
  logic                  head_merging;
  logic                  head_hit_way;
  logic                  head_full;
  logic [SET_BITS-1:0]   head_set;
  logic                  free_way0;
  logic                  free_way1;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_write;
  logic                  head_modify;
  logic                  head_allocate;

  assign head_set = fold({head_address[34:5], head_address[1:0]});
  assign head_tag = {head_address[34:9], head_address[4:2]};

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      head_in_set[set] = (head_set == SET_BITS'(set));
    end
    head_way_tag = '0;
    head_way_state = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_way_tag[e / SETS] = head_way_tag[e / SETS] | (tag[e] & {TAG_BITS{head_in_set[e % SETS]}});
      head_way_state[e / SETS] = head_way_state[e / SETS] | (state[e] & {2{head_in_set[e % SETS]}});
    end
    for (int w = 0; w < STAGING_WAYS; w++) begin
      head_way_match[w] = (head_way_state[w] != FREE) && (head_way_tag[w] == head_tag);
    end
  end

  assign head_pending = |(head_way_match & {head_way_state[1][0], head_way_state[0][0]});
  assign head_merging = |(head_way_match & {head_way_state[1][1] & ~head_way_state[1][0],
                                             head_way_state[0][1] & ~head_way_state[0][0]});
  assign head_hit = |head_way_match;
  assign head_hit_way = head_way_match[1];
  assign head_full = &head_be;
  assign free_way0 = (head_way_state[0] == FREE);
  assign free_way1 = (head_way_state[1] == FREE);
  assign head_entry = {head_hit ? head_hit_way : ~free_way0, head_set};

  // the way that an allocation takes, one bit per entry
  logic [ENTRIES-1:0] allocate_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_entry[e] = head_allocate && head_in_set[e % SETS] && ((e >= SETS) == ~free_way0);
    end
  end

  // head decisions
  // SRAM use at the head waits for a merge return that reads in this cycle (stage 2), and a read-modify-
  // write also for one that reads in the next (stage 1). The cycle after a read-modify-write read is its
  // write, and the head is blocked in it.
  assign head_out = ~head_hit & (head_full | free_way0 | free_way1);
  assign head_read = ~head_full;
  assign head_wait = modify_valid
                   | head_merging
                   | (head_pending & head_full & stage2_valid)
                   | (head_pending & ~head_full & (stage1_valid | stage2_valid))
                   | (~head_hit & ~head_full & (stage2_valid | ~(free_way0 | free_way1)));

  // The head's SRAM actions repeat the issue choice for the cases that use an SRAM, term by term, so that
  // the macro enables do not wait for the whole choice. Only the return lookup and the head lookup are
  // late here.
  logic head_go;
  logic allocate_credit;

  assign head_go = head_valid & ~config_hold & ~modify_valid;
  assign allocate_credit = store_held_two & (store_held_three | ~return_valid);
  assign head_write = head_go & head_pending & head_full & ~stage2_valid;
  assign head_modify = head_go & head_pending & ~head_full & ~stage1_valid & ~stage2_valid;
  assign head_allocate = head_go & ~head_hit & ~head_full & (free_way0 | free_way1) & ~stage2_valid
                       & ~stage3_valid & allocate_credit;

  // arriving merge return lookup
  // A return is kept only for a pending entry. A second return for a sector finds its entry returned,
  // merging or free, and one for a sector that was never staged finds nothing; both are discarded.
  logic [SET_BITS-1:0]   arrival_set;
  logic [TAG_BITS-1:0]   arrival_tag;
  logic [SETS-1:0]       arrival_in_set;
  logic [ENTRIES-1:0]    arrival_hit;
  logic [ENTRY_BITS-1:0] arrival_entry;
  logic                  arrival_keep;

  assign arrival_set = fold({arrival_address[34:5], arrival_address[1:0]});
  assign arrival_tag = {arrival_address[34:9], arrival_address[4:2]};

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      arrival_in_set[set] = (arrival_set == SET_BITS'(set));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      arrival_hit[e] = (state[e] == PENDING) && arrival_in_set[e % SETS] && (tag[e] == arrival_tag);
    end
  end

  always_comb begin
    arrival_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      arrival_entry = arrival_entry | ({ENTRY_BITS{arrival_hit[e]}} & ENTRY_BITS'(e));
    end
  end

  assign arrival_keep = arrival_valid & (|arrival_hit);
  assign arrival_discard = ~(|arrival_hit);

  // entries of the kept returns, in the order of the merge-return buffer
  // The queue holds one entry number for each return in the buffer. When the buffer is empty the
  // arriving return is its head, and so is the arriving return's entry here; one that is accepted at
  // once is not queued.
  localparam int RETURNS = MERGE_BUFFER_DEPTH;
  localparam int RETURN_PTR_BITS = $clog2(RETURNS);
  localparam int RETURN_COUNT_BITS = $clog2(RETURNS + 1);

  logic [RETURNS-1:0][ENTRY_BITS-1:0] returned_entry;
  logic [RETURN_PTR_BITS-1:0]         returned_write;
  logic [RETURN_PTR_BITS-1:0]         returned_read;
  logic [RETURN_COUNT_BITS-1:0]       returned_count;
  logic                               returned_empty;
  logic                               returned_push;
  logic                               returned_pop;
  logic [ENTRY_BITS-1:0]              return_entry;
  logic [ENTRIES-1:0]                 return_hit;

  assign returned_empty = (returned_count == '0);
  assign returned_push = arrival_keep & ~(returned_empty & return_issue);
  assign returned_pop = return_issue & ~returned_empty;
  assign return_entry = returned_empty ? arrival_entry : returned_entry[returned_read];

  // the head's entry, one bit per entry; an arriving head keeps its lookup's bit
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      return_hit[e] = returned_empty ? arrival_hit[e] : (returned_entry[returned_read] == ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_write <= '0;
      returned_read <= '0;
      returned_count <= '0;
    end else begin
      if (returned_push) begin
        returned_write <= returned_write + 1'b1;
      end
      if (returned_pop) begin
        returned_read <= returned_read + 1'b1;
      end
      returned_count <= returned_count + RETURN_COUNT_BITS'(returned_push) - RETURN_COUNT_BITS'(returned_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (returned_push) begin
      returned_entry[returned_write] <= arrival_entry;
    end
  end

  // tags and formats
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                tag_clk;
    logic [TAG_BITS-1:0] entry_tag;
    logic [1:0]          entry_format;

    sbc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(allocate_entry[e]),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_tag <= head_tag;
      entry_format <= head_format;
    end

    assign tag[e] = entry_tag;
    assign format[e] = entry_format;

    // state
    // An allocation takes a free entry, a kept return a pending one, an accepted return a returned one (or
    // a pending one, when it is accepted as it arrives) and a merged write a merging one, so at most one
    // change meets an entry in a cycle, the acceptance of a return that arrives in it aside.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= FREE;
      end else if (allocate_entry[e]) begin
        state[e] <= PENDING;
      end else if (return_issue && return_hit[e]) begin
        state[e] <= MERGING;
      end else if (arrival_keep && arrival_hit[e]) begin
        state[e] <= RETURNED;
      end else if (stage3_valid && (stage3_entry == ENTRY_BITS'(e))) begin
        state[e] <= FREE;
      end
    end
  end

  // merge pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= return_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Stage 2 holds its entry inverted, between two stages that do not.
  always_ff @(posedge clk) begin
    stage1_entry <= return_entry;
    stage2_entry_n <= ~stage1_entry;
    stage3_entry <= stage2_entry;
  end

  assign stage2_entry = ~stage2_entry_n;

  // read-modify-write
  logic modify_clk;

  sbc_clock_gate u_modify_gate (
    .clk(clk),
    .enable(head_modify),
    .test_enable(scan_en),
    .gated_clk(modify_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= head_modify;
    end
  end

  always_ff @(posedge modify_clk) begin
    modify_entry <= head_entry;
    modify_be <= head_be;
    modify_data <= head_data;
  end

  // staging SRAMs
  // In a cycle at most one of these uses the macros: a stage 2 read, the write of a read-modify-write, or
  // the head's write or read.
  logic [1:0][DATA_BITS-1:0] way_read_data;
  logic [63:0]               meta_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:BE_BITS]         unused_meta_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_BITS-1:0]      staged_data;
  logic [BE_BITS-1:0]        staged_be;
  logic [DATA_BITS-1:0]      modified_data;
  logic [ENTRY_BITS-1:0]     access_entry;
  logic                      access_enable;
  logic                      access_write;
  logic [DATA_BITS-1:0]      write_data;
  logic [63:0]               meta_write_data;
  logic                      read_way;

  assign access_entry = stage2_valid ? stage2_entry : (modify_valid ? modify_entry : head_entry);
  assign access_enable = stage2_valid | modify_valid | head_write | head_modify | head_allocate;
  assign access_write = modify_valid | head_write | head_allocate;

  // staged bytes lie over the word just read, for both the merge and the read-modify-write
  assign staged_data = read_way ? way_read_data[1] : way_read_data[0];
  assign staged_be = meta_read_data[BE_BITS-1:0];
  assign unused_meta_bits = meta_read_data[63:BE_BITS];

  always_comb begin
    for (int b = 0; b < BE_BITS; b++) begin
      modified_data[8*b +: 8] = modify_be[b] ? modify_data[8*b +: 8] : staged_data[8*b +: 8];
      merged_data[8*b +: 8] = staged_be[b] ? staged_data[8*b +: 8] : expanded_data[8*b +: 8];
    end
  end

  // A new entry keeps zero in its unset bytes.
  always_comb begin
    for (int b = 0; b < BE_BITS; b++) begin
      write_data[8*b +: 8] = modify_valid ? modified_data[8*b +: 8] : (head_data[8*b +: 8] & {8{head_be[b]}});
    end
  end

  // A full store into an entry sets every byte enable, so its metadata word needs no read.
  always_comb begin
    meta_write_data = '0;
    if (modify_valid) begin
      meta_write_data[BE_BITS-1:0] = staged_be | modify_be;
    end else if (head_pending) begin
      meta_write_data[BE_BITS-1:0] = '1;
    end else begin
      meta_write_data[BE_BITS-1:0] = head_be;
    end
  end

  // The read data are used only in the cycle after their read, so the way is simply kept for one cycle.
  always_ff @(posedge clk) begin
    read_way <= access_entry[ENTRY_BITS-1];
  end

  for (genvar w = 0; w < STAGING_WAYS; w++) begin : g_way
    sbc_sram_64x256 u_data (
      .clk(clk),
      .enable(access_enable & (access_entry[ENTRY_BITS-1] == 1'(w))),
      .test_enable(scan_en),
      .write(access_write),
      .address(access_entry[SET_BITS-1:0]),
      .write_data(write_data),
      .read_data(way_read_data[w])
    );
  end

  sbc_sram_256x64 u_meta (
    .clk(clk),
    .enable(access_enable),
    .test_enable(scan_en),
    .write(access_write),
    .address({1'b0, access_entry}),
    .write_data(meta_write_data),
    .read_data(meta_read_data)
  );

  // merged write
  // The merged write owns the classify input in stage 3, so the head issues no beat to classify then.
  assign classify_busy = stage3_valid;
  assign merged_valid = stage3_valid;
  assign merged_format = format[stage3_entry];

endmodule
