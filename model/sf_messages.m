-- Beaminster-SF message model

const
  CLUSTERS: 2;
  CORES: 1;
  LINES: 2;
  PRIVATE_WAYS: 1;
  GLOBAL_WAYS: 1;
  PARTITION: 2;
  SKID_DEPTH: 1;
  QUEUE_DEPTH: CLUSTERS * PARTITION + 1;
  SNOOP_DEPTH: 1;
  BIQ_ENTRIES: 1;

  -- Design rules that can be switched off to show the failure each one prevents
  SLOT_VICTIM_RULE: true;
  COMPLETION_CHECK: true;
  SNOOP_TRACKER_HOLD: true;
  REPLAY_COUNTS_EARLY_FREE: true;

type
  cluster_t: scalarset(CLUSTERS);
  line_t: scalarset(LINES);
  core_t: 0..CORES-1;
  pway_t: 0..PRIVATE_WAYS-1;
  gway_t: 0..GLOBAL_WAYS-1;
  entry_t: 0..PARTITION-1;
  biq_t: 0..BIQ_ENTRIES-1;

  request_t: record
    evict: boolean;
    line: line_t;
    core: core_t;
  end;

  outcome_t: enum { READ_HIT, READ_MISS, REPLAY, EVICT_HIT, EVICT_MISS };

  op_t: record
    valid: boolean;
    request: request_t;
    outcome: outcome_t;
    way: pway_t;
    spill: boolean;
    victim: line_t;
    freed: boolean;
  end;

  private_entry_t: record
    tag: line_t;
    presence: array [core_t] of boolean;
    nru: boolean;
  end;

  global_entry_t: record
    tag: line_t;
    presence: array [cluster_t] of boolean;
  end;

  tracker_entry_t: record
    valid: boolean;
    fetch: boolean;
    line: line_t;
    way: pway_t;
    ready: boolean;
  end;

  kind_t: enum { QUERY, SPILL, SNOOP };

  message_t: record
    kind: kind_t;
    line: line_t;
    cluster: cluster_t;
    tid: entry_t;
    invalidate: boolean;
  end;

  snoop_t: record
    line: line_t;
    invalidate: boolean;
    home: boolean;
    id: biq_t;
  end;

  stage_t: enum { FREE, QUEUED, LOOKUP, CHECK, COLLECT };

  home_entry_t: record
    stage: stage_t;
    line: line_t;
    invalidate: boolean;
    found: array [cluster_t] of boolean;
    to_send: array [cluster_t] of boolean;
    waiting: array [cluster_t] of boolean;
    must: array [cluster_t] of boolean;
  end;

  biq_entry_t: record
    valid: boolean;
    line: line_t;
    to_send: array [cluster_t] of boolean;
    waiting: array [cluster_t] of boolean;
  end;

var
  held: array [cluster_t] of array [line_t] of array [core_t] of boolean;
  skid: array [cluster_t] of record count: 0..SKID_DEPTH; item: array [0..SKID_DEPTH-1] of request_t; end;
  replay: array [cluster_t] of record full: boolean; request: request_t; armed: boolean; end;
  flight: array [cluster_t] of op_t;
  private_row: array [cluster_t] of array [pway_t] of private_entry_t;
  tracker: array [cluster_t] of array [entry_t] of tracker_entry_t;
  bank: record count: 0..QUEUE_DEPTH; item: array [0..QUEUE_DEPTH-1] of message_t; end;
  global_row: array [gway_t] of global_entry_t;
  plru: gway_t;
  biq: array [biq_t] of biq_entry_t;
  snoop_out: array [cluster_t] of record count: 0..SNOOP_DEPTH; item: array [0..SNOOP_DEPTH-1] of snoop_t; end;
  home: home_entry_t;

-- Functions

function holds(c: cluster_t; l: line_t): boolean;
begin
  return exists k: core_t do held[c][l][k] end;
end;

function way_valid(c: cluster_t; w: pway_t): boolean;
begin
  return exists k: core_t do private_row[c][w].presence[k] end;
end;

function private_has(c: cluster_t; l: line_t): boolean;
begin
  return exists w: pway_t do way_valid(c, w) & private_row[c][w].tag = l end;
end;

function global_valid(w: gway_t): boolean;
begin
  return exists c: cluster_t do global_row[w].presence[c] end;
end;

function global_has(c: cluster_t; l: line_t): boolean;
begin
  return exists w: gway_t do global_valid(w) & global_row[w].tag = l & global_row[w].presence[c] end;
end;

function pending(c: cluster_t; w: pway_t): boolean;
begin
  return exists e: entry_t do
    tracker[c][e].valid & tracker[c][e].fetch & tracker[c][e].way = w
  end;
end;

function tracker_hold(l: line_t): boolean;
begin
  return exists c: cluster_t do exists e: entry_t do
    tracker[c][e].valid & tracker[c][e].line = l
  end end;
end;

function free_entries(c: cluster_t): 0..PARTITION;
var n: 0..PARTITION;
begin
  n := 0;
  for e: entry_t do
    if !tracker[c][e].valid then n := n + 1; end;
  end;
  return n;
end;

function biq_hit(l: line_t): boolean;
begin
  return exists i: biq_t do biq[i].valid & biq[i].line = l end;
end;

function biq_free(): boolean;
begin
  return exists i: biq_t do !biq[i].valid end;
end;

-- A READ of the line from this cluster that the home node has not yet seen answered
function read_unanswered(c: cluster_t; l: line_t): boolean;
begin
  if exists i: 0..SKID_DEPTH-1 do i < skid[c].count & skid[c].item[i].line = l end then return true; end;
  if replay[c].full & replay[c].request.line = l then return true; end;
  if flight[c].valid & flight[c].request.line = l then return true; end;
  return exists i: 0..QUEUE_DEPTH-1 do
    i < bank.count & bank.item[i].kind = QUERY & bank.item[i].cluster = c & bank.item[i].line = l
  end;
end;

function tracked(c: cluster_t; l: line_t): boolean;
begin
  if private_has(c, l) | global_has(c, l) then return true; end;
  if exists e: entry_t do tracker[c][e].valid & tracker[c][e].line = l end then return true; end;
  if read_unanswered(c, l) then return true; end;
  if flight[c].valid & flight[c].spill & flight[c].victim = l then return true; end;
  if exists i: biq_t do
       biq[i].valid & biq[i].line = l & (biq[i].to_send[c] | biq[i].waiting[c]) end then
    return true;
  end;
  return home.stage != FREE & home.line = l & home.found[c] & (home.to_send[c] | home.waiting[c]
         | home.stage = LOOKUP | home.stage = CHECK);
end;

procedure clear_way(c: cluster_t; w: pway_t);
begin
  for k: core_t do private_row[c][w].presence[k] := false; end;
  undefine private_row[c][w].tag;
  undefine private_row[c][w].nru;
end;

procedure touch_nru(c: cluster_t; w: pway_t);
begin
  private_row[c][w].nru := true;
  if forall v: pway_t do way_valid(c, v) & private_row[c][v].nru end then
    for v: pway_t do
      if v != w then private_row[c][v].nru := false; end;
    end;
  end;
end;

procedure free_entry(c: cluster_t; e: entry_t);
begin
  if !tracker[c][e].valid then error "tracker entry freed twice"; end;
  tracker[c][e].valid := false;
  undefine tracker[c][e].fetch;
  undefine tracker[c][e].line;
  undefine tracker[c][e].way;
  undefine tracker[c][e].ready;
  if replay[c].full then replay[c].armed := true; end;
  if flight[c].valid & flight[c].outcome = REPLAY & REPLAY_COUNTS_EARLY_FREE then
    flight[c].freed := true;
  end;
end;

-- Append to the bank queue, which stands for the crossbar queues and the bank input queue
procedure push_bank(m: message_t);
begin
  if bank.count = QUEUE_DEPTH then error "bank queue overflow"; end;
  bank.item[bank.count] := m;
  bank.count := bank.count + 1;
end;

procedure pop_bank();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < bank.count then bank.item[i] := bank.item[i + 1]; end;
  end;
  bank.count := bank.count - 1;
  undefine bank.item[bank.count];
end;

procedure push_snoop(c: cluster_t; s: snoop_t);
begin
  snoop_out[c].item[snoop_out[c].count] := s;
  snoop_out[c].count := snoop_out[c].count + 1;
end;

-- Snoop lookup may issue in this pipe (line and victim of the op between compare and S3 edge)
function slot_free(c: cluster_t; l: line_t): boolean;
begin
  if !flight[c].valid then return true; end;
  if flight[c].request.line = l then return false; end;
  return !(SLOT_VICTIM_RULE & flight[c].spill & flight[c].victim = l);
end;

function snoop_want(): boolean;
begin
  return home.stage = QUEUED & !(SNOOP_TRACKER_HOLD & tracker_hold(home.line)) & !biq_hit(home.line)
         & bank.count < QUEUE_DEPTH;
end;

-- Crossbar room follows from two free entries, because every queued message of a pipe holds an entry
function can_issue(c: cluster_t; r: request_t): boolean;
begin
  return !flight[c].valid & !snoop_want() & !tracker_hold(r.line) & free_entries(c) >= 2;
end;

-- Compare and row update of a cluster request (the row seen is the bypassed row)
procedure compare(c: cluster_t; r: request_t);
var hit: boolean; w: pway_t; found: boolean;
begin
  flight[c].valid := true;
  flight[c].request := r;
  flight[c].spill := false;
  hit := false;
  for v: pway_t do
    if way_valid(c, v) & private_row[c][v].tag = r.line then hit := true; w := v; end;
  end;

  if r.evict then
    if hit then
      flight[c].outcome := EVICT_HIT;
      private_row[c][w].presence[r.core] := false;
      if !way_valid(c, w) & !pending(c, w) then clear_way(c, w); end;
    else
      flight[c].outcome := EVICT_MISS;
    end;
    return;
  end;

  if hit then
    flight[c].outcome := READ_HIT;
    private_row[c][w].presence[r.core] := true;
    touch_nru(c, w);
    return;
  end;

  -- Choose victim among non-pending ways
  found := false;
  for v: pway_t do
    if !found & !pending(c, v) & !way_valid(c, v) then found := true; w := v; end;
  end;
  for v: pway_t do
    if !found & !pending(c, v) & !private_row[c][v].nru then found := true; w := v; end;
  end;
  for v: pway_t do
    if !found & !pending(c, v) then found := true; w := v; end;
  end;
  if !found then
    flight[c].outcome := REPLAY;
    flight[c].freed := false;
    return;
  end;

  flight[c].outcome := READ_MISS;
  flight[c].way := w;
  if way_valid(c, w) then
    flight[c].spill := true;
    flight[c].victim := private_row[c][w].tag;
  end;
  clear_way(c, w);
  private_row[c][w].tag := r.line;
  private_row[c][w].presence[r.core] := true;
  touch_nru(c, w);
end;

procedure allocate(c: cluster_t; fetch: boolean; l: line_t; w: pway_t; var e: entry_t);
var found: boolean;
begin
  found := false;
  for i: entry_t do
    if !found & !tracker[c][i].valid then found := true; e := i; end;
  end;
  if !found then error "tracker partition overflow"; end;
  tracker[c][e].valid := true;
  tracker[c][e].fetch := fetch;
  tracker[c][e].line := l;
  tracker[c][e].ready := false;
  if fetch then tracker[c][e].way := w; end;
end;

-- Cluster side

ruleset c: cluster_t; l: line_t; k: core_t do
  rule "cluster sends READ"
    !held[c][l][k] & skid[c].count < SKID_DEPTH & !flight[c].valid
  ==>
  begin
    held[c][l][k] := true;
    if home.stage != FREE & home.line = l then home.must[c] := false; end;
    skid[c].item[skid[c].count].evict := false;
    skid[c].item[skid[c].count].line := l;
    skid[c].item[skid[c].count].core := k;
    skid[c].count := skid[c].count + 1;
  end;

  rule "cluster sends EVICT"
    held[c][l][k] & skid[c].count < SKID_DEPTH & !flight[c].valid
  ==>
  begin
    held[c][l][k] := false;
    if home.stage != FREE & home.line = l then home.must[c] := false; end;
    skid[c].item[skid[c].count].evict := true;
    skid[c].item[skid[c].count].line := l;
    skid[c].item[skid[c].count].core := k;
    skid[c].count := skid[c].count + 1;
  end;
endruleset;

ruleset c: cluster_t do
  rule "cluster answers snoop"
    snoop_out[c].count > 0
  ==>
  var s: snoop_t; was_held: boolean;
  begin
    s := snoop_out[c].item[0];
    for i: 0..SNOOP_DEPTH-1 do
      if i + 1 < snoop_out[c].count then snoop_out[c].item[i] := snoop_out[c].item[i + 1]; end;
    end;
    snoop_out[c].count := snoop_out[c].count - 1;
    undefine snoop_out[c].item[snoop_out[c].count];

    was_held := holds(c, s.line);
    if s.invalidate then
      for k: core_t do held[c][s.line][k] := false; end;
      if home.stage != FREE & home.line = s.line then home.must[c] := false; end;
    end;

    if s.home then
      if home.stage != COLLECT | !home.waiting[c] then error "unexpected home snoop response"; end;
      home.waiting[c] := false;
    else
      if !biq[s.id].valid | !biq[s.id].waiting[c] then error "unexpected back-invalidation response"; end;
      biq[s.id].waiting[c] := false;
      if forall d: cluster_t do !biq[s.id].to_send[d] & !biq[s.id].waiting[d] end then
        undefine biq[s.id];
        biq[s.id].valid := false;
      end;
    end;
  end;
endruleset;

-- Private pipe

ruleset c: cluster_t do
  rule "pipe issues cluster request"
    skid[c].count > 0 & !replay[c].full & can_issue(c, skid[c].item[0])
  ==>
  var r: request_t;
  begin
    r := skid[c].item[0];
    for i: 0..SKID_DEPTH-1 do
      if i + 1 < skid[c].count then skid[c].item[i] := skid[c].item[i + 1]; end;
    end;
    skid[c].count := skid[c].count - 1;
    undefine skid[c].item[skid[c].count];
    compare(c, r);
  end;

  rule "pipe issues replay"
    replay[c].full & replay[c].armed & can_issue(c, replay[c].request)
  ==>
  var r: request_t;
  begin
    r := replay[c].request;
    replay[c].full := false;
    undefine replay[c].request;
    undefine replay[c].armed;
    compare(c, r);
  end;

  rule "pipe reaches S3 edge"
    flight[c].valid
  ==>
  var e: entry_t; m: message_t;
  begin
    switch flight[c].outcome
    case READ_MISS:
      if flight[c].spill then
        allocate(c, false, flight[c].victim, flight[c].way, e);
        undefine m;
        m.kind := SPILL;
        m.line := flight[c].victim;
        m.cluster := c;
        m.tid := e;
        push_bank(m);
      end;
      allocate(c, true, flight[c].request.line, flight[c].way, e);
      undefine m;
      m.kind := QUERY;
      m.line := flight[c].request.line;
      m.cluster := c;
      m.tid := e;
      push_bank(m);
    case REPLAY:
      if replay[c].full then error "replay register overflow"; end;
      replay[c].full := true;
      replay[c].request := flight[c].request;
      replay[c].armed := flight[c].freed;
    else
    end;
    undefine flight[c];
    flight[c].valid := false;
  end;

  ruleset e: entry_t do
    rule "pipe writes refetch"
      tracker[c][e].valid & tracker[c][e].fetch & tracker[c][e].ready
    ==>
    var w: pway_t;
    begin
      w := tracker[c][e].way;
      if isundefined(private_row[c][w].tag) then error "refetch into an empty way"; end;
      if private_row[c][w].tag != tracker[c][e].line then error "refetch into a reused way"; end;
      for k: core_t do private_row[c][w].presence[k] := true; end;
      free_entry(c, e);
    end;
  endruleset;
endruleset;

-- Global bank

rule "bank serves query"
  bank.count > 0 & bank.item[0].kind = QUERY
==>
var m: message_t; hit: boolean;
begin
  m := bank.item[0];
  pop_bank();
  if !tracker[m.cluster][m.tid].valid | !tracker[m.cluster][m.tid].fetch then error "query done without entry"; end;
  hit := false;
  for w: gway_t do
    if global_valid(w) & global_row[w].tag = m.line & global_row[w].presence[m.cluster] then
      hit := true;
      global_row[w].presence[m.cluster] := false;
      if !global_valid(w) then undefine global_row[w].tag; end;
    end;
  end;
  if hit then
    tracker[m.cluster][m.tid].ready := true;
  else
    free_entry(m.cluster, m.tid);
  end;
end;

rule "bank serves spill"
  bank.count > 0 & bank.item[0].kind = SPILL & biq_free()
==>
var m: message_t; done: boolean; w: gway_t; slot: biq_t;
begin
  m := bank.item[0];
  pop_bank();
  if !tracker[m.cluster][m.tid].valid | tracker[m.cluster][m.tid].fetch then error "spill done without entry"; end;
  done := false;
  for v: gway_t do
    if global_valid(v) & global_row[v].tag = m.line then
      global_row[v].presence[m.cluster] := true;
      done := true;
    end;
  end;

  if !done then
    -- Choose invalid way first, then PLRU victim
    w := plru;
    for v: gway_t do
      if !global_valid(v) then w := v; end;
    end;
    if global_valid(w) then
      for i: biq_t do
        if !biq[i].valid then slot := i; end;
      end;
      biq[slot].valid := true;
      biq[slot].line := global_row[w].tag;
      for d: cluster_t do
        biq[slot].to_send[d] := global_row[w].presence[d];
        biq[slot].waiting[d] := false;
      end;
    end;
    for d: cluster_t do global_row[w].presence[d] := false; end;
    global_row[w].tag := m.line;
    global_row[w].presence[m.cluster] := true;
    if GLOBAL_WAYS > 1 then
      for v: gway_t do
        if v != w then plru := v; end;
      end;
    end;
  end;
  free_entry(m.cluster, m.tid);
end;

rule "bank serves home snoop"
  bank.count > 0 & bank.item[0].kind = SNOOP
==>
var m: message_t;
begin
  m := bank.item[0];
  pop_bank();
  if home.stage != LOOKUP | home.line != m.line then error "unexpected bank snoop"; end;
  for w: gway_t do
    if global_valid(w) & global_row[w].tag = m.line then
      for d: cluster_t do
        home.found[d] := home.found[d] | global_row[w].presence[d];
      end;
      if m.invalidate then
        for d: cluster_t do global_row[w].presence[d] := false; end;
        undefine global_row[w].tag;
      end;
    end;
  end;
  home.stage := CHECK;
end;

-- Back-invalidation queue

ruleset i: biq_t; c: cluster_t do
  rule "back-invalidation snoops cluster"
    biq[i].valid & biq[i].to_send[c] & snoop_out[c].count < SNOOP_DEPTH
    & !exists j: biq_t do j < i & biq[j].valid & biq[j].to_send[c] end
  ==>
  var s: snoop_t;
  begin
    s.line := biq[i].line;
    s.invalidate := true;
    s.home := false;
    s.id := i;
    push_snoop(c, s);
    biq[i].to_send[c] := false;
    biq[i].waiting[c] := true;
  end;
endruleset;

-- Home snoop controller

ruleset l: line_t do
  rule "home node sends snoop"
    home.stage = FREE
  ==>
  begin
    home.stage := QUEUED;
    home.line := l;
    home.invalidate := true;
    for c: cluster_t do
      home.found[c] := false;
      home.to_send[c] := false;
      home.waiting[c] := false;
      home.must[c] := holds(c, l) & !read_unanswered(c, l);
    end;
  end;
endruleset;

rule "snoop controller issues lookups"
  snoop_want() & forall c: cluster_t do slot_free(c, home.line) end
==>
var m: message_t;
begin
  for c: cluster_t do
    for w: pway_t do
      if way_valid(c, w) & private_row[c][w].tag = home.line then
        home.found[c] := true;
        if home.invalidate then clear_way(c, w); end;
      end;
    end;
  end;
  undefine m;
  m.kind := SNOOP;
  m.line := home.line;
  m.invalidate := home.invalidate;
  push_bank(m);
  home.stage := LOOKUP;
end;

rule "snoop controller passes completion check"
  home.stage = CHECK & !(COMPLETION_CHECK & biq_hit(home.line))
==>
begin
  for c: cluster_t do home.to_send[c] := home.found[c]; end;
  home.stage := COLLECT;
end;

ruleset c: cluster_t do
  rule "snoop controller snoops cluster"
    home.stage = COLLECT & home.to_send[c] & snoop_out[c].count < SNOOP_DEPTH
  ==>
  var s: snoop_t;
  begin
    s.line := home.line;
    s.invalidate := home.invalidate;
    s.home := true;
    undefine s.id;
    push_snoop(c, s);
    home.to_send[c] := false;
    home.waiting[c] := true;
  end;
endruleset;

rule "snoop controller answers home node"
  home.stage = COLLECT & forall c: cluster_t do !home.to_send[c] & !home.waiting[c] end
==>
begin
  for c: cluster_t do
    if home.must[c] & !home.found[c] then error "home snoop answer misses a holder"; end;
  end;
  undefine home;
  home.stage := FREE;
end;

-- Reset

startstate
begin
  undefine held;
  for c: cluster_t do
    for l: line_t do
      for k: core_t do held[c][l][k] := false; end;
    end;
    undefine skid[c];
    skid[c].count := 0;
    undefine replay[c];
    replay[c].full := false;
    undefine flight[c];
    flight[c].valid := false;
    for w: pway_t do clear_way(c, w); end;
    for e: entry_t do
      undefine tracker[c][e];
      tracker[c][e].valid := false;
    end;
    undefine snoop_out[c];
    snoop_out[c].count := 0;
  end;
  undefine bank;
  bank.count := 0;
  for w: gway_t do
    undefine global_row[w];
    for c: cluster_t do global_row[w].presence[c] := false; end;
  end;
  plru := 0;
  for i: biq_t do
    undefine biq[i];
    biq[i].valid := false;
  end;
  undefine home;
  home.stage := FREE;
end;

-- Properties

invariant "every held line is tracked"
  forall c: cluster_t do forall l: line_t do holds(c, l) -> tracked(c, l) end end;

invariant "no line in both tiers for one cluster"
  forall c: cluster_t do forall l: line_t do
    !(private_has(c, l) & global_has(c, l)
      & !exists e: entry_t do tracker[c][e].valid & tracker[c][e].fetch & tracker[c][e].line = l end
      & !(flight[c].valid & flight[c].outcome = READ_MISS & flight[c].request.line = l))
  end end;

-- Colliding cases that must be reached

cover "two clusters hold one line"
  exists c: cluster_t do exists d: cluster_t do exists l: line_t do
    c != d & holds(c, l) & holds(d, l)
  end end end;

cover "spill queued to the bank"
  exists i: 0..QUEUE_DEPTH-1 do i < bank.count & bank.item[i].kind = SPILL end;

cover "refetch ready"
  exists c: cluster_t do exists e: entry_t do tracker[c][e].valid & tracker[c][e].ready end end;

cover "back-invalidation from a full global set"
  exists i: biq_t do biq[i].valid end;

cover "home snoop waits on a spill of its line"
  home.stage = QUEUED & exists c: cluster_t do exists e: entry_t do
    tracker[c][e].valid & !tracker[c][e].fetch & tracker[c][e].line = home.line
  end end;

cover "home snoop waits on a query of its line"
  home.stage = QUEUED & exists c: cluster_t do exists e: entry_t do
    tracker[c][e].valid & tracker[c][e].fetch & !tracker[c][e].ready & tracker[c][e].line = home.line
  end end;

cover "home snoop waits on a refetch of its line"
  home.stage = QUEUED & exists c: cluster_t do exists e: entry_t do
    tracker[c][e].valid & tracker[c][e].ready & tracker[c][e].line = home.line
  end end;

cover "home snoop held off by a victim before its spill entry"
  snoop_want() & exists c: cluster_t do
    flight[c].valid & flight[c].spill & flight[c].victim = home.line
  end;

cover "home snoop waits on a back-invalidation of its line"
  home.stage = QUEUED & biq_hit(home.line);

cover "newer READ while a home snoop finds the cluster"
  home.stage != FREE & home.stage != QUEUED & exists c: cluster_t do
    home.found[c] & read_unanswered(c, home.line)
  end;
