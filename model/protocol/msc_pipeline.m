-- Rockface-MSC metadata pipeline

-- FAULT selects a deliberately broken variant (make model-faults), 0 is the design.
--   1  decision uses the registered compare, no same-set bypass
--   2  in-flight and pending-line searches registered in cycle 3, not bypassed
--   3  LRU may pick a way held by an entry and late updates skip the frame compare
--   4  landing update clears the sector-valid bit a later write set
--   5  landed bits used whatever the page tag
--   6  core reset leaves cache_enable set
--   7  far error response not counted as landed
--   8  core reset skips the metadata sweep
--   9  no pending-line table, and the queue head goes ahead of replays
--  10  read on a known valid line treated as a sector miss
--  11  frame rule also waits on the request itself
const
  FAULT: 0;
  REQUESTS: 2;
  RESETS: 1;
  ERRORS: 1;

type
  Frame: scalarset(3);
  Page: scalarset(2);
  Way: scalarset(2);
  EntryId: 0..1;
  ReqIndex: 0..REQUESTS - 1;
  ReqCount: 0..REQUESTS;

  Kind: enum { READ, WRITE };

  -- QUEUED waits in the request queue, PIPE is in the metadata pipeline,
  -- REPLAY goes round again, HELD waits on an in-flight entry,
  -- PROBING opened a probe
  Stage: enum { QUEUED, PIPE, REPLAY, HELD, PROBING };

  Request: record
    kind: Kind;
    frame: Frame;
    page: Page;
    stage: Stage;
    entry: EntryId;
    opener: boolean;
  end;

  -- one sector a page, so a line is a frame and a page tag
  Line: record
    occupied: boolean;
    page: Page;
    valid: boolean;
  end;

  -- tag macro (frame tag, page tag, entry valid) and sector macro, one sector
  -- a page, so the probe makes the row exact and no complete flag is kept
  WayRow: record
    used: boolean;
    frame: Frame;
    valid: boolean;
    page: Page;
    svalid: boolean;
  end;

  EntryState: enum { FREE, PROBE, FILL };
  Landed: enum { L_NONE, L_OK, L_ERR, L_LOST };
  Update: enum { U_NONE, U_WAIT, U_PIPE };

  Entry: record
    state: EntryState;
    frame: Frame;
    way: Way;
    newpage: Page;
    returned: boolean;
    landed: Landed;
    wrote: boolean;
    update: Update;
  end;

  OpKind: enum { OP_NONE, OP_REQ, OP_UPD };

  Op: record
    kind: OpKind;
    req: ReqIndex;
    entry: EntryId;
    -- registered in cycle 3, used only by the broken variants
    rows: array [Way] of WayRow;
    match: boolean;
    mentry: EntryId;
    older: boolean;
  end;

var
  req: array [ReqIndex] of Request;
  nreq: ReqCount;

  enable: boolean;
  rows: array [Way] of WayRow;
  lru: Way;
  entry: array [EntryId] of Entry;
  compare: Op;
  decide: Op;

  near: array [Frame] of Line;
  scrubbed: boolean;
  resets: 0..RESETS;
  errors: 0..ERRORS;

-- searches

function entry_for(f: Frame): boolean;
begin
  return exists e: EntryId do
    entry[e].state != FREE & entry[e].frame = f
  endexists;
end;

function entry_of(f: Frame): EntryId;
var m: EntryId;
begin
  for e: EntryId do
    if entry[e].state != FREE & entry[e].frame = f then m := e; endif;
  endfor;
  return m;
end;

function holds(w: Way): boolean;
begin
  if FAULT = 3 then return false; endif;
  return exists e: EntryId do entry[e].state != FREE & entry[e].way = w endexists;
end;

-- every present request still has its near command to issue
function older_line(i: ReqIndex): boolean;
begin
  if FAULT = 9 then return false; endif;
  return exists j: ReqIndex do
    j < i & req[j].frame = req[i].frame & req[j].page = req[i].page
  endexists;
end;

-- frame rule: an entry for F opens only when no earlier request to F waits
function older_frame(i: ReqIndex): boolean;
begin
  return exists j: ReqIndex do
    (j < i | FAULT = 11 & j = i) & req[j].frame = req[i].frame
  endexists;
end;

function other(w: Way): Way;
var r: Way;
begin
  for v: Way do
    if v != w then r := v; endif;
  endfor;
  return r;
end;

function woken(i: ReqIndex): boolean;
begin
  return req[i].stage = HELD & !req[i].opener &
         entry[req[i].entry].state = FILL &
         (entry[req[i].entry].landed = L_OK | entry[req[i].entry].landed = L_ERR) &
         (FAULT = 5 | entry[req[i].entry].newpage = req[i].page);
end;

-- request and entry bookkeeping

procedure fix_op(var op: Op; i: ReqIndex);
begin
  if op.kind = OP_REQ & op.req > i then
    op.req := op.req - 1;
  endif;
end;

procedure retire_request(i: ReqIndex);
begin
  for j: ReqIndex do
    if j >= i & j + 1 < nreq then
      req[j] := req[j + 1];
    endif;
  endfor;
  undefine req[nreq - 1];
  nreq := nreq - 1;
  fix_op(compare, i);
  fix_op(decide, i);
end;

procedure touch(i: ReqIndex);
begin
  assert enable & scrubbed "no memory touched while the cache is disabled";
  assert !(exists j: ReqIndex do
            j < i & req[j].frame = req[i].frame & req[j].page = req[i].page
          endexists) "requests to one line take effect in acceptance order";
end;

procedure serve_read(i: ReqIndex);
var f: Frame;
begin
  f := req[i].frame;
  touch(i);
  assert near[f].occupied & near[f].page = req[i].page & near[f].valid
    "a read hit finds its page in near memory";
  retire_request(i);
end;

procedure near_write(i: ReqIndex);
begin
  touch(i);
  near[req[i].frame].occupied := true;
  near[req[i].frame].page := req[i].page;
  near[req[i].frame].valid := true;
end;

procedure hold(i: ReqIndex; e: EntryId; opener: boolean; stage: Stage);
begin
  req[i].stage := stage;
  req[i].entry := e;
  req[i].opener := opener;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for j: ReqIndex do
    if j < nreq & (req[j].stage = HELD | req[j].stage = PROBING) & req[j].entry = e then
      req[j].stage := REPLAY;
      undefine req[j].entry;
      req[j].opener := false;
    endif;
  endfor;
end;

procedure open_entry(e: EntryId; f: Frame; w: Way; p: Page; state: EntryState);
begin
  entry[e].state := state;
  entry[e].frame := f;
  entry[e].way := w;
  entry[e].newpage := p;
  entry[e].returned := false;
  entry[e].landed := L_NONE;
  entry[e].wrote := false;
  entry[e].update := U_NONE;
end;

function free_id(): EntryId;
var m: EntryId;
begin
  for e: EntryId do
    if entry[e].state = FREE then m := e; endif;
  endfor;
  return m;
end;

procedure empty_row(var row: WayRow);
begin
  undefine row;
  row.used := false;
end;

-- page miss or empty frame, the old page's writeback is model 1's
procedure start_fill(e: EntryId; var row: WayRow; i: ReqIndex);
begin
  entry[e].state := FILL;
  entry[e].newpage := req[i].page;
  row.valid := true;
  row.page := req[i].page;
  row.svalid := false;
end;

-- cycle 4: decision and metadata write

procedure decide_request(var op: Op);
var i: ReqIndex; f: Frame; p: Page; e: EntryId; w: Way; found: boolean;
begin
  i := op.req;
  f := req[i].frame;
  p := req[i].page;

  if !enable then
    retire_request(i);
    return;
  endif;

  -- pending-line table
  if op.older then
    req[i].stage := REPLAY;
    return;
  endif;

  -- in-flight table, by frame
  if op.match then
    e := op.mentry;
    if entry[e].state = FILL & (entry[e].landed = L_OK | entry[e].landed = L_ERR) &
       (FAULT = 5 | entry[e].newpage = p) then
      if entry[e].landed = L_OK & req[i].kind = READ then
        serve_read(i);
      elsif req[i].kind = READ then
        touch(i);
        retire_request(i);
      else
        near_write(i);
        rows[entry[e].way] := op.rows[entry[e].way];
        if rows[entry[e].way].used & rows[entry[e].way].frame = f then
          rows[entry[e].way].svalid := true;
        endif;
        retire_request(i);
      endif;
    else
      hold(i, e, false, HELD);
    endif;
    return;
  endif;

  found := false;
  for v: Way do
    if op.rows[v].used & op.rows[v].frame = f then
      w := v;
      found := true;
    endif;
  endfor;

  -- hit with a known line, or a full write to the resident page
  if found & op.rows[w].valid & op.rows[w].page = p &
     (op.rows[w].svalid & FAULT != 10 | req[i].kind = WRITE) then
    lru := other(w);
    if req[i].kind = READ then
      serve_read(i);
    else
      rows[w] := op.rows[w];
      near_write(i);
      rows[w].svalid := true;
      retire_request(i);
    endif;
    return;
  endif;

  -- everything below opens an entry
  if older_frame(i) | forall d: EntryId do entry[d].state != FREE endforall then
    req[i].stage := REPLAY;
    return;
  endif;
  e := free_id();

  if found & op.rows[w].valid then
    rows[w] := op.rows[w];
    lru := other(w);
    touch(i);
    open_entry(e, f, w, p, FILL);
    if op.rows[w].page = p then
      -- sector miss
      entry[e].newpage := p;
      hold(i, e, true, HELD);
    else
      start_fill(e, rows[w], i);
      hold(i, e, true, HELD);
    endif;
    return;
  endif;

  -- metadata miss: allocate a way no entry holds
  if holds(lru) & holds(other(lru)) then
    req[i].stage := REPLAY;
    return;
  endif;
  if holds(lru) then w := other(lru); else w := lru; endif;
  touch(i);
  undefine rows[w];
  rows[w].used := true;
  rows[w].frame := f;
  rows[w].valid := false;
  lru := other(w);
  open_entry(e, f, w, p, PROBE);
  hold(i, e, true, PROBING);
end;

-- late update: read-modify-write that compares the frame
procedure decide_update(e: EntryId; var op: Op);
var w: Way; f: Frame; hit: boolean; i: ReqIndex; line: Line; row: WayRow;
begin
  w := entry[e].way;
  f := entry[e].frame;
  row := op.rows[w];
  hit := row.used & row.frame = f;
  entry[e].update := U_NONE;

  if entry[e].state = FILL then
    if hit | FAULT = 3 then
      if entry[e].landed = L_OK | entry[e].wrote then
        row.svalid := true;
      elsif FAULT = 4 | !row.svalid then
        row.svalid := false;
      endif;
      rows[w] := row;
    endif;
    -- writebacks are model 1's, so the entry retires with its landing update
    free_entry(e);
    return;
  endif;

  -- probe result: reload the row from near memory and decide, nothing else
  -- writes the frame while the entry is open
  line := near[f];
  for j: ReqIndex do
    if j < nreq & req[j].stage = PROBING & req[j].entry = e then i := j; endif;
  endfor;

  if line.occupied then
    row.valid := true;
    row.page := line.page;
    row.svalid := line.valid;
  endif;

  if line.occupied & line.page = req[i].page & (line.valid | req[i].kind = WRITE) then
    if req[i].kind = READ then
      serve_read(i);
    else
      near_write(i);
      row.svalid := true;
      retire_request(i);
    endif;
    if hit | FAULT = 3 then rows[w] := row; endif;
    free_entry(e);
  elsif line.occupied & line.page = req[i].page then
    entry[e].state := FILL;
    if hit | FAULT = 3 then rows[w] := row; endif;
    hold(i, e, true, HELD);
  else
    if !line.occupied then
      row.valid := false;
    endif;
    start_fill(e, row, i);
    if hit | FAULT = 3 then rows[w] := row; endif;
    hold(i, e, true, HELD);
  endif;
end;

-- cycle 3: compare register, the variants keep what they read here
procedure register(var op: Op);
var i: ReqIndex;
begin
  if op.kind = OP_REQ & (FAULT = 1 | FAULT = 2) then
    i := op.req;
    if FAULT = 1 then op.rows := rows; endif;
    if FAULT = 2 then
      op.match := entry_for(req[i].frame);
      if op.match then op.mentry := entry_of(req[i].frame); endif;
      op.older := older_line(i);
    endif;
  endif;
end;

procedure idle(var op: Op);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure reset_all();
begin
  undefine req;
  nreq := 0;
  for e: EntryId do
    undefine entry[e];
    entry[e].state := FREE;
  endfor;
  idle(compare);
  idle(decide);
  undefine near;
  scrubbed := false;
  enable := false;
end;

procedure sweep();
begin
  for w: Way do
    empty_row(rows[w]);
  endfor;
  for w: Way do lru := w; endfor;
end;

startstate "power up"
begin
  reset_all();
  sweep();
  resets := RESETS;
  errors := ERRORS;
end;

-- host

ruleset k: Kind; f: Frame; p: Page do
  rule "host request"
    nreq < REQUESTS
  ==>
  begin
    req[nreq].kind := k;
    req[nreq].frame := f;
    req[nreq].page := p;
    req[nreq].stage := QUEUED;
    req[nreq].opener := false;
    nreq := nreq + 1;
  end;
endruleset;

-- software and reset

rule "near memory scrubbed"
  !scrubbed
==>
begin
  for f: Frame do
    undefine near[f];
    near[f].occupied := false;
    near[f].valid := false;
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
  reset_all();
  if FAULT != 8 then sweep(); endif;
  if FAULT = 6 then enable := true; endif;
  resets := resets - 1;
end;

-- clock

function selectable(): boolean;
begin
  return (exists e: EntryId do entry[e].state != FREE & entry[e].update = U_WAIT endexists) |
         (exists i: ReqIndex do
            i < nreq & (req[i].stage = REPLAY | req[i].stage = QUEUED | woken(i))
          endexists);
end;

rule "clock"
  compare.kind != OP_NONE | decide.kind != OP_NONE | selectable()
==>
var op: Op; chosen: boolean;
begin
  -- cycle 3 reads the macros before this cycle's write lands
  register(compare);

  -- cycle 4
  op := decide;
  idle(decide);
  if op.kind = OP_REQ then
    if FAULT != 1 then op.rows := rows; endif;
    if FAULT != 2 then
      op.match := entry_for(req[op.req].frame);
      if op.match then op.mentry := entry_of(req[op.req].frame); endif;
      op.older := older_line(op.req);
    endif;
    decide_request(op);
  elsif op.kind = OP_UPD then
    op.rows := rows;
    decide_update(op.entry, op);
  endif;
  decide := compare;

  -- cycle 2: late updates first, then replays oldest first, then the queue head
  idle(compare);
  chosen := false;
  for e: EntryId do
    if !chosen & entry[e].state != FREE & entry[e].update = U_WAIT then
      compare.kind := OP_UPD;
      compare.entry := e;
      entry[e].update := U_PIPE;
      chosen := true;
    endif;
  endfor;
  for i: ReqIndex do
    if FAULT = 9 & !chosen & i < nreq & req[i].stage = QUEUED then
      compare.kind := OP_REQ;
      compare.req := i;
      req[i].stage := PIPE;
      chosen := true;
    endif;
  endfor;
  for i: ReqIndex do
    if !chosen & i < nreq & (req[i].stage = REPLAY | woken(i)) then
      compare.kind := OP_REQ;
      compare.req := i;
      req[i].stage := PIPE;
      undefine req[i].entry;
      req[i].opener := false;
      chosen := true;
    endif;
  endfor;
  for i: ReqIndex do
    if !chosen & i < nreq & req[i].stage = QUEUED then
      compare.kind := OP_REQ;
      compare.req := i;
      req[i].stage := PIPE;
      chosen := true;
    endif;
  endfor;
end;

-- near and far memory

ruleset e: EntryId do
  rule "probe read returns"
    entry[e].state = PROBE & !entry[e].returned
  ==>
  begin
    assert enable & scrubbed "no memory touched while the cache is disabled";
    entry[e].returned := true;
    entry[e].update := U_WAIT;
  end;

  ruleset ok: boolean do
    rule "sector lands"
      entry[e].state = FILL & entry[e].landed = L_NONE & (ok | errors > 0)
    ==>
    var f: Frame;
    begin
      f := entry[e].frame;
      assert enable & scrubbed "no memory touched while the cache is disabled";
      assert !(near[f].occupied & near[f].page = entry[e].newpage & near[f].valid)
        "no accepted write is lost";
      if FAULT = 7 & !ok then
        -- error dropped, the sector never lands
        entry[e].landed := L_LOST;
        errors := errors - 1;
      else
        near[f].occupied := true;
        near[f].page := entry[e].newpage;
        near[f].valid := ok;
        if ok then
          entry[e].landed := L_OK;
        else
          entry[e].landed := L_ERR;
          errors := errors - 1;
        endif;
        entry[e].update := U_WAIT;

        -- the opener takes the line as it lands
        for j: ReqIndex do
          if j < nreq & req[j].stage = HELD & req[j].entry = e & req[j].opener then
            if req[j].kind = WRITE then
              near_write(j);
              entry[e].wrote := true;
              retire_request(j);
            elsif ok then
              serve_read(j);
            else
              touch(j);
              retire_request(j);
            endif;
          endif;
        endfor;
      endif;
    end;
  endruleset;

endruleset;

-- checks

invariant "one in-flight entry per frame"
  forall e: EntryId do forall d: EntryId do
    e = d | entry[e].state = FREE | entry[d].state = FREE | entry[e].frame != entry[d].frame
  endforall endforall;

invariant "an open entry holds its way"
  forall e: EntryId do
    entry[e].state = FREE |
    (rows[entry[e].way].used & rows[entry[e].way].frame = entry[e].frame)
  endforall;

invariant "metadata agrees with near memory"
  !scrubbed |
  (forall v: Way do forall w: Way do
     v = w | !rows[v].used | !rows[w].used | rows[v].frame != rows[w].frame
   endforall endforall) &
  forall w: Way do
    !rows[w].used | !rows[w].valid | entry_for(rows[w].frame) |
    (near[rows[w].frame].occupied & near[rows[w].frame].page = rows[w].page &
     near[rows[w].frame].valid = rows[w].svalid)
  endforall;

liveness "every request completes"
  resets = 0 & nreq = 0 & forall e: EntryId do entry[e].state = FREE endforall;
