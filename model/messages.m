-- Arles-RTR message protocol on a 2x2 mesh

-- The model keeps the messages of the protocol and drops cycle timing. Each
-- rule is one step of one unit, so every interleaving of the routers and
-- network interfaces is explored. Tile t sits at (t mod 2, t div 2). Tiles 0
-- and 3 multicast to all four tiles, all four tiles reduce to tile 0, tile 2
-- writes to tile 1 and tile 1 reads from tile 2.
--
-- Left out: barriers and their release multicast (a reduction and a
-- multicast, each checked here), AXI4 ID ordering, more than one outstanding
-- response per interface, the busy time of a reduction entry (the pipeline
-- model covers it), resets, and the multicast B responses in runs with
-- MCAST_RESPONSES false. Sizes are scaled down: 2 credits per VC instead of
-- 64, 2 ejection slots instead of 6, a 2-entry table instead of 64.

const
  -- sizes, scaled down (EJECT_DEPTH at most CREDITS)
  CREDITS: 2;
  EJECT_DEPTH: 2;
  LOCAL_DEPTH: 1;
  TABLE_SIZE: 2;

  -- traffic
  MCAST_BURST: 3;
  MCAST_FLITS: 1;
  RED_FLITS: 1;
  WRITE_FLITS: 3;
  READ_FLITS: 2;
  USE_MCAST: true;
  MCAST_SOURCES: 2;
  USE_RED: true;
  USE_UNI: true;
  MCAST_RESPONSES: true;

  -- rule variants (RESERVE: 0 never, 1 whenever waiting, 2 with credits)
  ECO_A: false;
  RESERVE: 2;

  -- derived
  MC_PACKETS: (MCAST_BURST + MCAST_FLITS - 1) / MCAST_FLITS;
  REQ_M1: 0;
  REQ_M2: MC_PACKETS;
  REQ_R1: 2 * MC_PACKETS;
  REQ_R2: REQ_R1 + 1;
  REQ_W: REQ_R1 + 2;
  REQ_RD: REQ_R1 + 3;
  NUM_REQ: REQ_R1 + 4;
  MAX_FLITS: 3;
  PROG_MAX: 2 * MC_PACKETS + 4;

  -- ports
  P_N: 0;
  P_E: 1;
  P_S: 2;
  P_W: 3;
  P_L: 4;

type
  Tile: 0..3;
  Port: 0..4;
  Vc: 0..1;
  Set5: 0..31;
  Set4: 0..15;
  ReqId: 0..NUM_REQ - 1;
  Index: 0..MAX_FLITS - 1;
  Depth: 0..CREDITS;
  CreditCount: 0..4;
  Class: enum { C_MCAST, C_REDUCE, C_WRITE, C_READ };
  EntryId: scalarset(TABLE_SIZE);

  -- origin: responding tile; value: contributors merged so far;
  -- result: a merged result leaving the local input
  Flit: record
    rsp: boolean;
    req: ReqId;
    index: Index;
    last: boolean;
    origin: Tile;
    value: Set4;
    result: boolean;
  end;

  Queue: record
    count: Depth;
    slot: array [0..CREDITS - 1] of Flit;
  end;

  -- the packet whose head has left an input and whose tail has not
  Leaving: record
    active: boolean;
    route: Set5;
    reduce: boolean;
  end;

  Lock: record
    held: boolean;
    owner: Port;
  end;

  Entry: record
    used: boolean;
    req: ReqId;
    index: Index;
    received: Set5;
    value: Set4;
  end;

  ResultPacket: record
    busy: boolean;
    req: ReqId;
    next: Index;
  end;

  Source: record
    pc: 0..PROG_MAX;
    next: Index;
  end;

  Responder: record
    busy: boolean;
    ready: boolean;
    req: ReqId;
    next: Index;
  end;

  Receiver: record
    busy: boolean;
    req: ReqId;
    origin: Tile;
    next: Index;
  end;

var
  inq: array [Tile] of array [Port] of array [Vc] of Queue;
  leaving: array [Tile] of array [Port] of array [Vc] of Leaving;
  lock: array [Tile] of array [Port] of array [Vc] of Lock;
  credit: array [Tile] of array [Port] of array [Vc] of CreditCount;
  eject: array [Tile] of array [Vc] of Queue;
  table: array [Tile] of array [EntryId] of Entry;
  results: array [Tile] of ResultPacket;
  source: array [Tile] of Source;
  responder: array [Tile] of Responder;
  receiver: array [Tile] of array [Vc] of Receiver;
  mcast_seen: array [Tile] of array [0..1] of 0..MC_PACKETS;
  responses: array [ReqId] of Set4;
  reduced: array [ReqId] of 0..MAX_FLITS;

-- Bit sets

function has(set: Set5; i: Port): boolean;
begin
  return ((set >> i) & 1) = 1;
end;

function with_bit(set: Set5; i: Port): Set5;
begin
  return (1 << i) | set;
end;

function count_bits(set: Set5): 0..5;
var n: 0..5;
begin
  n := 0;
  for i: Port do
    if has(set, i) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Mesh geometry

function tile_x(t: Tile): 0..1;
begin
  return t % 2;
end;

function tile_y(t: Tile): 0..1;
begin
  return t / 2;
end;

function has_neighbor(t: Tile; o: Port): boolean;
begin
  switch o
    case P_N: return tile_y(t) = 0;
    case P_S: return tile_y(t) = 1;
    case P_E: return tile_x(t) = 0;
    case P_W: return tile_x(t) = 1;
  else
    return false;
  end;
end;

function neighbor(t: Tile; o: Port): Tile;
begin
  switch o
    case P_N: return t + 2;
    case P_S: return t - 2;
    case P_E: return t + 1;
  else
    return t - 1;
  end;
end;

function facing(o: Port): Port;
begin
  switch o
    case P_N: return P_S;
    case P_S: return P_N;
    case P_E: return P_W;
  else
    return P_E;
  end;
end;

-- Traffic

function req_class(q: ReqId): Class;
begin
  if q < REQ_R1 then
    return C_MCAST;
  elsif q <= REQ_R2 then
    return C_REDUCE;
  elsif q = REQ_W then
    return C_WRITE;
  else
    return C_READ;
  end;
end;

-- Multicasts cover all four tiles, reductions gather all four at tile 0
function req_src(q: ReqId): Tile;
begin
  if q < REQ_M2 then
    return 0;
  elsif q < REQ_R1 then
    return 3;
  elsif q = REQ_W then
    return 2;
  elsif q = REQ_RD then
    return 1;
  else
    return 0;
  end;
end;

function req_dst(q: ReqId): Tile;
begin
  if q < REQ_M2 then
    return 0;
  elsif q < REQ_R1 then
    return 3;
  elsif q = REQ_W then
    return 1;
  elsif q = REQ_RD then
    return 2;
  else
    return 0;
  end;
end;

function req_len(q: ReqId): Index;
var k: 0..PROG_MAX;
begin
  switch req_class(q)
    case C_MCAST:
      k := (q < REQ_M2) ? q - REQ_M1 : q - REQ_M2;
      if MCAST_BURST - k * MCAST_FLITS < MCAST_FLITS then
        return MCAST_BURST - k * MCAST_FLITS - 1;
      end;
      return MCAST_FLITS - 1;
    case C_REDUCE:
      return RED_FLITS - 1;
    case C_WRITE:
      return WRITE_FLITS - 1;
  else
    return 0;
  end;
end;

function rsp_len(q: ReqId): Index;
begin
  if req_class(q) = C_READ then
    return READ_FLITS - 1;
  end;
  return 0;
end;

function prog_len(t: Tile): 0..PROG_MAX;
var n: 0..PROG_MAX;
begin
  n := 0;
  if USE_MCAST & (t = 0 | (t = 3 & MCAST_SOURCES = 2)) then
    n := n + MC_PACKETS;
  end;
  if USE_UNI & (t = 1 | t = 2) then
    n := n + 1;
  end;
  if USE_RED then
    n := n + 2;
  end;
  return n;
end;

-- Tiles 0 and 1 send R1 before R2, tiles 2 and 3 send R2 first, so the two
-- reductions reach tile 0 in opposite orders on its east and north inputs.
function prog(t: Tile; k: 0..PROG_MAX): ReqId;
var base: 0..PROG_MAX;
begin
  base := 0;
  if USE_MCAST & (t = 0 | (t = 3 & MCAST_SOURCES = 2)) then
    if k < MC_PACKETS then
      return (t = 0) ? REQ_M1 + k : REQ_M2 + k;
    end;
    base := MC_PACKETS;
  end;
  if USE_UNI & (t = 1 | t = 2) then
    if k = 0 then
      return (t = 2) ? REQ_W : REQ_RD;
    end;
    base := 1;
  end;
  if (k - base = 0) = (t < 2) then
    return REQ_R1;
  end;
  return REQ_R2;
end;

-- Routing, as the route compute of every input does it

-- A tile matches under a mask when the unmasked bit is equal
function matches(c: 0..1; v: 0..1; m: 0..1): boolean;
begin
  return m = 1 | c = v;
end;

function mask_of(q: ReqId): 0..1;
begin
  return (req_class(q) = C_MCAST | req_class(q) = C_REDUCE) ? 1 : 0;
end;

function is_target(t: Tile; q: ReqId): boolean;
begin
  return matches(tile_x(t), tile_x(req_dst(q)), mask_of(q))
       & matches(tile_y(t), tile_y(req_dst(q)), mask_of(q));
end;

function unicast_route(t: Tile; d: Tile): Set5;
begin
  if tile_x(d) > tile_x(t) then
    return with_bit(0, P_E);
  elsif tile_x(d) < tile_x(t) then
    return with_bit(0, P_W);
  elsif tile_y(d) > tile_y(t) then
    return with_bit(0, P_N);
  elsif tile_y(d) < tile_y(t) then
    return with_bit(0, P_S);
  end;
  return with_bit(0, P_L);
end;

function fork_route(t: Tile; p: Port; q: ReqId): Set5;
var
  route: Set5;
  tx: 0..1;
  ty: 0..1;
  dx: 0..1;
  dy: 0..1;
  m: 0..1;
  x_above: boolean;
  x_below: boolean;
  y_above: boolean;
  y_below: boolean;
begin
  route := 0;
  tx := tile_x(t);
  ty := tile_y(t);
  dx := tile_x(req_dst(q));
  dy := tile_y(req_dst(q));
  m := mask_of(q);
  x_above := tx = 0 & matches(1, dx, m);
  x_below := tx = 1 & matches(0, dx, m);
  y_above := ty = 0 & matches(1, dy, m);
  y_below := ty = 1 & matches(0, dy, m);
  if p = P_L | p = P_W | p = P_E then
    if p != P_E & x_above then
      route := with_bit(route, P_E);
    end;
    if p != P_W & x_below then
      route := with_bit(route, P_W);
    end;
    if matches(tx, dx, m) then
      if y_above then
        route := with_bit(route, P_N);
      end;
      if y_below then
        route := with_bit(route, P_S);
      end;
      if matches(ty, dy, m) then
        route := with_bit(route, P_L);
      end;
    end;
  elsif p = P_S then
    if y_above then
      route := with_bit(route, P_N);
    end;
    if matches(ty, dy, m) then
      route := with_bit(route, P_L);
    end;
  else
    if y_below then
      route := with_bit(route, P_S);
    end;
    if matches(ty, dy, m) then
      route := with_bit(route, P_L);
    end;
  end;
  return route;
end;

-- Inputs on which a reduction expects contributions; every tile contributes
function expected(t: Tile; q: ReqId): Set5;
var
  set: Set5;
  tx: 0..1;
  ty: 0..1;
  dx: 0..1;
  dy: 0..1;
begin
  set := with_bit(0, P_L);
  tx := tile_x(t);
  ty := tile_y(t);
  dx := tile_x(req_dst(q));
  dy := tile_y(req_dst(q));
  if tx <= dx & tx = 1 then
    set := with_bit(set, P_W);
  end;
  if tx >= dx & tx = 0 then
    set := with_bit(set, P_E);
  end;
  if tx = dx & ty <= dy & ty = 1 then
    set := with_bit(set, P_S);
  end;
  if tx = dx & ty >= dy & ty = 0 then
    set := with_bit(set, P_N);
  end;
  return set;
end;

function to_pick(t: Tile; f: Flit): boolean;
begin
  return !f.rsp & req_class(f.req) = C_REDUCE & !f.result
       & count_bits(expected(t, f.req)) >= 2;
end;

function head_route(t: Tile; p: Port; f: Flit): Set5;
begin
  if f.rsp then
    return unicast_route(t, req_src(f.req));
  elsif req_class(f.req) = C_MCAST then
    return fork_route(t, p, f.req);
  end;
  return unicast_route(t, req_dst(f.req));
end;

-- Queues

procedure push(var queue: Queue; f: Flit);
begin
  queue.slot[queue.count] := f;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Queue);
begin
  for i := 1 to CREDITS - 1 do
    if i < queue.count then
      queue.slot[i - 1] := queue.slot[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

-- Return the credit of a flit that left a link input. The return takes
-- effect at once: a later return only delays grants, because more credits
-- never disable a rule, so it finds no deadlock that this misses.
procedure return_credit(t: Tile; p: Port; v: Vc);
var
  up: Tile;
  o: Port;
begin
  if p != P_L then
    up := neighbor(t, p);
    o := facing(p);
    assert credit[up][o][v] < CREDITS "credit returned to a full counter";
    credit[up][o][v] := credit[up][o][v] + 1;
  end;
end;

-- Check that a flit arriving on a link belongs where it lands
procedure arrive(t: Tile; p: Port; v: Vc; f: Flit);
var
  queue: Queue;
  open: boolean;
begin
  queue := inq[t][p][v];
  assert queue.count < CREDITS "flit arrived without a credit";
  assert f.rsp = (v = 1) "flit on the wrong virtual channel";
  if queue.count > 0 then
    open := !queue.slot[queue.count - 1].last;
  else
    open := leaving[t][p][v].active;
  end;
  if f.index = 0 then
    assert !open "head flit inside another packet";
  else
    assert open "body flit without its head";
    if queue.count > 0 then
      assert queue.slot[queue.count - 1].req = f.req
           & queue.slot[queue.count - 1].index + 1 = f.index "body flit out of order";
    end;
  end;
  if !f.rsp & req_class(f.req) = C_REDUCE then
    assert has(expected(t, f.req), p) "contribution on an input the reduction does not expect";
  end;
  push(inq[t][p][v], f);
end;

function needs_responder(q: ReqId): boolean;
begin
  return req_class(q) = C_WRITE | req_class(q) = C_READ
       | (req_class(q) = C_MCAST & MCAST_RESPONSES);
end;

-- Network interface: check and take one flit from the local output
procedure receive(t: Tile; v: Vc; f: Flit);
var
  q: ReqId;
  m: 0..1;
begin
  q := f.req;

  -- check packet framing on this VC
  if f.index = 0 then
    assert !receiver[t][v].busy "head flit inside another packet at the interface";
  else
    assert receiver[t][v].busy & receiver[t][v].req = q & receiver[t][v].next = f.index
         "body flit out of order at the interface";
    assert !f.rsp | receiver[t][v].origin = f.origin "response flits of two tiles interleaved";
  end;
  if f.last then
    receiver[t][v].busy := false;
    undefine receiver[t][v].req;
    undefine receiver[t][v].origin;
    undefine receiver[t][v].next;
  else
    receiver[t][v].busy := true;
    receiver[t][v].req := q;
    receiver[t][v].next := f.index + 1;
    if f.rsp then
      receiver[t][v].origin := f.origin;
    end;
  end;

  -- check the flit against what this tile expects
  if v = 1 then
    assert f.rsp "request on the response channel";
    assert req_src(q) = t "response at a tile that sent no request";
    if f.last then
      assert ((responses[q] >> f.origin) & 1) = 0 "second response from one tile";
      assert req_class(q) = C_MCAST | f.origin = req_dst(q) "response from the wrong tile";
      responses[q] := (1 << f.origin) | responses[q];
    end;
  else
    assert !f.rsp "response on the request channel";
    switch req_class(q)
      case C_MCAST:
        assert is_target(t, q) "multicast at a tile outside its mask";
        m := (q < REQ_M2) ? 0 : 1;
        assert q - ((m = 0) ? REQ_M1 : REQ_M2) = mcast_seen[t][m] "multicast packets out of order";
        if f.last then
          mcast_seen[t][m] := mcast_seen[t][m] + 1;
        end;
      case C_REDUCE:
        assert t = req_dst(q) "reduction result at a tile other than the root";
        assert f.value = 15 "reduction result missing a contribution";
        assert reduced[q] = f.index "reduction result out of order";
        reduced[q] := reduced[q] + 1;
      case C_WRITE, C_READ:
        assert t = req_dst(q) "unicast at the wrong tile";
    end;
    if needs_responder(q) then
      if f.index = 0 then
        responder[t].busy := true;
        responder[t].req := q;
      end;
      if f.last then
        responder[t].ready := true;
      end;
    end;
  end;
end;

-- Switch allocation

function route_of(t: Tile; p: Port; v: Vc): Set5;
var f: Flit;
begin
  f := inq[t][p][v].slot[0];
  if f.index = 0 then
    return head_route(t, p, f);
  end;
  return leaving[t][p][v].route;
end;

function picked(t: Tile; p: Port; v: Vc): boolean;
var f: Flit;
begin
  f := inq[t][p][v].slot[0];
  if f.index = 0 then
    return to_pick(t, f);
  end;
  return leaving[t][p][v].reduce;
end;

function credits_for(t: Tile; route: Set5; v: Vc): boolean;
begin
  return forall o: Port do
    has(route, o) -> credit[t][o][v] >= ((ECO_A & count_bits(route) >= 2) ? 2 : 1)
  end;
end;

-- A multicast head waiting at another input keeps single-output heads off
-- its outputs. RESERVE 1 does so whenever it waits, RESERVE 2 only while it
-- holds the credits for every output and waits for output locks alone.
function reserved(t: Tile; o: Port; v: Vc; p: Port): boolean;
var route: Set5;
begin
  for i: Port do
    if i != p & inq[t][i][v].count > 0 then
      if inq[t][i][v].slot[0].index = 0 & !picked(t, i, v) then
        route := route_of(t, i, v);
        if count_bits(route) >= 2 & has(route, o)
           & (RESERVE = 1 | credits_for(t, route, v)) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function can_switch(t: Tile; p: Port; v: Vc): boolean;
var
  route: Set5;
  needed: CreditCount;
  head: boolean;
begin
  route := route_of(t, p, v);
  head := inq[t][p][v].slot[0].index = 0;
  needed := (ECO_A & count_bits(route) >= 2) ? 2 : 1;
  for o: Port do
    if has(route, o) then
      if credit[t][o][v] < needed then
        return false;
      end;
      if lock[t][o][v].held & lock[t][o][v].owner != p then
        return false;
      end;
      if RESERVE > 0 & head & count_bits(route) = 1 & reserved(t, o, v, p) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure grant(t: Tile; p: Port; v: Vc);
var
  f: Flit;
  route: Set5;
begin
  f := inq[t][p][v].slot[0];
  route := route_of(t, p, v);
  assert route != 0 "flit with no output";
  for o: Port do
    if has(route, o) then
      assert o = P_L | has_neighbor(t, o) "route leaves the mesh";
      assert f.index > 0 | !lock[t][o][v].held "head flit on a locked output";
      credit[t][o][v] := credit[t][o][v] - 1;
      f.result := false;
      if o = P_L & (v = 1 | (eject[t][v].count = 0 & !needs_responder(f.req))) then
        receive(t, v, f);
        credit[t][o][v] := credit[t][o][v] + 1;
      elsif o = P_L then
        assert eject[t][v].count < EJECT_DEPTH "ejection without a credit";
        push(eject[t][v], f);
      else
        arrive(neighbor(t, o), facing(o), v, f);
      end;
      if f.last then
        lock[t][o][v].held := false;
        undefine lock[t][o][v].owner;
      else
        lock[t][o][v].held := true;
        lock[t][o][v].owner := p;
      end;
    end;
  end;
  if f.index = 0 then
    leaving[t][p][v].route := route;
    leaving[t][p][v].reduce := false;
  end;
  if f.last then
    leaving[t][p][v].active := false;
    undefine leaving[t][p][v].route;
    undefine leaving[t][p][v].reduce;
  else
    leaving[t][p][v].active := true;
  end;
  pop(inq[t][p][v]);
  return_credit(t, p, v);
end;

-- Reduction pick and match

function find_entry(t: Tile; q: ReqId; i: Index): boolean;
begin
  return exists e: EntryId do
    table[t][e].used & table[t][e].req = q & table[t][e].index = i
  end;
end;

function free_entry(t: Tile): boolean;
begin
  return exists e: EntryId do !table[t][e].used end;
end;

procedure pick(t: Tile; p: Port);
var
  f: Flit;
  done: boolean;
begin
  f := inq[t][p][0].slot[0];
  done := false;
  for e: EntryId do
    if !done & table[t][e].used & table[t][e].req = f.req & table[t][e].index = f.index then
      assert !has(table[t][e].received, p) "second contribution from one input";
      assert ((f.value >> 0) & table[t][e].value) = 0 "contribution counted twice";
      table[t][e].received := with_bit(table[t][e].received, p);
      table[t][e].value := (f.value >> 0) | table[t][e].value;
      done := true;
    end;
  end;
  for e: EntryId do
    if !done & !table[t][e].used then
      table[t][e].used := true;
      table[t][e].req := f.req;
      table[t][e].index := f.index;
      table[t][e].received := with_bit(0, p);
      table[t][e].value := f.value;
      done := true;
    end;
  end;
  assert done "contribution picked with the table full";
  if f.index = 0 & !f.last then
    leaving[t][p][0].active := true;
    leaving[t][p][0].reduce := true;
    leaving[t][p][0].route := 0;
  end;
  if f.last then
    leaving[t][p][0].active := false;
    undefine leaving[t][p][0].route;
    undefine leaving[t][p][0].reduce;
  end;
  pop(inq[t][p][0]);
  return_credit(t, p, 0);
end;

-- Completion

function finished(): boolean;
begin
  for t: Tile do
    if source[t].pc != prog_len(t) then
      return false;
    end;
  end;
  for q: ReqId do
    switch req_class(q)
      case C_MCAST:
        if USE_MCAST & (q < REQ_M2 | MCAST_SOURCES = 2) then
          if MCAST_RESPONSES & responses[q] != 15 then
            return false;
          end;
          if !MCAST_RESPONSES
             & exists t: Tile do mcast_seen[t][(q < REQ_M2) ? 0 : 1] != MC_PACKETS end then
            return false;
          end;
        end;
      case C_REDUCE:
        if USE_RED & reduced[q] != RED_FLITS then
          return false;
        end;
    else
      if USE_UNI & responses[q] = 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function credit_max(o: Port): CreditCount;
begin
  return (o = P_L) ? EJECT_DEPTH : CREDITS;
end;

startstate "reset"
begin
  for t: Tile do
    for p: Port do
      for v: Vc do
        inq[t][p][v].count := 0;
        undefine inq[t][p][v].slot;
        leaving[t][p][v].active := false;
        undefine leaving[t][p][v].route;
        undefine leaving[t][p][v].reduce;
        lock[t][p][v].held := false;
        undefine lock[t][p][v].owner;
        credit[t][p][v] := credit_max(p);
      end;
    end;
    for v: Vc do
      eject[t][v].count := 0;
      undefine eject[t][v].slot;
      receiver[t][v].busy := false;
      undefine receiver[t][v].req;
      undefine receiver[t][v].origin;
      undefine receiver[t][v].next;
    end;
    for e: EntryId do
      table[t][e].used := false;
      undefine table[t][e].req;
      undefine table[t][e].index;
      undefine table[t][e].received;
      undefine table[t][e].value;
    end;
    results[t].busy := false;
    undefine results[t].req;
    undefine results[t].next;
    source[t].pc := 0;
    undefine source[t].next;
    responder[t].busy := false;
    responder[t].ready := false;
    undefine responder[t].req;
    undefine responder[t].next;
    for m := 0 to 1 do
      mcast_seen[t][m] := 0;
    end;
  end;
  for q: ReqId do
    responses[q] := 0;
    reduced[q] := 0;
  end;
end;

-- Network interface: inject requests into the local input
ruleset t: Tile do
  rule "inject request"
    source[t].pc < prog_len(t) & inq[t][P_L][0].count < LOCAL_DEPTH & !results[t].busy
  ==>
  var
    f: Flit;
  begin
    f.rsp := false;
    f.req := prog(t, source[t].pc);
    f.index := isundefined(source[t].next) ? 0 : source[t].next;
    f.last := f.index = req_len(f.req);
    undefine f.origin;
    if req_class(f.req) = C_REDUCE then
      f.value := (1 << t) | 0;
    else
      undefine f.value;
    end;
    f.result := false;
    push(inq[t][P_L][0], f);
    if f.last then
      source[t].pc := source[t].pc + 1;
      undefine source[t].next;
    else
      source[t].next := f.index + 1;
    end;
  end;
end;

-- Network interface: inject a response on VC1
ruleset t: Tile do
  rule "inject response"
    responder[t].ready & inq[t][P_L][1].count < LOCAL_DEPTH
  ==>
  var
    f: Flit;
  begin
    f.rsp := true;
    f.req := responder[t].req;
    f.index := isundefined(responder[t].next) ? 0 : responder[t].next;
    f.last := f.index = rsp_len(f.req);
    f.origin := t;
    undefine f.value;
    f.result := false;
    push(inq[t][P_L][1], f);
    if f.last then
      responder[t].busy := false;
      responder[t].ready := false;
      undefine responder[t].req;
      undefine responder[t].next;
    else
      responder[t].next := f.index + 1;
    end;
  end;
end;

-- Reduction results enter the local input in index order, one packet at a time
ruleset t: Tile; e: EntryId do
  rule "send result"
    table[t][e].used
    & table[t][e].received = expected(t, table[t][e].req)
    & inq[t][P_L][0].count < LOCAL_DEPTH
    & (results[t].busy
       ? (results[t].req = table[t][e].req & results[t].next = table[t][e].index)
       : (table[t][e].index = 0 & isundefined(source[t].next)))
  ==>
  var
    f: Flit;
  begin
    f.rsp := false;
    f.req := table[t][e].req;
    f.index := table[t][e].index;
    f.last := f.index = RED_FLITS - 1;
    undefine f.origin;
    f.value := table[t][e].value;
    f.result := true;
    push(inq[t][P_L][0], f);
    if f.last then
      results[t].busy := false;
      undefine results[t].req;
      undefine results[t].next;
    else
      results[t].busy := true;
      results[t].req := f.req;
      results[t].next := f.index + 1;
    end;
    table[t][e].used := false;
    undefine table[t][e].req;
    undefine table[t][e].index;
    undefine table[t][e].received;
    undefine table[t][e].value;
  end;
end;

-- Switch allocator: grant every output of the route at once
ruleset t: Tile; p: Port; v: Vc do
  rule "switch"
    inq[t][p][v].count > 0 & !picked(t, p, v) & can_switch(t, p, v)
  ==>
  begin
    grant(t, p, v);
  end;
end;

-- Reduction pick: match to an open entry or open a free one
ruleset t: Tile; p: Port do
  rule "pick"
    inq[t][p][0].count > 0 & picked(t, p, 0)
    & (find_entry(t, inq[t][p][0].slot[0].req, inq[t][p][0].slot[0].index) | free_entry(t))
  ==>
  begin
    pick(t, p);
  end;
end;

-- Network interface: take requests from the ejection buffer. A flit that
-- the interface always takes (every response, and a request that needs no
-- response slot behind an empty buffer) is received as it arrives instead,
-- which removes interleavings but no deadlock.
ruleset t: Tile do
  rule "eject"
    eject[t][0].count > 0
    & (eject[t][0].slot[0].index > 0
       | !needs_responder(eject[t][0].slot[0].req)
       | !responder[t].busy)
  ==>
  begin
    receive(t, 0, eject[t][0].slot[0]);
    pop(eject[t][0]);
    credit[t][P_L][0] := credit[t][P_L][0] + 1;
  end;
end;

rule "all traffic delivered"
  finished()
==>
begin
end;

-- Every link keeps its credits: counter, queue and returns in flight add up
invariant "credits conserved"
  forall t: Tile do forall o: Port do forall v: Vc do
    (o = P_L)
      ? credit[t][o][v] + eject[t][v].count = EJECT_DEPTH
      : (!has_neighbor(t, o)
         | credit[t][o][v] + inq[neighbor(t, o)][facing(o)][v].count
           = CREDITS)
  end end end;

-- An output VC is locked exactly while a packet through it is unfinished
invariant "output locks owned"
  forall t: Tile do forall o: Port do forall v: Vc do
    lock[t][o][v].held
    -> (leaving[t][lock[t][o][v].owner][v].active
        & !leaving[t][lock[t][o][v].owner][v].reduce
        & has(leaving[t][lock[t][o][v].owner][v].route, o))
  end end end;

invariant "unfinished packets hold their outputs"
  forall t: Tile do forall p: Port do forall v: Vc do
    (leaving[t][p][v].active & !leaving[t][p][v].reduce)
    -> forall o: Port do
         has(leaving[t][p][v].route, o) -> (lock[t][o][v].held & lock[t][o][v].owner = p)
       end
  end end end;

invariant "idle when finished"
  finished()
  -> forall t: Tile do
       (forall p: Port do forall v: Vc do
          inq[t][p][v].count = 0 & !lock[t][p][v].held
        end end)
       & (forall e: EntryId do !table[t][e].used end)
       & !responder[t].busy & !results[t].busy
     end;
