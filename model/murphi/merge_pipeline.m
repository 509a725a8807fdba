-- Staging table and merge pipeline of one slice, cycle by cycle, against an L2 slice with free timing

const
  SECTORS: 3;
  WAYS: 2;
  BYTES: 2;
  FIFO_DEPTH: 8;
  STORES: 4;
  STORE_CREDITS: 2;
  MERGE_CREDITS: 2;
  -- credits a new store or merge read must find; the last one is kept for merged writes
  NEW_STORE_CREDITS: 2;
  -- a new store is held at the head while a merged write owns its classify slot
  CLASSIFY_HOLD: true;

type
  Sector: 0..SECTORS-1;
  Way: 0..WAYS-1;
  ByteIndex: 0..BYTES-1;
  StoreId: 0..STORES;
  Mask: 0..3;
  Word: array [ByteIndex] of StoreId;
  EntryState: enum { FREE, PENDING, MERGING };
  States: array [Way] of EntryState;
  Tags: array [Way] of Sector;
  Usage: array [Way] of boolean;
  Opcode: enum { WRITE, MERGE_READ, MERGED_WRITE };

  Store: record
    sector: Sector;
    enables: Mask;
    id: StoreId;
  end;

  Beat: record
    valid: boolean;
    opcode: Opcode;
    sector: Sector;
    data: Word;
    id: StoreId;
  end;

  -- a merge return in the scatter; staged word and enables are filled by the SRAM read
  Merge: record
    valid: boolean;
    way: Way;
    sector: Sector;
    returned: Word;
    staged: Word;
    enables: Mask;
  end;

  MergeReturn: record
    valid: boolean;
    sector: Sector;
    data: Word;
  end;

  ReadModifyWrite: record
    valid: boolean;
    way: Way;
    data: Word;
    enables: Mask;
  end;

var
  -- crossbar and reference
  issued: StoreId;
  expected: array [Sector] of Word;

  -- store-in FIFO
  fifo: array [0..FIFO_DEPTH-1] of Store;
  fifo_count: 0..FIFO_DEPTH;

  -- staging table: tags and states are flops, data and metadata are SRAMs
  state: States;
  tag: Tags;
  data_sram: array [Way] of Word;
  meta_sram: array [Way] of Mask;
  rmw: ReadModifyWrite;

  -- store pipeline up to store out
  stage1: Beat;
  classify: Beat;
  credits: 0..STORE_CREDITS;
  credit_pulse: boolean;

  -- merge-return buffer and scatter
  returns: array [0..MERGE_CREDITS-1] of MergeReturn;
  return_count: 0..MERGE_CREDITS;
  load_in: MergeReturn;
  merge_credit_pulse: boolean;
  scatter: array [1..3] of Merge;

  -- L2 slice
  l2_buffer: array [0..STORE_CREDITS-1] of Beat;
  l2_count: 0..STORE_CREDITS;
  l2_merge_credits: 0..MERGE_CREDITS;
  memory: array [Sector] of Word;
  merge_open: array [Sector] of boolean;
  last_id: StoreId;

function enabled(enables: Mask; b: ByteIndex): boolean;
begin
  if b = 0 then
    return enables = 1 | enables = 3;
  else
    return enables >= 2;
  end;
end;

function mask_or(a: Mask; b: Mask): Mask;
var u: Mask;
begin
  u := 0;
  if enabled(a, 0) | enabled(b, 0) then
    u := u + 1;
  end;
  if enabled(a, 1) | enabled(b, 1) then
    u := u + 2;
  end;
  return u;
end;

function zero_word(): Word;
var w: Word;
begin
  for b: ByteIndex do
    w[b] := 0;
  end;
  return w;
end;

function store_word(s: Store; background: Word): Word;
var w: Word;
begin
  for b: ByteIndex do
    if enabled(s.enables, b) then
      w[b] := s.id;
    else
      w[b] := background[b];
    end;
  end;
  return w;
end;

procedure clear_beat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_merge(var m: Merge);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_return(var r: MergeReturn);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_rmw();
begin
  undefine rmw;
  rmw.valid := false;
end;

procedure free_entry(w: Way);
begin
  state[w] := FREE;
  undefine tag[w];
  undefine data_sram[w];
  undefine meta_sram[w];
end;

procedure reset();
begin
  issued := 0;
  for s: Sector do
    expected[s] := zero_word();
    memory[s] := zero_word();
    merge_open[s] := false;
  end;
  undefine fifo;
  fifo_count := 0;
  for w: Way do
    free_entry(w);
  end;
  clear_rmw();
  clear_beat(stage1);
  clear_beat(classify);
  credits := STORE_CREDITS;
  credit_pulse := false;
  for i := 0 to MERGE_CREDITS-1 do
    clear_return(returns[i]);
  end;
  return_count := 0;
  clear_return(load_in);
  merge_credit_pulse := false;
  for i := 1 to 3 do
    clear_merge(scatter[i]);
  end;
  for i := 0 to STORE_CREDITS-1 do
    clear_beat(l2_buffer[i]);
  end;
  l2_count := 0;
  l2_merge_credits := MERGE_CREDITS;
  last_id := 0;
end;

function drained(): boolean;
begin
  return issued = STORES & fifo_count = 0 & !rmw.valid & !stage1.valid & !classify.valid
       & !credit_pulse & return_count = 0 & !load_in.valid & !merge_credit_pulse
       & l2_count = 0 & forall i: 1..3 do !scatter[i].valid endforall
       & forall w: Way do state[w] = FREE endforall;
end;

-- way of a sector in the table as the flops show it at the start of the cycle, or -1
function lookup(st: States; tg: Tags; s: Sector): -1..WAYS-1;
begin
  for w: Way do
    if st[w] != FREE then
      if tg[w] = s then
        return w;
      end;
    end;
  end;
  return -1;
end;

procedure use_data(var used: Usage; way: Way);
begin
  assert !used[way] "two accesses to one data SRAM in a cycle";
  used[way] := true;
end;

procedure use_meta(var used: boolean);
begin
  assert !used "two accesses to the metadata SRAM in a cycle";
  used := true;
end;

-- one rising edge of clk; inject and l2_go are the neighbours' choices for this cycle
procedure cycle(inject: boolean; s_in: Sector; e_in: Mask; l2_go: boolean);
var
  used_data: Usage;
  used_meta: boolean;
  state_now: States;
  tag_now: Tags;
  reads_now: Merge;
  reads_next: Merge;
  head_blocked: boolean;
  next_classify: Beat;
  next_load_in: MergeReturn;
  next_credit_pulse: boolean;
  next_merge_credit_pulse: boolean;
  head: Store;
  w: -1..WAYS-1;
  go: boolean;
  merged: Word;
  st: Store;

begin
  for v: Way do
    used_data[v] := false;
  end;
  used_meta := false;
  state_now := state;
  tag_now := tag;
  reads_now := scatter[2];
  reads_next := scatter[1];
  head_blocked := rmw.valid;
  clear_beat(next_classify);
  clear_return(next_load_in);
  next_credit_pulse := false;
  next_merge_credit_pulse := false;

  -- credit pulses sent in the last cycle
  if credit_pulse then
    assert credits < STORE_CREDITS "store-out credit above the L2 buffer depth";
    credits := credits + 1;
  end;
  if merge_credit_pulse then
    l2_merge_credits := l2_merge_credits + 1;
  end;

  -- L2 store buffer head
  if l2_go & l2_count > 0 then
    go := true;
    alias b: l2_buffer[0] do
      switch b.opcode
      case WRITE:
        if merge_open[b.sector] then
          error "write between a merge read and its merged write";
        end;
        assert b.id > last_id "write out of arrival order";
        last_id := b.id;
        memory[b.sector] := b.data;
      case MERGE_READ:
        if merge_open[b.sector] then
          error "second merge read before the merged write";
        end;
        if l2_merge_credits = 0 then
          go := false;
        else
          assert b.id > last_id "merge read out of arrival order";
          last_id := b.id;
          merge_open[b.sector] := true;
          l2_merge_credits := l2_merge_credits - 1;
          next_load_in.valid := true;
          next_load_in.sector := b.sector;
          next_load_in.data := memory[b.sector];
        end;
      case MERGED_WRITE:
        if !merge_open[b.sector] then
          error "merged write with no merge read";
        end;
        merge_open[b.sector] := false;
        memory[b.sector] := b.data;
      end;
    end;
    if go then
      for i := 0 to STORE_CREDITS-1 do
        if i < STORE_CREDITS-1 then
          l2_buffer[i] := l2_buffer[i+1];
        end;
      end;
      clear_beat(l2_buffer[STORE_CREDITS-1]);
      l2_count := l2_count - 1;
      next_credit_pulse := true;
    end;
  end;

  -- classify register drives store out
  if classify.valid then
    assert l2_count < STORE_CREDITS "store-out beat without a credit";
    l2_buffer[l2_count] := classify;
    l2_count := l2_count + 1;
  end;

  -- scatter stage 3: staged bytes over the returned bytes, merged write into classify, entry freed
  if scatter[3].valid then
    alias m: scatter[3] do
      for b: ByteIndex do
        if enabled(m.enables, b) then
          merged[b] := m.staged[b];
        else
          merged[b] := m.returned[b];
        end;
      end;
      next_classify.valid := true;
      next_classify.opcode := MERGED_WRITE;
      next_classify.sector := m.sector;
      next_classify.data := merged;
      assert state[m.way] = MERGING "merged write from an entry that is not merging";
      free_entry(m.way);
    end;
  end;

  -- stage 1 into classify
  if stage1.valid then
    if next_classify.valid then
      error "merged write and new store meet at classify";
    end;
    next_classify := stage1;
  end;
  classify := next_classify;
  clear_beat(stage1);

  -- scatter stage 2 reads the staging SRAMs so that their data meet the scatter output
  scatter[3] := scatter[2];
  if scatter[3].valid then
    use_data(used_data, scatter[3].way);
    use_meta(used_meta);
    scatter[3].staged := data_sram[scatter[3].way];
    scatter[3].enables := meta_sram[scatter[3].way];
  end;
  scatter[2] := scatter[1];
  clear_merge(scatter[1]);

  -- second cycle of a read-modify-write
  if rmw.valid then
    use_data(used_data, rmw.way);
    use_meta(used_meta);
    data_sram[rmw.way] := rmw.data;
    meta_sram[rmw.way] := rmw.enables;
    clear_rmw();
  end;

  -- merge-return buffer head
  if return_count > 0 then
    w := lookup(state_now, tag_now, returns[0].sector);
    go := false;
    if w = -1 then
      error "merge return for a sector with no entry";
    elsif state_now[w] != PENDING then
      error "merge return for an entry that is already merging";
    elsif credits >= 1 then
      go := true;
      credits := credits - 1;
      state[w] := MERGING;
      scatter[1].valid := true;
      scatter[1].way := w;
      scatter[1].sector := returns[0].sector;
      scatter[1].returned := returns[0].data;
    end;
    if go then
      for i := 0 to MERGE_CREDITS-1 do
        if i < MERGE_CREDITS-1 then
          returns[i] := returns[i+1];
        end;
      end;
      clear_return(returns[MERGE_CREDITS-1]);
      return_count := return_count - 1;
      next_merge_credit_pulse := true;
    end;
  end;

  -- store-in FIFO head; the merge return above has taken its credit first
  if fifo_count > 0 & !head_blocked then
    head := fifo[0];
    w := lookup(state_now, tag_now, head.sector);
    go := false;
    if w != -1 then
      if state_now[w] = PENDING then
        if head.enables = 3 then
          -- full store into the entry
          if !(reads_now.valid) then
            go := true;
            use_data(used_data, w);
            use_meta(used_meta);
            data_sram[w] := store_word(head, zero_word());
            meta_sram[w] := 3;
          end;
        else
          -- read now, write the merged word in the next cycle
          if !(reads_now.valid) & !(reads_next.valid) then
            go := true;
            use_data(used_data, w);
            use_meta(used_meta);
            rmw.valid := true;
            rmw.way := w;
            rmw.data := store_word(head, data_sram[w]);
            rmw.enables := mask_or(meta_sram[w], head.enables);
          end;
        end;
      end;
    elsif head.enables = 3 then
      if credits >= NEW_STORE_CREDITS & !(CLASSIFY_HOLD & reads_now.valid) then
        go := true;
        credits := credits - 1;
        stage1.valid := true;
        stage1.opcode := WRITE;
        stage1.sector := head.sector;
        stage1.data := store_word(head, zero_word());
        stage1.id := head.id;
      end;
    else
      w := -1;
      for v: Way do
        if w = -1 & state_now[v] = FREE then
          w := v;
        end;
      end;
      if w != -1 & credits >= NEW_STORE_CREDITS & !(reads_now.valid) then
        go := true;
        credits := credits - 1;
        use_data(used_data, w);
        use_meta(used_meta);
        state[w] := PENDING;
        tag[w] := head.sector;
        data_sram[w] := store_word(head, zero_word());
        meta_sram[w] := head.enables;
        stage1.valid := true;
        stage1.opcode := MERGE_READ;
        stage1.sector := head.sector;
        stage1.data := zero_word();
        stage1.id := head.id;
      end;
    end;
    if go then
      for i := 0 to FIFO_DEPTH-1 do
        if i < FIFO_DEPTH-1 then
          fifo[i] := fifo[i+1];
        end;
      end;
      undefine fifo[FIFO_DEPTH-1];
      fifo_count := fifo_count - 1;
    end;
  end;

  -- load in: a merge return sent in the last cycle enters the buffer
  if load_in.valid then
    assert return_count < MERGE_CREDITS "merge return without a merge credit";
    returns[return_count] := load_in;
    return_count := return_count + 1;
  end;
  load_in := next_load_in;
  credit_pulse := next_credit_pulse;
  merge_credit_pulse := next_merge_credit_pulse;

  -- crossbar
  if inject then
    assert issued < STORES & fifo_count < FIFO_DEPTH "store in without a credit";
    issued := issued + 1;
    st.sector := s_in;
    st.enables := e_in;
    st.id := issued;
    fifo[fifo_count] := st;
    fifo_count := fifo_count + 1;
    expected[s_in] := store_word(st, expected[s_in]);
  end;
end;

startstate "reset"
  reset();
end;

ruleset l2_go: boolean do
  rule "cycle"
    !drained()
  ==>
  begin
    cycle(false, 0, 3, l2_go);
  end;

  ruleset s: Sector; e: 1..3 do
    rule "cycle with a store in"
      issued < STORES & fifo_count < FIFO_DEPTH
    ==>
    begin
      cycle(true, s, e, l2_go);
    end;
  end;
end;

-- all stores sent and everything drained: check the L2 and start again
rule "drained"
  drained()
==>
begin
  for s: Sector do
    assert memory[s] = expected[s] "L2 bytes differ from the stores in arrival order";
  end;
  assert credits = STORE_CREDITS "store-out credit lost";
  assert l2_merge_credits = MERGE_CREDITS "merge credit lost";
  reset();
end;

invariant "one entry per sector"
  forall v: Way do forall w: Way do
    (v != w & state[v] != FREE & state[w] != FREE) -> tag[v] != tag[w]
  endforall endforall;

liveness "can drain"
  drained();
