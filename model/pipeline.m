-- Arles-RTR input queue banks and reduction pipeline, cycle by cycle

-- One rule is one clock cycle. Its parameters are what the neighbors do in
-- that cycle (a flit on the link, the allocator's or the pick's choice), so
-- every input sequence is explored. The input queue and the reduction unit
-- share no state here and are checked in separate runs (CHECK_QUEUE,
-- CHECK_REDUCE), because their product would multiply the two state counts.
-- Sizes are scaled down: 2 rows per VC per bank instead of 32, 4 credits per
-- VC instead of 64, and a 3-entry table instead of 64 with 3 contributions
-- per entry. Left out: the header macro timing (headers are taken as known
-- one cycle after the flit is written), resets, and the crossbar.

const
  -- input queue, scaled down
  LIMIT: 2;
  ROWS: 2 * LIMIT;
  VC_CREDITS: 2 * LIMIT;
  STAGING_AHEAD: true;

  -- reduction unit, scaled down
  ENTRIES: 3;
  FLOWS: 3;
  FPU_LATENCY: 4;
  INT_LANES: 8;
  ALIGN_WRITES: true;

  -- pick to write: operands reach the offload register 3 cycles after the
  -- pick, the FPU answers FPU_LATENCY later, and its response is registered
  WRITE_OFFSET: FPU_LATENCY + 4;
  INT_OFFSET: 5;
  STORE_OFFSET: 3;

  CHECK_QUEUE: true;
  CHECK_REDUCE: true;

type
  Bank: 0..1;
  Row: 0..ROWS - 1;
  Vc: 0..1;
  Rank: 0..VC_CREDITS - 1;
  Entry: 0..ENTRIES - 1;
  Count: 0..FLOWS;
  Stage: 1..WRITE_OFFSET;

  -- rank: how many older flits of the same VC sit in the banks
  Cell: record
    state: enum { FREE, RESERVED, DATA };
    vc: Vc;
    rank: Rank;
  end;

  Slot: record
    bank: Bank;
    row: Row;
  end;

  Order: record
    count: 0..VC_CREDITS;
    slot: array [0..VC_CREDITS - 1] of Slot;
  end;

  Held: record
    valid: boolean;
    vc: Vc;
    bank: Bank;
    row: Row;
  end;

  TableEntry: record
    used: boolean;
    received: Count;
    busy: boolean;
    bank: Bank;
  end;

  Write: record
    valid: boolean;
    entry: Entry;
    value: Count;
  end;

  Read: record
    valid: boolean;
    entry: Entry;
    bank: Bank;
    result: boolean;
    value: Count;
  end;

var
  -- input queue
  data: array [Bank] of array [Row] of Cell;
  order: array [Vc] of Order;
  input_reg: Held;
  staging: Held;
  read_addr: Held;
  credits: array [Vc] of 0..VC_CREDITS;

  -- reduction unit
  table: array [Entry] of TableEntry;
  psum: array [Bank] of array [Entry] of Count;
  psum_read: Read;
  line: array [Stage] of Write;
  int_busy: boolean;

-- Input queue

function rows_of(b: Bank; v: Vc): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: Row do
    if data[b][r].state != FREE & data[b][r].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function room(b: Bank; v: Vc): boolean;
begin
  return rows_of(b, v) < LIMIT;
end;

function lowest_free(b: Bank): Row;
begin
  for r: Row do
    if data[b][r].state = FREE then
      return r;
    end;
  end;
  error "bank full below the per-VC limit";
  return 0;
end;

procedure empty(var h: Held);
begin
  h.valid := false;
  undefine h.vc;
  undefine h.bank;
  undefine h.row;
end;

-- Reserve a row for the flit and append it to its VC's order
procedure place(var h: Held; b: Bank);
begin
  h.bank := b;
  h.row := lowest_free(b);
  data[b][h.row].state := RESERVED;
  data[b][h.row].vc := h.vc;
  data[b][h.row].rank := rows_of(0, h.vc) + rows_of(1, h.vc) - 1;
  order[h.vc].slot[order[h.vc].count].bank := b;
  order[h.vc].slot[order[h.vc].count].row := h.row;
  order[h.vc].count := order[h.vc].count + 1;
end;

procedure pop_order(v: Vc);
begin
  for i := 1 to VC_CREDITS - 1 do
    if i < order[v].count then
      order[v].slot[i - 1] := order[v].slot[i];
    end;
  end;
  order[v].count := order[v].count - 1;
  undefine order[v].slot[order[v].count];
end;

-- One cycle of the input queue. arrive: 0 none, 1 VC0, 2 VC1.
-- grant: 0 none, 1 VC0, 2 VC1.
procedure queue_cycle(arrive: 0..2; grant: 0..2);
var
  access: array [Bank] of 0..3;
  read_bank: Bank;
  reading: boolean;
  write_used: array [Bank] of boolean;
  stage_was: boolean;
  stage_bank: Bank;
  next_stage: Held;
  forbid: array [Bank] of boolean;
  v: Vc;
  b: Bank;
  head: Slot;
begin
  for k: Bank do
    access[k] := 0;
    write_used[k] := false;
    forbid[k] := false;
  end;
  empty(next_stage);

  -- read the row fixed by the last allocation
  reading := read_addr.valid;
  if reading then
    read_bank := read_addr.bank;
    access[read_bank] := access[read_bank] + 1;
    assert data[read_bank][read_addr.row].state = DATA "row read before its flit was written";
    assert data[read_bank][read_addr.row].vc = read_addr.vc
         & data[read_bank][read_addr.row].rank = 0 "flit lost or reordered";
    data[read_bank][read_addr.row].state := FREE;
    undefine data[read_bank][read_addr.row].vc;
    undefine data[read_bank][read_addr.row].rank;
    for k: Bank do
      for r: Row do
        if data[k][r].state != FREE & data[k][r].vc = read_addr.vc then
          data[k][r].rank := data[k][r].rank - 1;
        end;
      end;
    end;
    -- return the credit here, sooner than the real link loop, so that
    -- arrivals come as densely as the protocol allows
    credits[read_addr.vc] := credits[read_addr.vc] + 1;
  else
    undefine read_bank;
  end;

  -- write the staged flit first, into its reserved row
  stage_was := staging.valid;
  if staging.valid then
    stage_bank := staging.bank;
    if !reading | stage_bank != read_bank then
      access[stage_bank] := access[stage_bank] + 1;
      write_used[stage_bank] := true;
      data[stage_bank][staging.row].state := DATA;
      empty(staging);
    end;
  end;

  -- write the arriving flit into the bank not read, or stage it
  if input_reg.valid then
    v := input_reg.vc;
    if reading then
      b := 1 - read_bank;
    elsif !write_used[0] & room(0, v) then
      b := 0;
    else
      b := 1;
    end;
    if !write_used[b] & room(b, v) then
      place(input_reg, b);
      access[b] := access[b] + 1;
      data[b][input_reg.row].state := DATA;
    else
      assert !staging.valid "flit lost: staging register full";
      next_stage := input_reg;
      if room(b, v) then
        place(next_stage, b);
      else
        assert room(1 - b, v) "no bank has room within the per-VC limit";
        place(next_stage, 1 - b);
      end;
    end;
    empty(input_reg);
  end;
  if next_stage.valid then
    staging := next_stage;
  end;

  for k: Bank do
    assert access[k] <= 1 "two accesses to one data bank in a cycle";
  end;

  -- allocation keeps the next read off the staged flit's bank
  if STAGING_AHEAD then
    if staging.valid then
      forbid[staging.bank] := true;
    end;
  else
    if stage_was then
      forbid[stage_bank] := true;
    end;
  end;
  empty(read_addr);
  if grant > 0 then
    v := grant - 1;
    head := order[v].slot[0];
  end;
  if grant > 0 & !forbid[head.bank] then
    read_addr.valid := true;
    read_addr.vc := v;
    read_addr.bank := head.bank;
    read_addr.row := head.row;
    pop_order(v);
  end;

  -- capture the link flit in the input register
  if arrive > 0 then
    v := arrive - 1;
    assert credits[v] > 0 "flit sent without a credit";
    credits[v] := credits[v] - 1;
    input_reg.valid := true;
    input_reg.vc := v;
  end;
end;

-- A VC is offered when its oldest flit arrived before this cycle. The
-- allocation rule then drops the grant when that flit's bank must stay unread.
function can_grant(grant: 0..2): boolean;
begin
  return grant = 0 | order[grant - 1].count > 0;
end;

-- Reduction unit

function write_offset(fpu: boolean; store: boolean): Stage;
begin
  if ALIGN_WRITES | fpu then
    return WRITE_OFFSET;
  elsif store then
    return STORE_OFFSET;
  end;
  return INT_OFFSET;
end;

-- The last entry reduces FP32 and the others INT32, so both latencies mix
function is_fpu(e: Entry): boolean;
begin
  return e = ENTRIES - 1;
end;

procedure schedule(e: Entry; at: Stage; value: Count);
begin
  assert !line[at].valid "two partial-sum writes scheduled for one cycle";
  line[at].valid := true;
  line[at].entry := e;
  line[at].value := value;
end;

-- One cycle of the reduction unit. action: 0 idle, 1 first two
-- contributions, 2 one contribution with the stored partial, 3 a
-- contribution stored alone, 4 send the finished result.
procedure reduce_cycle(action: 0..4; e: Entry);
var
  access: array [Bank] of 0..3;
  read_bank: Bank;
  reading: boolean;
  w: Write;
  value: Count;
begin
  for k: Bank do
    access[k] := 0;
  end;

  -- psum read fixed by the last pick
  reading := psum_read.valid;
  if reading then
    read_bank := psum_read.bank;
    access[read_bank] := access[read_bank] + 1;
    assert !isundefined(psum[read_bank][psum_read.entry]) "partial sum read from a row never written";
    value := psum[read_bank][psum_read.entry];
    if psum_read.result then
      assert value = FLOWS "result lost a contribution";
      table[psum_read.entry].used := false;
      table[psum_read.entry].busy := false;
      undefine table[psum_read.entry].received;
      undefine table[psum_read.entry].bank;
      undefine psum[read_bank][psum_read.entry];
    else
      assert value = psum_read.value "partial sum changed while its entry was busy";
      -- the operation adds one contribution to the partial
      for s: Stage do
        if line[s].valid & line[s].entry = psum_read.entry & isundefined(line[s].value) then
          line[s].value := value + 1;
        end;
      end;
    end;
  else
    undefine read_bank;
  end;

  -- the write stage: store, integer or FPU result, into the bank not read
  w := line[1];
  if w.valid then
    assert !isundefined(w.value) "result written before its operand was read";
    if reading then
      psum[1 - read_bank][w.entry] := w.value;
      undefine psum[read_bank][w.entry];
      table[w.entry].bank := 1 - read_bank;
      access[1 - read_bank] := access[1 - read_bank] + 1;
    else
      psum[0][w.entry] := w.value;
      undefine psum[1][w.entry];
      table[w.entry].bank := 0;
      access[0] := access[0] + 1;
    end;
    assert table[w.entry].busy "result for an entry that was not busy";
    table[w.entry].busy := false;
  end;
  for s := 1 to WRITE_OFFSET - 1 do
    line[s] := line[s + 1];
  end;
  line[WRITE_OFFSET].valid := false;
  undefine line[WRITE_OFFSET].entry;
  undefine line[WRITE_OFFSET].value;

  for k: Bank do
    assert access[k] <= 1 "two accesses to one partial-sum bank in a cycle";
  end;

  -- pick, match and update in the same cycle
  psum_read.valid := false;
  undefine psum_read.entry;
  undefine psum_read.bank;
  undefine psum_read.result;
  undefine psum_read.value;
  int_busy := false;
  switch action
    case 1:
      table[e].used := true;
      table[e].received := 2;
      table[e].busy := true;
      schedule(e, write_offset(is_fpu(e), false), 2);
      int_busy := !is_fpu(e) & INT_LANES = 4;
    case 2:
      table[e].received := table[e].received + 1;
      table[e].busy := true;
      psum_read.valid := true;
      psum_read.entry := e;
      psum_read.bank := table[e].bank;
      psum_read.result := false;
      psum_read.value := table[e].received - 1;
      schedule(e, write_offset(is_fpu(e), false), 0);
      undefine line[write_offset(is_fpu(e), false)].value;
      int_busy := !is_fpu(e) & INT_LANES = 4;
    case 3:
      table[e].used := true;
      table[e].received := 1;
      table[e].busy := true;
      schedule(e, write_offset(false, true), 1);
    case 4:
      table[e].busy := true;
      psum_read.valid := true;
      psum_read.entry := e;
      psum_read.bank := table[e].bank;
      psum_read.result := true;
      undefine psum_read.value;
  end;
end;

function can_pick(action: 0..4; e: Entry): boolean;
begin
  switch action
    case 0:
      return e = 0;
    case 1, 3:
      return !table[e].used & !(action = 1 & !is_fpu(e) & int_busy);
    case 2:
      return table[e].used & !table[e].busy & table[e].received < FLOWS
           & !(!is_fpu(e) & int_busy);
    case 4:
      return table[e].used & !table[e].busy & table[e].received = FLOWS;
  end;
  return false;
end;

startstate "reset"
begin
  for b: Bank do
    for r: Row do
      data[b][r].state := FREE;
      undefine data[b][r].vc;
      undefine data[b][r].rank;
    end;
    for e: Entry do
      undefine psum[b][e];
    end;
  end;
  for v: Vc do
    order[v].count := 0;
    undefine order[v].slot;
    credits[v] := VC_CREDITS;
  end;
  empty(input_reg);
  empty(staging);
  empty(read_addr);
  for e: Entry do
    table[e].used := false;
    table[e].received := 0;
    undefine table[e].received;
    table[e].busy := false;
    undefine table[e].bank;
  end;
  psum_read.valid := false;
  undefine psum_read.entry;
  undefine psum_read.bank;
  undefine psum_read.result;
  undefine psum_read.value;
  for s: Stage do
    line[s].valid := false;
    undefine line[s].entry;
    undefine line[s].value;
  end;
  int_busy := false;
end;

ruleset arrive: 0..2; grant: 0..2 do
  rule "queue cycle"
    CHECK_QUEUE
    & (arrive = 0 | credits[arrive - 1] > 0)
    & can_grant(grant)
  ==>
  begin
    queue_cycle(arrive, grant);
  end;
end;

ruleset action: 0..4; e: Entry do
  rule "reduction cycle"
    CHECK_REDUCE & can_pick(action, e)
  ==>
  begin
    reduce_cycle(action, e);
  end;
end;

-- Credits, queued flits and the registers in front of the banks add up
invariant "queue credits conserved"
  forall v: Vc do
    credits[v] + order[v].count
      + ((input_reg.valid & input_reg.vc = v) ? 1 : 0)
      + ((read_addr.valid & read_addr.vc = v) ? 1 : 0)
    = VC_CREDITS
  end;

invariant "per-VC bank limit"
  forall b: Bank do forall v: Vc do
    rows_of(b, v) <= LIMIT
  end end;
