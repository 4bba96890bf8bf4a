-- Beaminster-SF private pipe model

const
  SETS: 1;
  WAYS: 1;
  TAGS: 2;
  PARTITION: 3;
  XBAR_DEPTH: 2;

  -- Design rules that can be switched off to show the failure each one prevents
  SLOT_VICTIM_RULE: true;
  SLOT_CAPTURED_RULE: true;
  COUNT_CAPTURED_ALLOCATIONS: true;
  REPLAY_COUNTS_EARLY_FREE: true;
  REPLAY_HOLDS_ISSUE: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..PARTITION-1;
  count_t: 0..PARTITION;

  way_entry_t: record
    valid: boolean;
    tag: tag_t;
    nru: boolean;
  end;
  row_t: array [way_t] of way_entry_t;

  kind_t: enum { NONE, READ, EVICT, SNOOP, REFETCH };

  op_t: record
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    invalidate: boolean;
    entry: entry_t;
    writes: boolean;
    row: row_t;
    miss: boolean;
    replay: boolean;
    freed: boolean;
    way: way_t;
    spill: boolean;
    victim: tag_t;
    bank_found: boolean;
  end;

  tracker_entry_t: record
    valid: boolean;
    fetch: boolean;
    set: set_t;
    tag: tag_t;
    way: way_t;
    sent: boolean;
    hit: boolean;
    ready: boolean;
    busy: boolean;
  end;

var
  sram: array [set_t] of row_t;
  sequential: array [set_t] of row_t;
  captured: op_t;
  stage2: op_t;
  stage3: op_t;
  tracker: array [entry_t] of tracker_entry_t;
  xbar: record count: 0..XBAR_DEPTH; item: array [0..XBAR_DEPTH-1] of entry_t; end;
  global_copy: array [set_t] of array [tag_t] of boolean;
  skid: record valid: boolean; evict: boolean; set: set_t; tag: tag_t; end;
  replay: record full: boolean; set: set_t; tag: tag_t; armed: boolean; end;
  snoop: record pending: boolean; set: set_t; tag: tag_t; invalidate: boolean; end;
  holds: array [set_t] of array [tag_t] of boolean;
  allocated: array [set_t] of array [way_t] of boolean;

-- Functions

function writes_set(o: op_t; s: set_t): boolean;
begin
  return o.kind != NONE & o.writes & o.set = s;
end;

function is_request(o: op_t): boolean;
begin
  return o.kind = READ | o.kind = EVICT;
end;

function allocations(o: op_t): 0..2;
begin
  if o.kind != READ | !o.miss | o.replay then return 0; end;
  if o.spill then return 2; end;
  return 1;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !tracker[e].valid then n := n + 1; end;
  end;
  return n;
end;

function hold(s: set_t; t: tag_t): boolean;
begin
  return exists e: entry_t do tracker[e].valid & tracker[e].set = s & tracker[e].tag = t end;
end;

function pending(s: set_t; w: way_t): boolean;
begin
  if exists e: entry_t do tracker[e].valid & tracker[e].fetch & tracker[e].set = s & tracker[e].way = w end then
    return true;
  end;
  return stage2.kind = READ & stage2.miss & !stage2.replay & stage2.set = s & stage2.way = w;
end;

-- Refetch that may issue: lowest ready entry not already in flight
function refetch_ready(var e: entry_t): boolean;
var found: boolean;
begin
  found := false;
  for i: entry_t do
    if !found & tracker[i].valid & tracker[i].fetch & tracker[i].ready & !tracker[i].busy then
      found := true;
      e := i;
    end;
  end;
  return found;
end;

function touches(o: op_t; s: set_t; t: tag_t): boolean;
begin
  if o.kind = NONE | o.set != s then return false; end;
  if o.kind != REFETCH & o.tag = t then return true; end;
  return o.kind = READ & o.spill & o.victim = t;
end;

-- Line that moves toward the bank without a tracker entry yet
function in_transit(s: set_t; t: tag_t): boolean;
begin
  if captured.kind = READ & captured.spill & captured.set = s & captured.victim = t then return true; end;
  return stage2.kind = READ & stage2.spill & stage2.set = s & stage2.victim = t;
end;

procedure free_entry(e: entry_t);
begin
  if tracker[e].fetch then allocated[tracker[e].set][tracker[e].way] := false; end;
  undefine tracker[e];
  tracker[e].valid := false;
  if replay.full then replay.armed := true; end;
  if REPLAY_COUNTS_EARLY_FREE then
    if captured.kind = READ & captured.replay then captured.freed := true; end;
    if stage2.kind = READ & stage2.replay then stage2.freed := true; end;
    if stage3.kind = READ & stage3.replay then stage3.freed := true; end;
  end;
end;

procedure allocate(fetch: boolean; s: set_t; t: tag_t; w: way_t);
var found: boolean; e: entry_t;
begin
  found := false;
  for i: entry_t do
    if !found & !tracker[i].valid then found := true; e := i; end;
  end;
  if !found then error "tracker partition overflow"; end;
  if xbar.count = XBAR_DEPTH then error "crossbar queue overflow"; end;
  undefine tracker[e];
  tracker[e].valid := true;
  tracker[e].fetch := fetch;
  tracker[e].set := s;
  tracker[e].tag := t;
  tracker[e].sent := false;
  tracker[e].busy := false;
  tracker[e].ready := false;
  if fetch then tracker[e].way := w; end;
  xbar.item[xbar.count] := e;
  xbar.count := xbar.count + 1;
end;

procedure set_nru(var r: row_t; w: way_t);
begin
  r[w].nru := true;
  if forall v: way_t do r[v].nru end then
    for v: way_t do
      if v != w then r[v].nru := false; end;
    end;
  end;
end;

procedure empty_way(var r: row_t; w: way_t);
begin
  r[w].valid := false;
  r[w].nru := false;
  undefine r[w].tag;
end;

-- Compare of the captured op on the bypassed row
procedure compare(var o: op_t);
var r: row_t; hit: boolean; w: way_t; found: boolean;
begin
  if writes_set(stage2, o.set) then
    r := stage2.row;
  elsif writes_set(stage3, o.set) then
    r := stage3.row;
  else
    r := sram[o.set];
  end;
  if r != sequential[o.set] then error "compare row differs from sequential row"; end;

  o.writes := false;
  hit := false;
  if o.kind != REFETCH then
    for v: way_t do
      if r[v].valid & r[v].tag = o.tag then hit := true; w := v; end;
    end;
  end;

  switch o.kind
  case REFETCH:
    w := tracker[o.entry].way;
    if isundefined(r[w].tag) | r[w].tag != tracker[o.entry].tag then error "refetch into a reused way"; end;
    r[w].valid := true;
    o.writes := true;

  case SNOOP:
    if holds[o.set][o.tag] & !hit & !o.bank_found then error "snoop lookup misses a held line"; end;
    if o.invalidate then holds[o.set][o.tag] := false; end;
    if hit & o.invalidate then
      if allocated[o.set][w] then error "snoop invalidates a pending way"; end;
      empty_way(r, w);
      o.writes := true;
    end;

  case EVICT:
    if hit then
      r[w].valid := false;
      o.writes := true;
    end;
    holds[o.set][o.tag] := false;

  case READ:
    if hit then
      holds[o.set][o.tag] := true;
      o.miss := false;
      o.writes := !r[w].nru;
      set_nru(r, w);
    else
      o.miss := true;
      found := false;
      for v: way_t do
        if !found & !pending(o.set, v) & !r[v].valid then found := true; w := v; end;
      end;
      for v: way_t do
        if !found & !pending(o.set, v) & !r[v].nru then found := true; w := v; end;
      end;
      for v: way_t do
        if !found & !pending(o.set, v) then found := true; w := v; end;
      end;
      if !found then
        o.replay := true;
        o.freed := false;
      else
        if allocated[o.set][w] then error "way allocated twice while pending"; end;
        allocated[o.set][w] := true;
        holds[o.set][o.tag] := true;
        o.way := w;
        o.spill := r[w].valid;
        if o.spill then o.victim := r[w].tag; end;
        empty_way(r, w);
        r[w].valid := true;
        r[w].tag := o.tag;
        set_nru(r, w);
        o.writes := true;
      end;
    end;
  else
  end;

  if o.writes then
    o.row := r;
    sequential[o.set] := r;
  end;
end;

procedure make_op(var o: op_t; k: kind_t; s: set_t; t: tag_t);
begin
  undefine o;
  o.kind := k;
  o.set := s;
  o.tag := t;
  o.replay := false;
  o.spill := false;
end;

procedure tidy(var o: op_t);
begin
  if o.kind = NONE then undefine o; o.kind := NONE; return; end;
  if !o.writes then undefine o.row; end;
end;

-- Clock edge with environment choices

ruleset request: 0..2*SETS*TAGS; done: 0..PARTITION; send: boolean; home: 0..SETS*TAGS do
  rule "clock"
    (home = 0 | !snoop.pending) & (!send | xbar.count > 0)
    & (done = PARTITION | (tracker[done].valid & tracker[done].sent & !tracker[done].ready))
  ==>
  var
    refetch_entry: entry_t;
    refetch_wants: boolean;
    port_free: boolean;
    slot: boolean;
    want: boolean;
    issue: op_t;
    issued: boolean;
    head_set: set_t;
    head_tag: tag_t;
    pushes: 0..4;
    e: entry_t;
  begin
    -- Compare the captured op
    if captured.kind != NONE then compare(captured); end;

    -- Decide this cycle's issue from registered state
    port_free := !(stage3.kind != NONE & stage3.writes);
    refetch_wants := refetch_ready(refetch_entry);
    want := snoop.pending & !hold(snoop.set, snoop.tag);
    slot := want & port_free & !refetch_wants
            & !(SLOT_CAPTURED_RULE & is_request(captured))
            & !(stage2.kind != NONE & stage2.kind != REFETCH & stage2.set = snoop.set & stage2.tag = snoop.tag)
            & !(stage3.kind != NONE & stage3.kind != REFETCH & stage3.set = snoop.set & stage3.tag = snoop.tag)
            & !(SLOT_VICTIM_RULE & (touches(stage2, snoop.set, snoop.tag) | touches(stage3, snoop.set, snoop.tag)));
    issued := false;
    undefine issue;
    issue.kind := NONE;

    if port_free & refetch_wants then
      make_op(issue, REFETCH, tracker[refetch_entry].set, 0);
      undefine issue.tag;
      issue.entry := refetch_entry;
      tracker[refetch_entry].busy := true;
      issued := true;
    elsif want & slot then
      if in_transit(snoop.set, snoop.tag) then error "snoop issues while its line is in transit"; end;
      make_op(issue, SNOOP, snoop.set, snoop.tag);
      issue.invalidate := snoop.invalidate;
      issue.bank_found := global_copy[snoop.set][snoop.tag];
      if snoop.invalidate then
        global_copy[snoop.set][snoop.tag] := false;
      end;
      undefine snoop;
      snoop.pending := false;
      issued := true;
    elsif port_free & !want & (replay.full & replay.armed | !replay.full & skid.valid) then
      if replay.full then
        head_set := replay.set;
        head_tag := replay.tag;
      else
        head_set := skid.set;
        head_tag := skid.tag;
      end;
      if COUNT_CAPTURED_ALLOCATIONS then
        pushes := allocations(captured) + allocations(stage2);
      else
        pushes := allocations(stage2) + allocations(stage3);
      end;
      if !hold(head_set, head_tag) & free_entries() >= 2 + pushes & xbar.count + 2 + pushes <= XBAR_DEPTH
         & !(REPLAY_HOLDS_ISSUE & (captured.kind = READ & captured.replay | stage2.kind = READ & stage2.replay)) then
        if replay.full then
          make_op(issue, READ, head_set, head_tag);
          undefine replay;
          replay.full := false;
        else
          if skid.evict then
            make_op(issue, EVICT, head_set, head_tag);
          else
            make_op(issue, READ, head_set, head_tag);
          end;
          undefine skid;
          skid.valid := false;
        end;
        issued := true;
      end;
    end;

    -- Edge: load of the replay register, write of S3, release of a refetch
    if stage2.kind = READ & stage2.replay then
      if replay.full then error "replay register overflow"; end;
      replay.full := true;
      replay.set := stage2.set;
      replay.tag := stage2.tag;
      replay.armed := stage2.freed;
    end;
    if stage3.kind != NONE & stage3.writes then sram[stage3.set] := stage3.row; end;
    if stage3.kind = REFETCH then free_entry(stage3.entry); end;

    -- Edge: allocations of the op leaving S2
    if stage2.kind = READ & stage2.miss & !stage2.replay then
      if stage2.spill then allocate(false, stage2.set, stage2.victim, 0); end;
      allocate(true, stage2.set, stage2.tag, stage2.way);
    end;

    -- Edge: bank answers one entry
    if done != PARTITION then
      if tracker[done].fetch & tracker[done].hit then
        tracker[done].ready := true;
      else
        free_entry(done);
      end;
    end;

    -- Edge: crossbar sends its head to the bank
    if send then
      e := xbar.item[0];
      tracker[e].sent := true;
      if tracker[e].fetch then
        tracker[e].hit := global_copy[tracker[e].set][tracker[e].tag];
        global_copy[tracker[e].set][tracker[e].tag] := false;
      else
        global_copy[tracker[e].set][tracker[e].tag] := true;
      end;
      for i: 0..XBAR_DEPTH-1 do
        if i + 1 < xbar.count then xbar.item[i] := xbar.item[i + 1]; end;
      end;
      xbar.count := xbar.count - 1;
      undefine xbar.item[xbar.count];
    end;

    -- Edge: shift the stages
    stage3 := stage2;
    stage2 := captured;
    captured := issue;
    tidy(stage3);
    tidy(stage2);

    -- Edge: new skid head and new home snoop
    if request != 0 & !skid.valid then
      skid.valid := true;
      skid.evict := request > SETS*TAGS;
      skid.set := ((request - 1) % (SETS*TAGS)) / TAGS;
      skid.tag := (request - 1) % TAGS;
    end;
    if home != 0 then
      snoop.pending := true;
      snoop.invalidate := true;
      snoop.set := ((home - 1) % (SETS*TAGS)) / TAGS;
      snoop.tag := (home - 1) % TAGS;
    end;
  end;
endruleset;

-- Reset

startstate
begin
  for s: set_t do
    for w: way_t do
      empty_way(sram[s], w);
      empty_way(sequential[s], w);
      allocated[s][w] := false;
    end;
    for t: tag_t do
      global_copy[s][t] := false;
      holds[s][t] := false;
    end;
  end;
  undefine captured;
  captured.kind := NONE;
  undefine stage2;
  stage2.kind := NONE;
  undefine stage3;
  stage3.kind := NONE;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  undefine xbar;
  xbar.count := 0;
  undefine skid;
  skid.valid := false;
  undefine replay;
  replay.full := false;
  undefine snoop;
  snoop.pending := false;
end;

-- Properties

cover "replay register full"
  replay.full;

cover "refetch update in S2"
  stage2.kind = REFETCH;

cover "home snoop waits on a victim in S2 or S3"
  snoop.pending & !hold(snoop.set, snoop.tag)
  & (touches(stage2, snoop.set, snoop.tag) | touches(stage3, snoop.set, snoop.tag));

cover "row bypass from S2"
  captured.kind != NONE & writes_set(stage2, captured.set);

liveness "every request and move drains"
  !skid.valid & !replay.full & !snoop.pending & xbar.count = 0
  & captured.kind = NONE & stage2.kind = NONE & stage3.kind = NONE
  & forall e: entry_t do !tracker[e].valid end;
