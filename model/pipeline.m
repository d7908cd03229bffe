const
  CLUSTERS: 2;
  LINES: 2;                 -- both in the one set, which has a single way
  TRACKERS: 3;
  HOLDS: 3;
  WINDOW_ENTRIES: 4;
  WINDOW_LIFETIME: 8;
  CLOSE_DELAY: 6;           -- tracker matches this long after its reinstall's update
  NOTICE_DELAY: 2;          -- update to discovery
  COUNTER_MAX: 1;
  LAST_AGE: 7;

  -- false keeps that kind of notice only through the forwarding distance, and is expected to fail
  BACK_INVALIDATE_WINDOW: true;
  DISCOVER_WINDOW: true;
  FORWARD_DISTANCE: 2;
  MATCH_UNTIL_CLOSE: true;  -- a tracker matches until its last replay, not only its reinstall

type
  cluster_t: 0..CLUSTERS-1;
  line_t: 0..LINES-1;
  tracker_t: 0..TRACKERS-1;
  age_t: 1..LAST_AGE;
  counter_t: 0..COUNTER_MAX;
  mask_t: array [cluster_t] of boolean;

  op_t: enum { read_shared, read_unique, evict };
  source_t: enum { from_request, from_reinstall, from_replay };
  copy_t: enum { invalid, shared, owned };
  notice_kind_t: enum { none, discover, back_invalidate, park, reinstall_done, replay_done };
  tracker_kind_t: enum { idle, discovery, back_invalidation };
  phase_t: enum { snooping, answered, reinstalling, closing, replaying };

  row_t: record
    valid: boolean;
    tag: line_t;
    owned: boolean;
    presence: mask_t;
    counter: counter_t;
  end;

  request_t: record
    busy: boolean;
    line: line_t;
    op: op_t;
  end;

  stage_t: record
    valid: boolean;
    source: source_t;
    cluster: cluster_t;
    tracker: tracker_t;
    under_discovery: boolean;   -- match, sampled at edge 3
    pending: mask_t;
    row: row_t;                 -- read data, then the row written
    notice: notice_kind_t;
    notice_line: line_t;
    notice_targets: mask_t;
  end;

  window_t: record
    live: 0..WINDOW_LIFETIME;
    kind: notice_kind_t;
    line: line_t;
    targets: mask_t;
    tracker: tracker_t;
  end;

  tracker_entry_t: record
    kind: tracker_kind_t;
    line: line_t;
    cluster: cluster_t;
    phase: phase_t;
    timer: 0..CLOSE_DELAY;
    targets: mask_t;
    presence: mask_t;
    replaying: boolean;
  end;

  hold_entry_t: record
    busy: boolean;
    cluster: cluster_t;
    tracker: tracker_t;
  end;

var
  copy: array [cluster_t] of array [line_t] of copy_t;
  request: array [cluster_t] of request_t;

  sram: row_t;
  shadow: row_t;            -- the row as a one-lookup-at-a-time bank would hold it
  stage: array [age_t] of stage_t;
  window: array [0..WINDOW_ENTRIES-1] of window_t;

  tracker: array [tracker_t] of tracker_entry_t;
  hold: array [0..HOLDS-1] of hold_entry_t;
  special_busy: boolean;
  special_tracker: tracker_t;

-- HELPERS

function Empty(m: mask_t): boolean;
begin
  for c: cluster_t do
    if m[c] then return false; endif;
  endfor;
  return true;
end;

function Single(m: mask_t): boolean;
var n: 0..CLUSTERS;
begin
  n := 0;
  for c: cluster_t do
    if m[c] then n := n + 1; endif;
  endfor;
  return n = 1;
end;

procedure ClearRow(var r: row_t);
begin
  r.valid := false;
  r.tag := 0;
  r.owned := false;
  clear r.presence;
end;

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function HoldCount(): 0..HOLDS;
var n: 0..HOLDS;
begin
  n := 0;
  for i: 0..HOLDS-1 do
    if hold[i].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function HoldsFor(t: tracker_t): boolean;
begin
  for i: 0..HOLDS-1 do
    if hold[i].busy & !isundefined(hold[i].tracker) then
      if hold[i].tracker = t then return true; endif;
    endif;
  endfor;
  return false;
end;

function Credit(reserve: 0..2): boolean;
var free: 0..TRACKERS;
    flight: 0..LAST_AGE;
begin
  free := 0;
  for t: tracker_t do
    if tracker[t].kind = idle then free := free + 1; endif;
  endfor;
  flight := 0;
  for a: age_t do
    if stage[a].valid then flight := flight + 1; endif;
  endfor;
  return free >= flight + reserve & HOLDS - HoldCount() >= flight + reserve;
end;

function Matching(t: tracker_t): boolean;
begin
  return tracker[t].kind = discovery & (tracker[t].phase != replaying | MATCH_UNTIL_CLOSE);
end;

function Own(s: stage_t; t: tracker_t): boolean;
begin
  if s.source = from_request | isundefined(s.tracker) then return false; endif;
  return s.tracker = t;
end;

-- MATCH AT EDGE 3

procedure Sample(var s: stage_t);
var l: line_t;
begin
  l := request[s.cluster].line;
  s.under_discovery := false;
  clear s.pending;
  for t: tracker_t do
    if tracker[t].kind != idle then
      if tracker[t].line = l then
        if Matching(t) & !Own(s, t) then s.under_discovery := true; endif;
        if tracker[t].kind = back_invalidation then
          for c: cluster_t do
            if tracker[t].targets[c] then s.pending[c] := true; endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;
end;

-- COMPARE

procedure Notice(var s: stage_t; kind: notice_kind_t; l: line_t; targets: mask_t);
begin
  s.notice := kind;
  s.notice_line := l;
  s.notice_targets := targets;
end;

procedure Respond(c: cluster_t; holders: mask_t);
var l: line_t;
begin
  l := request[c].line;
  switch request[c].op
  case read_shared:
    for d: cluster_t do
      if holders[d] & copy[d][l] = owned then copy[d][l] := shared; endif;
    endfor;
    copy[c][l] := shared;
  case read_unique:
    for d: cluster_t do
      if holders[d] then copy[d][l] := invalid; endif;
    endfor;
    copy[c][l] := owned;
  case evict:
  endswitch;
  undefine request[c];
  request[c].busy := false;
end;

procedure Allocate(var s: stage_t; var r: row_t; l: line_t; presence: mask_t; owned: boolean);
begin
  if r.valid then
    if Single(r.presence) & r.counter < COUNTER_MAX then
      r.counter := r.counter + 1;
    else
      Notice(s, back_invalidate, r.tag, r.presence);
    endif;
  endif;
  r.valid := true;
  r.tag := l;
  r.owned := owned;
  r.presence := presence;
end;

procedure Compare(var s: stage_t; forward: row_t);
var c: cluster_t;
    l: line_t;
    op: op_t;
    r: row_t;
    pending: mask_t;
    holders: mask_t;
    presence: mask_t;
    parked: boolean;
    t: tracker_t;
begin
  c := s.cluster;
  l := request[c].line;
  op := request[c].op;
  r := forward;
  if r != shadow then
    error "compare used a stale row";
  endif;
  clear holders;
  s.notice := none;

  -- bank window
  pending := s.pending;
  parked := s.under_discovery;
  for i: 0..WINDOW_ENTRIES-1 do
    if window[i].live > 0 then
      if window[i].line = l then
        if window[i].kind = back_invalidate then
          for d: cluster_t do
            if window[i].targets[d] then pending[d] := true; endif;
          endfor;
        elsif window[i].kind = discover & s.source != from_reinstall then
          if isundefined(window[i].tracker) then
            parked := true;
          elsif !Own(s, window[i].tracker) then
            parked := true;
          endif;
        endif;
      endif;
    endif;
  endfor;

  if parked then
    if s.source = from_reinstall then
      error "reinstall met another discovery of its line";
    endif;
    Notice(s, park, l, holders);

  elsif r.valid & r.tag = l then

    -- hit
    for d: cluster_t do
      holders[d] := (r.presence[d] | pending[d]) & d != c;
    endfor;
    switch op
    case read_shared:
      r.presence[c] := true;
      r.owned := false;
    case read_unique:
      for d: cluster_t do r.presence[d] := d = c; endfor;
      r.owned := true;
    case evict:
      clear holders;
      r.presence[c] := false;
      r.owned := false;
      if Empty(r.presence) then ClearRow(r); endif;
    endswitch;
    Respond(c, holders);

  elsif s.source = from_reinstall then

    -- reinstall
    t := s.tracker;
    for d: cluster_t do
      holders[d] := (tracker[t].presence[d] | pending[d]) & d != c;
      if op = read_unique then
        presence[d] := d = c;
      else
        presence[d] := tracker[t].presence[d] | pending[d] | d = c;
      endif;
    endfor;
    if !Empty(tracker[t].presence) & r.counter > 0 then
      r.counter := r.counter - 1;
    endif;
    Allocate(s, r, l, presence, op = read_unique);
    Respond(c, holders);

  elsif op = evict then
    Respond(c, holders);

  elsif r.counter != 0 then
    Notice(s, discover, l, holders);

  else
    for d: cluster_t do
      holders[d] := pending[d] & d != c;
      presence[d] := d = c | (op = read_shared & pending[d]);
    endfor;
    Allocate(s, r, l, presence, op = read_unique);
    Respond(c, holders);
  endif;

  if s.notice = none & s.source = from_reinstall then
    s.notice := reinstall_done;
  elsif s.notice = none & s.source = from_replay then
    s.notice := replay_done;
  endif;

  s.row := r;
  shadow := r;
end;

-- DISCOVERY

procedure FindFree(var found: tracker_t);
begin
  undefine found;
  for t: tracker_t do
    if tracker[t].kind = idle then found := t; return; endif;
  endfor;
end;

procedure OpenDiscovery(l: line_t; var found: tracker_t);
begin
  undefine found;
  for t: tracker_t do
    if tracker[t].kind = discovery then
      if tracker[t].line = l then found := t; return; endif;
    endif;
  endfor;
end;

procedure Hold(c: cluster_t; var t: tracker_t);
var n: 0..HOLDS;
begin
  n := HoldCount();
  if n = HOLDS then
    error "hold list overrun";
  endif;
  hold[n].busy := true;
  hold[n].cluster := c;
  if !isundefined(t) then hold[n].tracker := t; endif;
end;

procedure CloseIfDone(t: tracker_t);
begin
  if tracker[t].phase = replaying & !tracker[t].replaying & !HoldsFor(t) then
    undefine tracker[t];
    tracker[t].kind := idle;
  endif;
end;

procedure StartDiscovery(t: tracker_t; l: line_t; c: cluster_t);
begin
  tracker[t].kind := discovery;
  tracker[t].line := l;
  tracker[t].cluster := c;
  tracker[t].phase := snooping;
  undefine tracker[t].timer;
  for d: cluster_t do tracker[t].targets[d] := true; endfor;
  clear tracker[t].presence;
  tracker[t].replaying := false;
end;

procedure SpecialDone();
var t: tracker_t;
begin
  if !special_busy then
    error "done notice with no reinstall or replay in flight";
  endif;
  special_busy := false;
  if !isundefined(special_tracker) then
    t := special_tracker;
    undefine special_tracker;
    if tracker[t].phase = reinstalling then
      tracker[t].phase := closing;
      tracker[t].timer := CLOSE_DELAY - NOTICE_DELAY;
    else
      tracker[t].replaying := false;
      CloseIfDone(t);
    endif;
  endif;
end;

procedure Consume(s: stage_t);
var t: tracker_t;
    c: cluster_t;
begin
  c := s.cluster;
  switch s.notice
  case none:
  case discover:
    OpenDiscovery(s.notice_line, t);
    if s.source = from_replay & !isundefined(t) & !isundefined(s.tracker) then
      if t = s.tracker then
        special_busy := false;
        undefine special_tracker;
        StartDiscovery(t, s.notice_line, c);
        return;
      endif;
    endif;
    if !isundefined(t) then
      Hold(c, t);
    else
      FindFree(t);
      if isundefined(t) then error "tracker overrun"; endif;
      StartDiscovery(t, s.notice_line, c);
    endif;
    if s.source != from_request then SpecialDone(); endif;

  case back_invalidate:
    FindFree(t);
    if isundefined(t) then error "tracker overrun"; endif;
    tracker[t].kind := back_invalidation;
    tracker[t].line := s.notice_line;
    tracker[t].targets := s.notice_targets;
    tracker[t].phase := snooping;
    if s.source != from_request then SpecialDone(); endif;

  -- A park for a closed tracker gets no tracker and replays at once.
  case park:
    OpenDiscovery(s.notice_line, t);
    Hold(c, t);
    if s.source != from_request then SpecialDone(); endif;

  case reinstall_done, replay_done:
    SpecialDone();
  endswitch;
end;

-- CLOCK

procedure Issue(var s: stage_t; source: source_t; c: cluster_t; var t: tracker_t);
begin
  undefine s;
  s.valid := true;
  s.source := source;
  s.cluster := c;
  if !isundefined(t) then s.tracker := t; endif;
end;

function SpecialReady(var c: cluster_t; var t: tracker_t; var i: 0..HOLDS): boolean;
var first: boolean;
begin
  if special_busy | !Credit(1) then return false; endif;
  for u: tracker_t do
    if tracker[u].kind = discovery & tracker[u].phase = answered then
      t := u;
      c := tracker[u].cluster;
      i := HOLDS;
      return true;
    endif;
  endfor;
  for j: 0..HOLDS-1 do
    if hold[j].busy then
      if isundefined(hold[j].tracker) then
        undefine t;
        c := hold[j].cluster;
        i := j;
        return true;
      endif;
      first := true;
      for k: 0..HOLDS-1 do
        if k < j & hold[k].busy & !isundefined(hold[k].tracker) then
          if hold[k].tracker = hold[j].tracker then first := false; endif;
        endif;
      endfor;
      if first & tracker[hold[j].tracker].phase = replaying & !tracker[hold[j].tracker].replaying then
        t := hold[j].tracker;
        c := hold[j].cluster;
        i := j;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Clock(send: boolean; c: cluster_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t);
var next: array [age_t] of stage_t;
    forward: row_t;
    sc: cluster_t;
    st: tracker_t;
    si: 0..HOLDS;
    reads: boolean;
    placed: boolean;
begin

  -- compare, with forwarding from the two lookups ahead
  if stage[5].valid then
    if stage[6].valid then
      forward := stage[6].row;
    elsif stage[7].valid then
      forward := stage[7].row;
    else
      forward := stage[5].row;
    endif;
    Compare(stage[5], forward);
  endif;

  -- sram port
  reads := stage[2].valid;
  if reads & stage[5].valid then
    error "read and write on one edge";
  endif;
  if stage[5].valid then
    sram := stage[5].row;
  endif;
  if stage[2].valid then
    stage[2].row := sram;
    Sample(stage[2]);
  endif;

  -- bank window
  for i: 0..WINDOW_ENTRIES-1 do
    if window[i].live > 0 then
      window[i].live := window[i].live - 1;
    endif;
    if window[i].live = 0 then
      undefine window[i];
      window[i].live := 0;
    endif;
  endfor;
  if stage[5].valid & (stage[5].notice = back_invalidate | stage[5].notice = discover) then
    placed := false;
    for i: 0..WINDOW_ENTRIES-1 do
      if !placed & window[i].live = 0 then
        if (stage[5].notice = back_invalidate & BACK_INVALIDATE_WINDOW)
           | (stage[5].notice = discover & DISCOVER_WINDOW) then
          window[i].live := WINDOW_LIFETIME;
        else
          window[i].live := FORWARD_DISTANCE;
        endif;
        window[i].kind := stage[5].notice;
        window[i].line := stage[5].notice_line;
        window[i].targets := stage[5].notice_targets;
        if stage[5].source = from_replay & !isundefined(stage[5].tracker) then
          window[i].tracker := stage[5].tracker;
        endif;
        placed := true;
      endif;
    endfor;
    if !placed then error "bank window overrun"; endif;
  endif;

  -- discovery timers and mesh
  for t: tracker_t do
    if tracker[t].kind = discovery & tracker[t].phase = closing then
      if tracker[t].timer = 0 then
        tracker[t].phase := replaying;
        undefine tracker[t].timer;
        CloseIfDone(t);
      else
        tracker[t].timer := tracker[t].timer - 1;
      endif;
    endif;
  endfor;
  if mesh then
    for d: cluster_t do
      if tracker[m].targets[d] then
        if tracker[m].kind = back_invalidation then
          copy[d][tracker[m].line] := invalid;
        elsif copy[d][tracker[m].line] != invalid then
          tracker[m].presence[d] := true;
        endif;
      endif;
    endfor;
    if tracker[m].kind = back_invalidation then
      undefine tracker[m];
      tracker[m].kind := idle;
    else
      clear tracker[m].targets;
      tracker[m].phase := answered;
    endif;
  endif;

  -- notices reach discovery two edges after update
  if stage[LAST_AGE].valid then
    Consume(stage[LAST_AGE]);
  endif;

  -- advance
  for a: age_t do
    if a = 1 then
      ClearStage(next[a]);
    else
      next[a] := stage[a-1];
    endif;
  endfor;

  -- steer, new requests first, never 3 edges behind a lookup
  if !stage[3].valid then
    undefine st;
    if send then
      request[c].busy := true;
      request[c].line := l;
      request[c].op := op;
      if op = evict then copy[c][l] := invalid; endif;
      Issue(next[1], from_request, c, st);
    elsif SpecialReady(sc, st, si) then
      Issue(next[1], from_reinstall, sc, st);
      special_busy := true;
      if si = HOLDS then
        next[1].source := from_reinstall;
        tracker[st].phase := reinstalling;
        special_tracker := st;
      else
        next[1].source := from_replay;
        for j: 0..HOLDS-2 do
          if j >= si then hold[j] := hold[j+1]; endif;
        endfor;
        undefine hold[HOLDS-1];
        hold[HOLDS-1].busy := false;
        if !isundefined(st) then
          special_tracker := st;
          tracker[st].replaying := true;
        endif;
      endif;
    endif;
  endif;

  stage := next;
end;

-- START

startstate
  for c: cluster_t do
    for l: line_t do copy[c][l] := invalid; endfor;
    undefine request[c];
    request[c].busy := false;
  endfor;
  ClearRow(sram);
  sram.counter := 0;
  shadow := sram;
  for a: age_t do ClearStage(stage[a]); endfor;
  for i: 0..WINDOW_ENTRIES-1 do
    undefine window[i];
    window[i].live := 0;
  endfor;
  for t: tracker_t do
    undefine tracker[t];
    tracker[t].kind := idle;
  endfor;
  for i: 0..HOLDS-1 do
    undefine hold[i];
    hold[i].busy := false;
  endfor;
  special_busy := false;
  undefine special_tracker;
endstartstate;

-- CYCLE

ruleset send: boolean; c: cluster_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t do
  rule "cycle"
    (send -> (!request[c].busy & !stage[3].valid & Credit(2)
              & (op = read_shared -> copy[c][l] = invalid)
              & (op = read_unique -> copy[c][l] != owned)
              & (op = evict -> copy[c][l] != invalid)))
    & (!send -> (c = 0 & l = 0 & op = read_shared))
    & (mesh -> (tracker[m].kind != idle & tracker[m].phase = snooping))
    & (!mesh -> m = 0)
  ==>
    Clock(send, c, l, op, mesh, m);
  endrule;
endruleset;

-- PROPERTIES

function Covered(c: cluster_t; l: line_t): boolean;
begin
  if shadow.valid & shadow.tag = l then
    if shadow.presence[c] then return true; endif;
  endif;
  for t: tracker_t do
    if tracker[t].kind = back_invalidation then
      if tracker[t].line = l & tracker[t].targets[c] then return true; endif;
    endif;
  endfor;
  for a: age_t do
    if a >= 6 & stage[a].valid then
      if stage[a].notice = back_invalidate then
        if stage[a].notice_line = l & stage[a].notice_targets[c] then return true; endif;
      endif;
    endif;
  endfor;
  return !(shadow.valid & shadow.tag = l) & shadow.counter != 0;
end;

invariant "owner is the only holder"
  forall l: line_t do
    forall c: cluster_t do
      copy[c][l] = owned ->
        forall d: cluster_t do d = c | copy[d][l] = invalid endforall
    endforall
  endforall;

invariant "every holder is covered"
  forall c: cluster_t do
    forall l: line_t do
      copy[c][l] != invalid -> Covered(c, l)
    endforall
  endforall;

invariant "owned entry has one holder"
  (shadow.valid & shadow.owned) -> Single(shadow.presence);

invariant "one discovery per line"
  forall t: tracker_t do
    forall u: tracker_t do
      (t != u & tracker[t].kind = discovery & tracker[u].kind = discovery) -> tracker[t].line != tracker[u].line
    endforall
  endforall;

ruleset c: cluster_t do
  liveness "request answered" !request[c].busy;
endruleset;
