-- Partial-write protocol of one slice, its store-out link and its L2 slice, as messages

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

type
  Sector: 0..SECTORS-1;
  Way: 0..WAYS-1;
  ByteIndex: 0..BYTES-1;
  StoreId: 0..STORES;
  Mask: 0..3;
  Word: array [ByteIndex] of StoreId;
  EntryState: enum { FREE, PENDING, MERGING };
  Opcode: enum { WRITE, MERGE_READ, MERGED_WRITE };

  Store: record
    sector: Sector;
    enables: Mask;
    id: StoreId;
  end;

  Beat: record
    opcode: Opcode;
    sector: Sector;
    data: Word;
    id: StoreId;
  end;

  Entry: record
    state: EntryState;
    sector: Sector;
    data: Word;
    enables: Mask;
  end;

  MergeReturn: record
    sector: Sector;
    data: Word;
  end;

  Merge: record
    way: Way;
    data: Word;
  end;

var
  -- crossbar and reference
  issued: StoreId;
  expected: array [Sector] of Word;

  -- slice
  fifo: array [0..FIFO_DEPTH-1] of Store;
  fifo_count: 0..FIFO_DEPTH;
  table: array [Way] of Entry;
  credits: 0..STORE_CREDITS;
  merges: array [Way] of Merge;
  merge_count: 0..WAYS;

  -- store pipeline, store-out link and L2 store buffer, in order
  south: array [0..STORE_CREDITS-1] of Beat;
  south_count: 0..STORE_CREDITS;
  credits_returning: 0..STORE_CREDITS;

  -- load-in link and merge-return buffer
  returns: array [0..MERGE_CREDITS-1] of MergeReturn;
  return_count: 0..MERGE_CREDITS;
  merge_credits_returning: 0..MERGE_CREDITS;

  -- L2 slice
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

function zero_word(): Word;
var w: Word;
begin
  for b: ByteIndex do
    w[b] := 0;
  end;
  return w;
end;

-- way holding a sector, or -1
function lookup(s: Sector): -1..WAYS-1;
begin
  for w: Way do
    if table[w].state != FREE then
      if table[w].sector = s then
        return w;
      end;
    end;
  end;
  return -1;
end;

function free_way(): -1..WAYS-1;
begin
  for w: Way do
    if table[w].state = FREE then
      return w;
    end;
  end;
  return -1;
end;

procedure clear_entry(w: Way);
begin
  table[w].state := FREE;
  undefine table[w].sector;
  undefine table[w].data;
  undefine table[w].enables;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i < FIFO_DEPTH-1 then
      fifo[i] := fifo[i+1];
    end;
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure send_south(opcode: Opcode; s: Sector; data: Word; id: StoreId);
begin
  assert south_count < STORE_CREDITS "store-out beat without a credit";
  south[south_count].opcode := opcode;
  south[south_count].sector := s;
  south[south_count].data := data;
  if opcode = MERGED_WRITE then
    undefine south[south_count].id;
  else
    south[south_count].id := id;
  end;
  south_count := south_count + 1;
end;

procedure pop_south();
begin
  for i := 0 to STORE_CREDITS-1 do
    if i < STORE_CREDITS-1 then
      south[i] := south[i+1];
    end;
  end;
  undefine south[STORE_CREDITS-1];
  south_count := south_count - 1;
  credits_returning := credits_returning + 1;
end;

procedure pop_returns();
begin
  for i := 0 to MERGE_CREDITS-1 do
    if i < MERGE_CREDITS-1 then
      returns[i] := returns[i+1];
    end;
  end;
  undefine returns[MERGE_CREDITS-1];
  return_count := return_count - 1;
  merge_credits_returning := merge_credits_returning + 1;
end;

function drained(): boolean;
begin
  return issued = STORES & fifo_count = 0 & merge_count = 0 & south_count = 0
       & return_count = 0 & credits_returning = 0 & merge_credits_returning = 0
       & forall w: Way do table[w].state = FREE endforall;
end;

procedure reset();
begin
  undefine fifo;
  undefine south;
  undefine returns;
  undefine merges;
  for w: Way do
    clear_entry(w);
  end;
  for s: Sector do
    expected[s] := zero_word();
    memory[s] := zero_word();
    merge_open[s] := false;
  end;
  issued := 0;
  fifo_count := 0;
  credits := STORE_CREDITS;
  merge_count := 0;
  south_count := 0;
  credits_returning := 0;
  return_count := 0;
  merge_credits_returning := 0;
  l2_merge_credits := MERGE_CREDITS;
  last_id := 0;
end;

startstate "reset"
  reset();
end;

-- crossbar
ruleset s: Sector; e: 1..3 do
  rule "store in"
    issued < STORES & fifo_count < FIFO_DEPTH
  ==>
  var st: Store;
  begin
    issued := issued + 1;
    st.sector := s;
    st.enables := e;
    st.id := issued;
    fifo[fifo_count] := st;
    fifo_count := fifo_count + 1;
    expected[s] := store_word(st, expected[s]);
  end;
end;

-- store at the head of the store-in FIFO
rule "full store, no entry"
  fifo_count > 0 & fifo[0].enables = 3 & lookup(fifo[0].sector) = -1 & credits >= NEW_STORE_CREDITS
==>
begin
  credits := credits - 1;
  send_south(WRITE, fifo[0].sector, store_word(fifo[0], zero_word()), fifo[0].id);
  pop_fifo();
end;

rule "store hits a pending entry"
  fifo_count > 0 & lookup(fifo[0].sector) != -1
  & table[lookup(fifo[0].sector)].state = PENDING
==>
var w: Way;
begin
  w := lookup(fifo[0].sector);
  table[w].data := store_word(fifo[0], table[w].data);
  table[w].enables := mask_or(table[w].enables, fifo[0].enables);
  pop_fifo();
end;

rule "partial store allocates"
  fifo_count > 0 & fifo[0].enables != 3 & lookup(fifo[0].sector) = -1
  & free_way() != -1 & credits >= NEW_STORE_CREDITS
==>
var w: Way;
begin
  w := free_way();
  table[w].state := PENDING;
  table[w].sector := fifo[0].sector;
  table[w].data := store_word(fifo[0], zero_word());
  table[w].enables := fifo[0].enables;
  credits := credits - 1;
  send_south(MERGE_READ, fifo[0].sector, zero_word(), fifo[0].id);
  pop_fifo();
end;

-- merge-return buffer head
rule "merge return accepted"
  return_count > 0 & credits >= 1
==>
var w: -1..WAYS-1;
begin
  w := lookup(returns[0].sector);
  if w = -1 then
    error "merge return for a sector with no entry";
  end;
  if table[w].state != PENDING then
    error "merge return for an entry that is already merging";
  end;
  credits := credits - 1;
  table[w].state := MERGING;
  merges[merge_count].way := w;
  merges[merge_count].data := returns[0].data;
  merge_count := merge_count + 1;
  pop_returns();
end;

-- scatter, staged bytes laid over the return, classify
rule "merged write issued"
  merge_count > 0
==>
var w: Way;
    merged: Word;
begin
  w := merges[0].way;
  assert table[w].state = MERGING "merged write from an entry that is not merging";
  for b: ByteIndex do
    if enabled(table[w].enables, b) then
      merged[b] := table[w].data[b];
    else
      merged[b] := merges[0].data[b];
    end;
  end;
  send_south(MERGED_WRITE, table[w].sector, merged, 0);
  clear_entry(w);
  for i := 0 to WAYS-1 do
    if i < WAYS-1 then
      merges[i] := merges[i+1];
    end;
  end;
  undefine merges[WAYS-1];
  merge_count := merge_count - 1;
end;

-- credit pulses
rule "store-out credit arrives"
  credits_returning > 0
==>
begin
  assert credits < STORE_CREDITS "store-out credit above the L2 buffer depth";
  credits_returning := credits_returning - 1;
  credits := credits + 1;
end;

rule "merge credit arrives"
  merge_credits_returning > 0
==>
begin
  merge_credits_returning := merge_credits_returning - 1;
  l2_merge_credits := l2_merge_credits + 1;
end;

-- L2 slice, store buffer head
rule "L2 write"
  south_count > 0 & south[0].opcode = WRITE
==>
begin
  if merge_open[south[0].sector] then
    error "write between a merge read and its merged write";
  end;
  assert south[0].id > last_id "write out of arrival order";
  last_id := south[0].id;
  memory[south[0].sector] := south[0].data;
  pop_south();
end;

rule "L2 merge read"
  south_count > 0 & south[0].opcode = MERGE_READ & l2_merge_credits > 0
==>
begin
  if merge_open[south[0].sector] then
    error "second merge read before the merged write";
  end;
  assert south[0].id > last_id "merge read out of arrival order";
  last_id := south[0].id;
  merge_open[south[0].sector] := true;
  l2_merge_credits := l2_merge_credits - 1;
  returns[return_count].sector := south[0].sector;
  returns[return_count].data := memory[south[0].sector];
  return_count := return_count + 1;
  pop_south();
end;

rule "L2 merged write"
  south_count > 0 & south[0].opcode = MERGED_WRITE
==>
begin
  if !merge_open[south[0].sector] then
    error "merged write with no merge read";
  end;
  merge_open[south[0].sector] := false;
  memory[south[0].sector] := south[0].data;
  pop_south();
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
    (v != w & table[v].state != FREE & table[w].state != FREE) -> table[v].sector != table[w].sector
  endforall endforall;

invariant "store-out credits conserved"
  credits + credits_returning + south_count + merge_count = STORE_CREDITS;

invariant "merge credits conserved"
  l2_merge_credits + return_count + merge_credits_returning = MERGE_CREDITS;

liveness "can drain"
  drained();
