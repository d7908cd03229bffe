const
  CLUSTERS: 2;
  LINES: 3;                 -- all in one set
  WAYS: 2;
  TRACKERS: 3;
  HOLDS: 3;
  SNOOPS: 3;
  LOOKUPS: 3;
  NOTICES: 3;
  COUNTER_MAX: 1;

  -- variant switches, all true for the rules as they stand
  TAG_ERRORS: false;
  NOTICE_SOURCE: true;      -- a notice says whether a reinstall or replay made it
  BANK_WINDOW: true;
  MATCH_UNTIL_CLOSE: true;  -- a tracker matches until its last replay, not only its reinstall

type
  cluster_t: scalarset(CLUSTERS);
  line_t: scalarset(LINES);
  tracker_t: scalarset(TRACKERS);
  way_t: 0..WAYS-1;
  counter_t: 0..COUNTER_MAX;
  mask_t: array [cluster_t] of boolean;

  op_t: enum { read_shared, read_unique, evict };
  source_t: enum { from_request, from_reinstall, from_replay };
  copy_t: enum { invalid, shared, owned };
  notice_kind_t: enum { discover, back_invalidate, park, reinstall_done, replay_done };
  tracker_kind_t: enum { idle, discovery, back_invalidation };
  phase_t: enum { snooping, answered, reinstalling, replaying };
  answer_t: enum { none, queued, said_no, said_held, said_owned };

  request_t: record
    busy: boolean;
    line: line_t;
    op: op_t;
  end;

  way_entry_t: record
    tag: line_t;
    owned: boolean;
    presence: mask_t;
  end;

  lookup_t: record
    source: source_t;
    cluster: cluster_t;
    tracker: tracker_t;
  end;

  notice_t: record
    kind: notice_kind_t;
    source: source_t;
    line: line_t;
    targets: mask_t;
    cluster: cluster_t;
    tracker: tracker_t;       -- a replay's own tracker, for reuse
  end;

  tracker_entry_t: record
    kind: tracker_kind_t;
    line: line_t;
    cluster: cluster_t;       -- original request
    phase: phase_t;
    matching: boolean;
    answers: array [cluster_t] of answer_t;
    presence: mask_t;
    owned: boolean;
    replaying: boolean;
  end;

  hold_entry_t: record
    busy: boolean;
    cluster: cluster_t;
    tracker: tracker_t;       -- undefined once its tracker has closed
  end;

var
  copy: array [cluster_t] of array [line_t] of copy_t;
  request: array [cluster_t] of request_t;
  earlier: array [cluster_t] of array [cluster_t] of boolean;

  way: array [way_t] of way_entry_t;
  lru: way_t;
  counter: counter_t;
  lost: boolean;

  lookups: array [0..LOOKUPS-1] of lookup_t;
  lookup_count: 0..LOOKUPS;
  notices: array [0..NOTICES-1] of notice_t;
  notice_count: 0..NOTICES;

  tracker: array [tracker_t] of tracker_entry_t;
  hold: array [0..HOLDS-1] of hold_entry_t;
  snoop_queue: array [0..SNOOPS-1] of tracker_t;
  snoop_count: 0..SNOOPS;
  special_busy: boolean;    -- a reinstall or replay is in flight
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

function Valid(w: way_t): boolean;
begin
  return !Empty(way[w].presence);
end;

function FreeTrackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: tracker_t do
    if tracker[t].kind = idle then n := n + 1; endif;
  endfor;
  return n;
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

function InFlight(): 0..LOOKUPS+NOTICES;
begin
  return lookup_count + notice_count;
end;

function Credit(reserve: 0..2): boolean;
begin
  return FreeTrackers() >= InFlight() + reserve
       & HOLDS - HoldCount() >= InFlight() + reserve
       & SNOOPS - snoop_count >= InFlight() + reserve;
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

function Unanswered(t: tracker_t; c: cluster_t): boolean;
begin
  return tracker[t].answers[c] != none;
end;

-- MATCH

-- Open back-invalidations of the line, and those still in the bank window.
function Pending(l: line_t): mask_t;
var m: mask_t;
begin
  for c: cluster_t do
    m[c] := false;
    for t: tracker_t do
      if tracker[t].kind = back_invalidation then
        if tracker[t].line = l & Unanswered(t, c) then m[c] := true; endif;
      endif;
    endfor;
    if BANK_WINDOW then
      for i: 0..NOTICES-1 do
        if i < notice_count then
          if notices[i].kind = back_invalidate then
            if notices[i].line = l & notices[i].targets[c] then m[c] := true; endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return m;
end;

function UnderDiscovery(lk: lookup_t; l: line_t): boolean;
begin
  for t: tracker_t do
    if tracker[t].kind = discovery & tracker[t].matching then
      if tracker[t].line = l
         & (lk.source = from_request | isundefined(lk.tracker) | lk.tracker != t) then
        return true;
      endif;
    endif;
  endfor;
  if BANK_WINDOW then
    for i: 0..NOTICES-1 do
      if i < notice_count then
        if notices[i].kind = discover then
          if notices[i].line = l then
            if lk.source = from_request | isundefined(lk.tracker) | isundefined(notices[i].tracker) then
              return true;
            elsif lk.tracker != notices[i].tracker then
              return true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

-- NOTICES AND ANSWERS

procedure Notify(kind: notice_kind_t; source: source_t; l: line_t; targets: mask_t; c: cluster_t; var t: tracker_t);
begin
  if notice_count = NOTICES then
    error "notice queue overrun";
  endif;
  undefine notices[notice_count];
  notices[notice_count].kind := kind;
  notices[notice_count].source := source;
  notices[notice_count].line := l;
  if kind = back_invalidate then
    notices[notice_count].targets := targets;
  else
    notices[notice_count].cluster := c;
    if !isundefined(t) then notices[notice_count].tracker := t; endif;
  endif;
  notice_count := notice_count + 1;
end;

procedure Answer(c: cluster_t);
begin
  for d: cluster_t do
    earlier[c][d] := false;
    earlier[d][c] := false;
  endfor;
  undefine request[c];
  request[c].busy := false;
end;

-- The LLC fills the requester and snoops or invalidates the listed holders in the same step.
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
  Answer(c);
end;

-- BANK

procedure Touch(w: way_t);
begin
  lru := (w + 1) % WAYS;
end;

procedure Victimize(w: way_t; source: source_t; c: cluster_t);
var none_tracker: tracker_t;
begin
  undefine none_tracker;
  if Valid(w) then
    if Single(way[w].presence) & counter < COUNTER_MAX then
      counter := counter + 1;
    else
      Notify(back_invalidate, source, way[w].tag, way[w].presence, c, none_tracker);
    endif;
  endif;
  undefine way[w];
  for d: cluster_t do way[w].presence[d] := false; endfor;
end;

function ChooseWay(): way_t;
begin
  for w: way_t do
    if !Valid(w) then return w; endif;
  endfor;
  return lru;
end;

procedure Allocate(l: line_t; presence: mask_t; owned: boolean; source: source_t; c: cluster_t);
var w: way_t;
begin
  w := ChooseWay();
  Victimize(w, source, c);
  way[w].tag := l;
  way[w].owned := owned;
  way[w].presence := presence;
  Touch(w);
end;


procedure Lookup();
var lk: lookup_t;
    c: cluster_t;
    l: line_t;
    op: op_t;
    t: tracker_t;
    hit: boolean;
    hw: way_t;
    before: 0..NOTICES;
    pending: mask_t;
    holders: mask_t;
    presence: mask_t;
    none_tracker: tracker_t;
begin
  undefine none_tracker;
  clear holders;
  lk := lookups[0];
  for i: 0..LOOKUPS-2 do lookups[i] := lookups[i+1]; endfor;
  undefine lookups[LOOKUPS-1];
  lookup_count := lookup_count - 1;
  before := notice_count;

  c := lk.cluster;
  l := request[c].line;
  op := request[c].op;

  -- park
  if UnderDiscovery(lk, l) then
    if lk.source = from_reinstall then
      error "reinstall met another discovery of its line";
    endif;
    Notify(park, lk.source, l, holders, c, none_tracker);
    return;
  endif;

  pending := Pending(l);
  hit := false;
  for w: way_t do
    if Valid(w) then
      if way[w].tag = l then
        if hit then error "two entries for one line"; endif;
        hit := true;
        hw := w;
      endif;
    endif;
  endfor;

  if hit then

    -- hit, or an overtaken reinstall answered as a hit
    for d: cluster_t do
      holders[d] := (way[hw].presence[d] | pending[d]) & d != c;
    endfor;
    switch op
    case read_shared:
      way[hw].presence[c] := true;
      way[hw].owned := false;
    case read_unique:
      for d: cluster_t do way[hw].presence[d] := d = c; endfor;
      way[hw].owned := true;
    case evict:
      clear holders;
      way[hw].presence[c] := false;
      way[hw].owned := false;
    endswitch;
    if Valid(hw) then
      Touch(hw);
    else
      undefine way[hw];
      clear way[hw].presence;
    endif;
    Respond(c, holders);

  elsif lk.source = from_reinstall then

    -- reinstall
    t := lk.tracker;
    for d: cluster_t do
      holders[d] := (tracker[t].presence[d] | pending[d]) & d != c;
    endfor;
    if !(Empty(tracker[t].presence) & op = evict) then
      if !Empty(tracker[t].presence) & counter > 0 then
        counter := counter - 1;
      endif;
      for d: cluster_t do
        if op = read_unique then
          presence[d] := d = c;
        else
          presence[d] := tracker[t].presence[d] | pending[d] | d = c;
        endif;
      endfor;
      Allocate(l, presence, op = read_unique, lk.source, c);
    endif;
    Respond(c, holders);

  elsif op = evict then

    -- evict miss
    Respond(c, holders);

  elsif counter != 0 | lost then

    -- discovery
    if lk.source = from_replay then
      Notify(discover, lk.source, l, holders, c, lk.tracker);
    else
      Notify(discover, lk.source, l, holders, c, none_tracker);
    endif;
    return;

  else

    -- allocate on a miss
    for d: cluster_t do
      holders[d] := pending[d] & d != c;
      presence[d] := d = c | (op = read_shared & pending[d]);
    endfor;
    Allocate(l, presence, op = read_unique, lk.source, c);
    Respond(c, holders);

  endif;

  -- close a reinstall or replay
  if lk.source != from_request then
    if notice_count = before then
      if lk.source = from_reinstall then
        Notify(reinstall_done, lk.source, l, holders, c, none_tracker);
      else
        Notify(replay_done, lk.source, l, holders, c, none_tracker);
      endif;
    elsif !NOTICE_SOURCE then
      notices[notice_count-1].source := from_request;
    endif;
  endif;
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

procedure QueueSnoop(t: tracker_t; targets: mask_t);
begin
  if snoop_count = SNOOPS then
    error "snoop queue overrun";
  endif;
  snoop_queue[snoop_count] := t;
  snoop_count := snoop_count + 1;
  for c: cluster_t do
    if targets[c] then
      tracker[t].answers[c] := queued;
    else
      tracker[t].answers[c] := none;
    endif;
  endfor;
end;

procedure StartDiscovery(t: tracker_t; l: line_t; c: cluster_t);
var everyone: mask_t;
begin
  for d: cluster_t do everyone[d] := true; endfor;
  tracker[t].kind := discovery;
  tracker[t].line := l;
  tracker[t].cluster := c;
  tracker[t].phase := snooping;
  tracker[t].matching := true;
  tracker[t].replaying := false;
  clear tracker[t].presence;
  tracker[t].owned := false;
  QueueSnoop(t, everyone);
end;

procedure CloseIfDone(t: tracker_t);
begin
  if tracker[t].phase = replaying & !tracker[t].replaying & !HoldsFor(t) then
    undefine tracker[t];
    tracker[t].kind := idle;
  endif;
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
      tracker[t].phase := replaying;
      tracker[t].matching := MATCH_UNTIL_CLOSE;
    else
      tracker[t].replaying := false;
    endif;
    CloseIfDone(t);
  endif;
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

procedure Consume();
var n: notice_t;
    t: tracker_t;
begin
  n := notices[0];
  for i: 0..NOTICES-2 do notices[i] := notices[i+1]; endfor;
  undefine notices[NOTICES-1];
  notice_count := notice_count - 1;

  switch n.kind
  case discover:
    OpenDiscovery(n.line, t);
    if n.source = from_replay & !isundefined(t) & !isundefined(n.tracker) then
      if t = n.tracker then
        special_busy := false;
        undefine special_tracker;
        StartDiscovery(t, n.line, n.cluster);
        return;
      endif;
    endif;
    if !isundefined(t) then
      Hold(n.cluster, t);
    else
      FindFree(t);
      if isundefined(t) then
        error "tracker overrun";
      endif;
      StartDiscovery(t, n.line, n.cluster);
    endif;
    if n.source != from_request then SpecialDone(); endif;

  case back_invalidate:
    FindFree(t);
    if isundefined(t) then
      error "tracker overrun";
    endif;
    tracker[t].kind := back_invalidation;
    tracker[t].line := n.line;
    QueueSnoop(t, n.targets);
    if n.source != from_request then SpecialDone(); endif;

  case park:
    OpenDiscovery(n.line, t);
    Hold(n.cluster, t);
    if n.source != from_request then SpecialDone(); endif;

  case reinstall_done, replay_done:
    SpecialDone();
  endswitch;
end;

procedure Push(source: source_t; c: cluster_t; var t: tracker_t);
begin
  if lookup_count = LOOKUPS then
    error "lookup queue overrun";
  endif;
  lookups[lookup_count].source := source;
  lookups[lookup_count].cluster := c;
  if !isundefined(t) then lookups[lookup_count].tracker := t; endif;
  lookup_count := lookup_count + 1;
end;

-- START

startstate
  for c: cluster_t do
    for l: line_t do copy[c][l] := invalid; endfor;
    undefine request[c];
    request[c].busy := false;
    for d: cluster_t do earlier[c][d] := false; endfor;
  endfor;
  for w: way_t do
    undefine way[w];
    clear way[w].presence;
  endfor;
  lru := 0;
  counter := 0;
  lost := false;
  undefine lookups;
  lookup_count := 0;
  undefine notices;
  notice_count := 0;
  for t: tracker_t do
    undefine tracker[t];
    tracker[t].kind := idle;
  endfor;
  for i: 0..HOLDS-1 do
    undefine hold[i];
    hold[i].busy := false;
  endfor;
  undefine snoop_queue;
  snoop_count := 0;
  special_busy := false;
  undefine special_tracker;
endstartstate;

-- CLUSTERS

ruleset c: cluster_t; l: line_t; op: op_t do
  rule "request"
    !request[c].busy & Credit(2) & lookup_count < LOOKUPS
    & (op = read_shared -> copy[c][l] = invalid)
    & (op = read_unique -> copy[c][l] != owned)
    & (op = evict -> copy[c][l] != invalid)
  ==>
  var none_tracker: tracker_t;
  begin
    undefine none_tracker;
    request[c].busy := true;
    request[c].line := l;
    request[c].op := op;
    for d: cluster_t do
      if request[d].busy & d != c then earlier[d][c] := true; endif;
    endfor;
    if op = evict then copy[c][l] := invalid; endif;
    Push(from_request, c, none_tracker);
  endrule;
endruleset;

-- The mesh delivers snoops in queue order and each target acts on it at once.
rule "snoop delivered"
  snoop_count > 0
==>
var t: tracker_t;
    l: line_t;
begin
  t := snoop_queue[0];
  for i: 0..SNOOPS-1 do
    if i + 1 < snoop_count then
      snoop_queue[i] := snoop_queue[i+1];
    else
      undefine snoop_queue[i];
    endif;
  endfor;
  snoop_count := snoop_count - 1;
  l := tracker[t].line;
  for c: cluster_t do
    if tracker[t].answers[c] = queued then
      if tracker[t].kind = back_invalidation then
        copy[c][l] := invalid;
        tracker[t].answers[c] := said_no;
      elsif copy[c][l] = owned then
        tracker[t].answers[c] := said_owned;
      elsif copy[c][l] = shared then
        tracker[t].answers[c] := said_held;
      else
        tracker[t].answers[c] := said_no;
      endif;
    endif;
  endfor;
endrule;

ruleset t: tracker_t; c: cluster_t do
  rule "answer"
    tracker[t].kind != idle
    & (tracker[t].answers[c] = said_no | tracker[t].answers[c] = said_held | tracker[t].answers[c] = said_owned)
  ==>
  var open: boolean;
  begin
    if tracker[t].answers[c] != said_no then
      tracker[t].presence[c] := true;
    endif;
    if tracker[t].answers[c] = said_owned then
      tracker[t].owned := true;
    endif;
    tracker[t].answers[c] := none;
    open := false;
    for d: cluster_t do
      if tracker[t].answers[d] != none then open := true; endif;
    endfor;
    if !open then
      if tracker[t].kind = back_invalidation then
        undefine tracker[t];
        tracker[t].kind := idle;
      else
        tracker[t].phase := answered;
      endif;
    endif;
  endrule;
endruleset;

-- BANK

rule "lookup"
  lookup_count > 0 & notice_count < NOTICES
==>
  Lookup();
endrule;

ruleset w: way_t do
  rule "uncorrectable tag error"
    TAG_ERRORS & Valid(w)
  ==>
  begin
    undefine way[w];
    clear way[w].presence;
    lost := true;
  endrule;
endruleset;

-- DISCOVERY

rule "notice"
  notice_count > 0
==>
  Consume();
endrule;

ruleset t: tracker_t do
  rule "reinstall"
    tracker[t].kind = discovery & tracker[t].phase = answered & !special_busy & Credit(1)
  ==>
  begin
    Push(from_reinstall, tracker[t].cluster, t);
    tracker[t].phase := reinstalling;
    special_busy := true;
    special_tracker := t;
  endrule;
endruleset;

ruleset i: 0..HOLDS-1 do
  rule "replay"
    hold[i].busy & !special_busy & Credit(1)
  ==>
  var t: tracker_t;
      c: cluster_t;
      ready: boolean;
  begin
    c := hold[i].cluster;
    if isundefined(hold[i].tracker) then
      ready := true;
      undefine t;
    else
      t := hold[i].tracker;
      ready := tracker[t].phase = replaying & !tracker[t].replaying;
      for j: 0..HOLDS-1 do
        if j < i & hold[j].busy & !isundefined(hold[j].tracker) then
          if hold[j].tracker = t then ready := false; endif;
        endif;
      endfor;
    endif;

    if ready then

      -- order
      for j: 0..HOLDS-1 do
        if hold[j].busy & j != i then
          if request[hold[j].cluster].line = request[c].line & earlier[hold[j].cluster][c] then
            error "held requests replayed out of arrival order";
          endif;
        endif;
      endfor;

      for j: 0..HOLDS-2 do
        if j >= i then hold[j] := hold[j+1]; endif;
      endfor;
      undefine hold[HOLDS-1];
      hold[HOLDS-1].busy := false;
      Push(from_replay, c, t);
      special_busy := true;
      if !isundefined(t) then
        special_tracker := t;
        tracker[t].replaying := true;
      endif;
    endif;
  endrule;
endruleset;

-- PROPERTIES

function Entry(l: line_t): boolean;
begin
  for w: way_t do
    if Valid(w) then
      if way[w].tag = l then return true; endif;
    endif;
  endfor;
  return false;
end;

function Covered(c: cluster_t; l: line_t): boolean;
begin
  for w: way_t do
    if Valid(w) then
      if way[w].tag = l & way[w].presence[c] then return true; endif;
    endif;
  endfor;
  for t: tracker_t do
    if tracker[t].kind = back_invalidation then
      if tracker[t].line = l & Unanswered(t, c) then return true; endif;
    endif;
  endfor;
  for i: 0..NOTICES-1 do
    if i < notice_count then
      if notices[i].kind = back_invalidate then
        if notices[i].line = l & notices[i].targets[c] then return true; endif;
      endif;
    endif;
  endfor;
  return !Entry(l) & (counter != 0 | lost);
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
  forall w: way_t do
    (Valid(w) & way[w].owned) -> Single(way[w].presence)
  endforall;

invariant "one discovery per line"
  forall t: tracker_t do
    forall u: tracker_t do
      (t != u & tracker[t].kind = discovery & tracker[u].kind = discovery) -> tracker[t].line != tracker[u].line
    endforall
  endforall;

ruleset c: cluster_t do
  liveness "request answered" !request[c].busy;
endruleset;
