-- Rockface-MSC slice messages

-- FAULT selects a deliberately broken variant (make model-faults), 0 is the design.
--   1  in-flight table matched by page instead of frame
--   2  landed bits used whatever the page tag
--   3  partial write leaves the pending-line table at its near read
--   4  page miss opened while an older request to the frame is pending
--   5  far error response not counted as landed
--   6  failed line written all zero (no occupied bit)
--   7  core reset leaves cache_enable set
--   8  entry retires before its writebacks are acknowledged
--   9  page miss writes back only the sectors known dirty
--  10  held read served from the fill data in the line buffer, not near memory
--  11  page miss fills only the requested sector
--  12  write hit leaves the metadata dirty bit alone
--  13  frame rule counts earlier requests only
--  14  core reset leaves the far link as it was
--  15  held partial write merges with the fill data, not near memory
const
  FAULT: 0;
  REQUESTS: 2;
  RESETS: 1;

type
  Page: scalarset(2);
  Sector: scalarset(2);
  EntryId: 0..1;
  Data: scalarset(2);
  ReqIndex: 0..REQUESTS - 1;
  ReqCount: 0..REQUESTS;

  Kind: enum { READ, WRITE, PARTIAL };

  -- QUEUED waits in the request queue, REPLAY repeats its lookup,
  -- HELD waits on an in-flight entry, PROBING opened a probe,
  -- MERGING is a partial write whose near read is out
  Stage: enum { QUEUED, REPLAY, HELD, PROBING, MERGING };

  Request: record
    kind: Kind;
    page: Page;
    sector: Sector;
    data: Data;
    stage: Stage;
    entry: EntryId;
    opener: boolean;
  end;

  Line: record
    occupied: boolean;
    page: Page;
    valid: boolean;
    dirty: boolean;
    data: Data;
  end;

  Meta: record
    valid: boolean;
    page: Page;
    complete: boolean;
    svalid: array [Sector] of boolean;
    sdirty: array [Sector] of boolean;
  end;

  EntryState: enum { FREE, PROBE, FILL };
  FillState: enum { F_NONE, F_OUT, F_OK, F_ERR };
  EvictState: enum { EV_NONE, EV_WB };

  Entry: record
    state: EntryState;
    oldpage: Page;
    newpage: Page;
    probe: Line;
    psector: Sector;
    fill: array [Sector] of FillState;
    evict: array [Sector] of EvictState;
    filled: array [Sector] of Data;
  end;

  FarRead: enum { FR_IDLE, FR_REQ };
  FarWrite: enum { FW_IDLE, FW_REQ };

  FarReadMsg: record
    state: FarRead;
    page: Page;
  end;

  FarWriteMsg: record
    state: FarWrite;
    page: Page;
    data: Data;
  end;

var
  -- host side, oldest request first
  req: array [ReqIndex] of Request;
  nreq: ReqCount;

  -- slice
  enable: boolean;
  meta: Meta;
  entry: array [EntryId] of Entry;

  -- memories
  near: array [Sector] of Line;
  scrubbed: boolean;
  far: array [Page] of array [Sector] of Data;

  -- far link, one slot per entry and sector in each direction
  farrd: array [EntryId] of array [Sector] of FarReadMsg;
  farwr: array [EntryId] of array [Sector] of FarWriteMsg;

  -- ghost: value of every line after the writes that took effect
  ref: array [Page] of array [Sector] of Data;
  resets: 0..RESETS;

-- lookups

function open_entry(): boolean;
begin
  return exists e: EntryId do entry[e].state != FREE endexists;
end;

function busy_entries(): 0..2;
var n: 0..2;
begin
  n := 0;
  for e: EntryId do
    if entry[e].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function same_line(i: ReqIndex; j: ReqIndex): boolean;
begin
  return req[i].page = req[j].page & req[i].sector = req[j].sector;
end;

-- a request still to issue a near command, as the pending-line table sees it
function line_pending(j: ReqIndex): boolean;
begin
  if FAULT = 3 & req[j].kind = PARTIAL & req[j].stage = MERGING then
    return false;
  endif;
  return true;
end;

function older_line_pending(i: ReqIndex): boolean;
begin
  return exists j: ReqIndex do j < i & same_line(i, j) & line_pending(j) endexists;
end;

-- every present request still has its effect to come, so this is the order check
function older_line_present(i: ReqIndex): boolean;
begin
  return exists j: ReqIndex do j < i & same_line(i, j) endexists;
end;

-- A later request that was served by landed bits while this one waited for
-- the entry to retire can still have its merge write to issue, so it counts.
function frame_pending(i: ReqIndex): boolean;
begin
  if FAULT = 4 then return false; endif;
  return exists j: ReqIndex do
    j < nreq & j != i &
    (j < i & line_pending(j) | FAULT != 13 & req[j].stage = MERGING)
  endexists;
end;

-- in-flight table search, by frame
function match_entry(i: ReqIndex): boolean;
begin
  return exists e: EntryId do
    entry[e].state != FREE &
    (FAULT != 1 | entry[e].state = PROBE | entry[e].newpage = req[i].page)
  endexists;
end;

function matched(i: ReqIndex): EntryId;
var m: EntryId;
begin
  for e: EntryId do
    if entry[e].state != FREE &
       (FAULT != 1 | entry[e].state = PROBE | entry[e].newpage = req[i].page) then
      m := e;
    endif;
  endfor;
  return m;
end;

function free_entry(): EntryId;
var m: EntryId;
begin
  for e: EntryId do
    if entry[e].state = FREE then m := e; endif;
  endfor;
  return m;
end;

-- landed bits serve only a request for the new page
function landed(i: ReqIndex; e: EntryId): boolean;
begin
  return entry[e].state = FILL &
         (FAULT = 2 | entry[e].newpage = req[i].page) &
         (entry[e].fill[req[i].sector] = F_OK | entry[e].fill[req[i].sector] = F_ERR);
end;

-- the lookup would open an entry: probe, page miss or sector miss
function opens_entry(i: ReqIndex): boolean;
begin
  if match_entry(i) then return false; endif;
  if !meta.valid then return true; endif;
  if meta.page != req[i].page then return true; endif;
  if meta.svalid[req[i].sector] | req[i].kind = WRITE then return false; endif;
  return true;
end;

function may_look_up(i: ReqIndex): boolean;
begin
  if i >= nreq then return false; endif;
  if req[i].stage = QUEUED then
    if exists j: ReqIndex do j < i & req[j].stage = QUEUED endexists then
      return false;
    endif;
  elsif req[i].stage = HELD then
    if !landed(i, req[i].entry) then return false; endif;
  elsif req[i].stage != REPLAY then
    return false;
  endif;
  if !enable then return true; endif;
  if older_line_pending(i) then return false; endif;
  if opens_entry(i) then
    if frame_pending(i) then return false; endif;
    if busy_entries() = 2 then return false; endif;
  endif;
  return true;
end;

-- near memory and metadata

procedure check_near(i: ReqIndex);
begin
  assert enable & scrubbed "no memory touched while the cache is disabled";
  assert !older_line_present(i) "requests to one line take effect in acceptance order";
end;

procedure near_write(s: Sector; p: Page; v: Data; dirty: boolean);
begin
  near[s].occupied := true;
  near[s].page := p;
  near[s].valid := true;
  near[s].dirty := dirty;
  near[s].data := v;
  if meta.valid & meta.page = p then
    meta.svalid[s] := true;
    meta.sdirty[s] := dirty;
  endif;
end;

procedure near_fail(s: Sector; p: Page);
begin
  if FAULT = 6 then
    near[s].occupied := false;
    undefine near[s].page;
  else
    near[s].occupied := true;
    near[s].page := p;
  endif;
  near[s].valid := false;
  near[s].dirty := false;
  undefine near[s].data;
  if meta.valid & meta.page = p then
    meta.svalid[s] := false;
    meta.sdirty[s] := false;
  endif;
end;

procedure meta_clear();
begin
  undefine meta;
  meta.valid := false;
end;

-- host side

procedure retire_request(i: ReqIndex);
begin
  for j: ReqIndex do
    if j >= i & j + 1 < nreq then
      req[j] := req[j + 1];
    endif;
  endfor;
  undefine req[nreq - 1];
  nreq := nreq - 1;
end;

function other(v: Data): Data;
var r: Data;
begin
  for d: Data do
    if d != v then r := d; endif;
  endfor;
  return r;
end;

procedure read_done(i: ReqIndex; v: Data);
begin
  assert v = ref[req[i].page][req[i].sector] "read returns the last accepted write";
  retire_request(i);
end;

-- request served by a near line holding its page
procedure serve_hit(i: ReqIndex);
var p: Page; s: Sector;
begin
  p := req[i].page;
  s := req[i].sector;
  check_near(i);
  switch req[i].kind
  case READ:
    assert near[s].occupied & near[s].page = p & near[s].valid
      "read returns the last accepted write";
    read_done(i, near[s].data);
  case WRITE:
    near_write(s, p, req[i].data, true);
    if FAULT = 12 & meta.valid & meta.page = p & meta.svalid[s] then
      meta.sdirty[s] := false;
    endif;
    ref[p][s] := req[i].data;
    retire_request(i);
  case PARTIAL:
    assert near[s].occupied & near[s].page = p & near[s].valid
      "no accepted write is lost";
    req[i].data := near[s].data;
    req[i].stage := MERGING;
    undefine req[i].entry;
    req[i].opener := false;
  endswitch;
end;

-- request served by a fill: the landing line, or the landed error
procedure serve_fill(i: ReqIndex; ok: boolean; v: Data);
var p: Page; s: Sector; merged: Data;
begin
  p := req[i].page;
  s := req[i].sector;
  check_near(i);
  switch req[i].kind
  case READ:
    if ok then read_done(i, v); else retire_request(i); endif;
  case WRITE:
    near_write(s, p, req[i].data, true);
    ref[p][s] := req[i].data;
    retire_request(i);
  case PARTIAL:
    if ok then
      assert v = ref[p][s] "no accepted write is lost";
      merged := other(v);
      near_write(s, p, merged, true);
      ref[p][s] := merged;
    endif;
    retire_request(i);
  endswitch;
end;

-- in-flight entries

procedure send_fill(e: EntryId; s: Sector);
begin
  assert farrd[e][s].state = FR_IDLE "far read slot in use";
  entry[e].fill[s] := F_OUT;
  farrd[e][s].state := FR_REQ;
  farrd[e][s].page := entry[e].newpage;
end;

-- write back the old page and fill the new one
procedure start_page_miss(e: EntryId; i: ReqIndex; old: boolean; oldpage: Page);
begin
  entry[e].state := FILL;
  entry[e].newpage := req[i].page;
  undefine entry[e].probe;
  undefine entry[e].psector;
  if old then
    entry[e].oldpage := oldpage;
  endif;

  -- read every old sector not known clean, then fill behind those reads
  for s: Sector do
    if old & (meta.valid & meta.complete & !meta.sdirty[s]) then
      -- known clean
    elsif old & FAULT = 9 & !(meta.valid & meta.sdirty[s]) then
      -- sector not known dirty
    elsif old & near[s].occupied & near[s].page = oldpage & near[s].valid & near[s].dirty then
      -- the old line goes out as soon as its near read returns
      assert farwr[e][s].state = FW_IDLE "far write slot in use";
      farwr[e][s].state := FW_REQ;
      farwr[e][s].page := oldpage;
      farwr[e][s].data := near[s].data;
      entry[e].evict[s] := EV_WB;
    endif;
    if FAULT != 11 | s = req[i].sector then
      send_fill(e, s);
    endif;
  endfor;

  meta.valid := true;
  meta.page := req[i].page;
  meta.complete := true;
  for s: Sector do
    meta.svalid[s] := false;
    meta.sdirty[s] := false;
  endfor;
end;

procedure hold(i: ReqIndex; e: EntryId; opener: boolean);
begin
  req[i].stage := HELD;
  req[i].entry := e;
  req[i].opener := opener;
end;

-- lookup at the queue head, on replay, or when a held sector lands
procedure look_up(i: ReqIndex);
var e: EntryId; s: Sector; p: Page;
begin
  p := req[i].page;
  s := req[i].sector;

  if !enable then
    retire_request(i);
    return;
  endif;

  if match_entry(i) then
    e := matched(i);
    if landed(i, e) then
      if entry[e].fill[s] = F_OK & FAULT = 10 & req[i].kind = READ then
        check_near(i);
        read_done(i, entry[e].filled[s]);
      elsif entry[e].fill[s] = F_OK & FAULT = 15 & req[i].kind = PARTIAL then
        check_near(i);
        req[i].data := entry[e].filled[s];
        req[i].stage := MERGING;
        undefine req[i].entry;
        req[i].opener := false;
      elsif entry[e].fill[s] = F_OK then
        serve_hit(i);
      elsif req[i].kind = WRITE then
        serve_fill(i, false, req[i].data);
      else
        check_near(i);
        retire_request(i);
      endif;
    else
      hold(i, e, false);
    endif;
    return;
  endif;

  e := free_entry();
  if !meta.valid then
    -- metadata miss: probe the line
    check_near(i);
    entry[e].state := PROBE;
    entry[e].probe := near[s];
    entry[e].psector := s;
    hold(i, e, true);
    req[i].stage := PROBING;
  elsif meta.page != p then
    check_near(i);
    start_page_miss(e, i, true, meta.page);
    hold(i, e, true);
  elsif meta.svalid[s] | req[i].kind = WRITE then
    serve_hit(i);
  elsif meta.complete then
    -- sector miss
    check_near(i);
    entry[e].state := FILL;
    entry[e].newpage := p;
    send_fill(e, s);
    hold(i, e, true);
  else
    -- sector not known, probe it
    check_near(i);
    entry[e].state := PROBE;
    entry[e].probe := near[s];
    entry[e].psector := s;
    hold(i, e, true);
    req[i].stage := PROBING;
  endif;
end;

procedure retire_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for s: Sector do
    entry[e].fill[s] := F_NONE;
    entry[e].evict[s] := EV_NONE;
  endfor;
  for j: ReqIndex do
    if j < nreq & (req[j].stage = HELD | req[j].stage = PROBING) & req[j].entry = e then
      req[j].stage := REPLAY;
      undefine req[j].entry;
      req[j].opener := false;
    endif;
  endfor;
end;

procedure reset_all(link: boolean);
begin
  undefine req;
  nreq := 0;
  meta_clear();
  for e: EntryId do
    retire_entry(e);
    for s: Sector do
      if link then
        undefine farrd[e][s];
        farrd[e][s].state := FR_IDLE;
        undefine farwr[e][s];
        farwr[e][s].state := FW_IDLE;
      endif;
    endfor;
  endfor;
  undefine near;
  scrubbed := false;
  enable := false;
  ref := far;
end;

startstate "power up"
var zero: Data;
begin
  for d: Data do zero := d; endfor;
  for p: Page do
    for s: Sector do
      far[p][s] := zero;
    endfor;
  endfor;
  reset_all(true);
  resets := RESETS;
end;

-- host

procedure accept(k: Kind; p: Page; s: Sector);
begin
  req[nreq].kind := k;
  req[nreq].page := p;
  req[nreq].sector := s;
  req[nreq].stage := QUEUED;
  req[nreq].opener := false;
  nreq := nreq + 1;
end;

ruleset p: Page; s: Sector do
  rule "host read"
    nreq < REQUESTS
  ==>
  begin
    accept(READ, p, s);
  end;

  rule "host partial write"
    nreq < REQUESTS
  ==>
  begin
    accept(PARTIAL, p, s);
  end;

  ruleset v: Data do
    rule "host write"
      nreq < REQUESTS
    ==>
    begin
      req[nreq].data := v;
      accept(WRITE, p, s);
    end;
  endruleset;
endruleset;

-- software and reset

rule "near memory scrubbed"
  !scrubbed
==>
begin
  for s: Sector do
    undefine near[s];
    near[s].occupied := false;
    near[s].valid := false;
    near[s].dirty := false;
  endfor;
  scrubbed := true;
end;

rule "software sets cache_enable"
  scrubbed & !enable
==>
begin
  enable := true;
end;

rule "core reset"
  resets > 0
==>
begin
  reset_all(FAULT != 14);
  if FAULT = 7 then
    enable := true;
  endif;
  resets := resets - 1;
end;

-- slice

ruleset i: ReqIndex do
  rule "lookup"
    may_look_up(i)
  ==>
  begin
    look_up(i);
  end;

  rule "partial write merges"
    i < nreq & req[i].stage = MERGING
  ==>
  var v: Data; p: Page; s: Sector;
  begin
    p := req[i].page;
    s := req[i].sector;
    check_near(i);
    assert req[i].data = ref[p][s] "no accepted write is lost";
    v := other(req[i].data);
    near_write(s, p, v, true);
    ref[p][s] := v;
    retire_request(i);
  end;
endruleset;

rule "metadata entry dropped"
  meta.valid & !open_entry()
==>
begin
  meta_clear();
end;

ruleset e: EntryId do
  rule "probe returns"
    entry[e].state = PROBE
  ==>
  var i: ReqIndex; line: Line; s: Sector;
  begin
    line := entry[e].probe;
    s := entry[e].psector;
    for j: ReqIndex do
      if j < nreq & req[j].stage = PROBING & req[j].entry = e then i := j; endif;
    endfor;

    -- near memory is the authority, reload what the line tells
    meta.valid := line.occupied;
    if line.occupied then
      meta.page := line.page;
      meta.complete := false;
      for t: Sector do
        meta.svalid[t] := false;
        meta.sdirty[t] := false;
      endfor;
      meta.svalid[s] := line.valid;
      meta.sdirty[s] := line.dirty;
    else
      meta_clear();
    endif;

    if line.occupied & line.page = req[i].page & line.valid then
      serve_hit(i);
      retire_entry(e);
    elsif line.occupied & line.page = req[i].page then
      entry[e].state := FILL;
      entry[e].newpage := req[i].page;
      undefine entry[e].probe;
      undefine entry[e].psector;
      send_fill(e, s);
      hold(i, e, true);
    elsif line.occupied then
      start_page_miss(e, i, true, line.page);
      hold(i, e, true);
    else
      start_page_miss(e, i, false, req[i].page);
      hold(i, e, true);
    endif;
  end;

  rule "entry retires"
    entry[e].state = FILL &
    (forall s: Sector do entry[e].fill[s] != F_OUT endforall) &
    (FAULT = 8 | forall s: Sector do entry[e].evict[s] = EV_NONE endforall) &
    !(exists j: ReqIndex do j < nreq & req[j].stage = HELD & req[j].entry = e & req[j].opener endexists)
  ==>
  begin
    retire_entry(e);
  end;

  ruleset s: Sector do
    -- far memory answers in any order
    ruleset ok: boolean do
      rule "far read response"
        farrd[e][s].state = FR_REQ
      ==>
      var v: Data; p: Page;
      begin
        assert entry[e].state = FILL & entry[e].fill[s] = F_OUT "unexpected far read response";
        p := entry[e].newpage;
        v := far[farrd[e][s].page][s];
        undefine farrd[e][s];
        farrd[e][s].state := FR_IDLE;

        assert enable & scrubbed "no memory touched while the cache is disabled";
        if FAULT = 5 & !ok then
          -- error dropped, the sector never lands
        elsif ok then
          near_write(s, p, v, false);
          entry[e].fill[s] := F_OK;
          if FAULT = 10 | FAULT = 15 then entry[e].filled[s] := v; endif;
        else
          near_fail(s, p);
          entry[e].fill[s] := F_ERR;
        endif;

        -- the opener takes the critical sector as it lands
        for j: ReqIndex do
          if j < nreq & req[j].stage = HELD & req[j].entry = e & req[j].opener &
             req[j].sector = s & (ok | FAULT != 5) then
            if !ok then v := ref[p][s]; endif;
            serve_fill(j, ok, v);
          endif;
        endfor;
      end;
    endruleset;

    rule "far writeback ack"
      farwr[e][s].state = FW_REQ
    ==>
    begin
      far[farwr[e][s].page][s] := farwr[e][s].data;
      undefine farwr[e][s];
      farwr[e][s].state := FW_IDLE;
      assert FAULT = 8 | entry[e].evict[s] = EV_WB "unexpected far writeback ack";
      if entry[e].state != FREE & entry[e].evict[s] = EV_WB then
        entry[e].evict[s] := EV_NONE;
      endif;
    end;
  endruleset;
endruleset;

-- checks

invariant "one in-flight entry per frame"
  busy_entries() <= 1;

invariant "no accepted write is lost"
  open_entry() |
  forall s: Sector do
    !scrubbed | !near[s].occupied | !near[s].valid |
    near[s].data = ref[near[s].page][s]
  endforall;

invariant "far memory holds every line near memory does not"
  open_entry() | !scrubbed |
  forall p: Page do forall s: Sector do
    (near[s].occupied & near[s].page = p & near[s].valid & near[s].dirty) |
    far[p][s] = ref[p][s]
  endforall endforall;

invariant "every line of a frame holds one page"
  open_entry() | !scrubbed |
  forall s: Sector do forall t: Sector do
    near[s].occupied = near[t].occupied &
    (near[s].occupied -> near[s].page = near[t].page)
  endforall endforall;

invariant "metadata agrees with near memory"
  open_entry() | !meta.valid |
  forall s: Sector do
    (meta.svalid[s] ->
       near[s].occupied & near[s].page = meta.page & near[s].valid &
       near[s].dirty = meta.sdirty[s]) &
    (meta.complete -> (near[s].occupied & near[s].page = meta.page &
                       near[s].valid = meta.svalid[s]))
  endforall;

liveness "every request completes"
  resets = 0 & nreq = 0 & !open_entry();
