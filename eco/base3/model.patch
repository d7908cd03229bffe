--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -1,11 +1,12 @@
 const
   CLUSTERS: 2;
+  REQUESTERS: 3;            -- one per cluster, and cluster 0's read behind its own evict
   LINES: 2;                 -- both in the one set, which has a single way
   TRACKERS: 3;
   HOLDS: 3;
   WINDOW_ENTRIES: 4;
   WINDOW_LIFETIME: 8;
-  CLOSE_DELAY: 6;           -- tracker matches this long after its reinstall's update
+  CLOSE_DELAY: 7;           -- tracker matches this long after its reinstall's update
   NOTICE_DELAY: 2;          -- update to discovery
   COUNTER_MAX: 1;
   LAST_AGE: 7;
@@ -15,9 +16,11 @@
   DISCOVER_WINDOW: true;
   FORWARD_DISTANCE: 2;
   MATCH_UNTIL_CLOSE: true;  -- a tracker matches until its last replay, not only its reinstall
+  PARK_HOLDS_CLOSE: true;   -- a tracker stays open until the park notices of its match hits arrive
 
 type
   cluster_t: 0..CLUSTERS-1;
+  requester_t: 0..REQUESTERS-1;
   line_t: 0..LINES-1;
   tracker_t: 0..TRACKERS-1;
   age_t: 1..LAST_AGE;
@@ -48,9 +51,10 @@
   stage_t: record
     valid: boolean;
     source: source_t;
-    cluster: cluster_t;
+    requester: requester_t;
     tracker: tracker_t;
     under_discovery: boolean;   -- match, sampled at edge 3
+    match: tracker_t;           -- the tracker that the match hit
     pending: mask_t;
     row: row_t;                 -- read data, then the row written
     notice: notice_kind_t;
@@ -69,7 +73,7 @@
   tracker_entry_t: record
     kind: tracker_kind_t;
     line: line_t;
-    cluster: cluster_t;
+    requester: requester_t;
     phase: phase_t;
     timer: 0..CLOSE_DELAY;
     targets: mask_t;
@@ -79,13 +83,13 @@
 
   hold_entry_t: record
     busy: boolean;
-    cluster: cluster_t;
+    requester: requester_t;
     tracker: tracker_t;
   end;
 
 var
   copy: array [cluster_t] of array [line_t] of copy_t;
-  request: array [cluster_t] of request_t;
+  request: array [requester_t] of request_t;
 
   sram: row_t;
   shadow: row_t;            -- the row as a one-lookup-at-a-time bank would hold it
@@ -118,6 +122,11 @@
   return n = 1;
 end;
 
+function ClusterOf(r: requester_t): cluster_t;
+begin
+  return r % CLUSTERS;
+end;
+
 procedure ClearRow(var r: row_t);
 begin
   r.valid := false;
@@ -145,9 +154,7 @@
 function HoldsFor(t: tracker_t): boolean;
 begin
   for i: 0..HOLDS-1 do
-    if hold[i].busy & !isundefined(hold[i].tracker) then
-      if hold[i].tracker = t then return true; endif;
-    endif;
+    if hold[i].busy & hold[i].tracker = t then return true; endif;
   endfor;
   return false;
 end;
@@ -183,13 +190,16 @@
 procedure Sample(var s: stage_t);
 var l: line_t;
 begin
-  l := request[s.cluster].line;
+  l := request[s.requester].line;
   s.under_discovery := false;
   clear s.pending;
   for t: tracker_t do
     if tracker[t].kind != idle then
       if tracker[t].line = l then
-        if Matching(t) & !Own(s, t) then s.under_discovery := true; endif;
+        if Matching(t) & !Own(s, t) then
+          s.under_discovery := true;
+          s.match := t;
+        endif;
         if tracker[t].kind = back_invalidation then
           for c: cluster_t do
             if tracker[t].targets[c] then s.pending[c] := true; endif;
@@ -209,11 +219,13 @@
   s.notice_targets := targets;
 end;
 
-procedure Respond(c: cluster_t; holders: mask_t);
-var l: line_t;
+procedure Respond(q: requester_t; holders: mask_t);
+var c: cluster_t;
+    l: line_t;
 begin
-  l := request[c].line;
-  switch request[c].op
+  c := ClusterOf(q);
+  l := request[q].line;
+  switch request[q].op
   case read_shared:
     for d: cluster_t do
       if holders[d] & copy[d][l] = owned then copy[d][l] := shared; endif;
@@ -226,8 +238,8 @@
     copy[c][l] := owned;
   case evict:
   endswitch;
-  undefine request[c];
-  request[c].busy := false;
+  undefine request[q];
+  request[q].busy := false;
 end;
 
 procedure Allocate(var s: stage_t; var r: row_t; l: line_t; presence: mask_t; owned: boolean);
@@ -246,7 +258,8 @@
 end;
 
 procedure Compare(var s: stage_t; forward: row_t);
-var c: cluster_t;
+var q: requester_t;
+    c: cluster_t;
     l: line_t;
     op: op_t;
     r: row_t;
@@ -256,9 +269,10 @@
     parked: boolean;
     t: tracker_t;
 begin
-  c := s.cluster;
-  l := request[c].line;
-  op := request[c].op;
+  q := s.requester;
+  c := ClusterOf(q);
+  l := request[q].line;
+  op := request[q].op;
   r := forward;
   if r != shadow then
     error "compare used a stale row";
@@ -312,7 +326,7 @@
       r.owned := false;
       if Empty(r.presence) then ClearRow(r); endif;
     endswitch;
-    Respond(c, holders);
+    Respond(q, holders);
 
   elsif s.source = from_reinstall then
 
@@ -330,10 +344,10 @@
       r.counter := r.counter - 1;
     endif;
     Allocate(s, r, l, presence, op = read_unique);
-    Respond(c, holders);
+    Respond(q, holders);
 
   elsif op = evict then
-    Respond(c, holders);
+    Respond(q, holders);
 
   elsif r.counter != 0 then
     Notice(s, discover, l, holders);
@@ -344,7 +358,7 @@
       presence[d] := d = c | (op = read_shared & pending[d]);
     endfor;
     Allocate(s, r, l, presence, op = read_unique);
-    Respond(c, holders);
+    Respond(q, holders);
   endif;
 
   if s.notice = none & s.source = from_reinstall then
@@ -377,7 +391,7 @@
   endfor;
 end;
 
-procedure Hold(c: cluster_t; var t: tracker_t);
+procedure Hold(q: requester_t; var t: tracker_t);
 var n: 0..HOLDS;
 begin
   n := HoldCount();
@@ -385,23 +399,35 @@
     error "hold list overrun";
   endif;
   hold[n].busy := true;
-  hold[n].cluster := c;
-  if !isundefined(t) then hold[n].tracker := t; endif;
+  hold[n].requester := q;
+  hold[n].tracker := t;
+end;
+
+-- Stage 2 sampled its match earlier on this edge, so its park already holds the tracker.
+function ParkOnWay(t: tracker_t): boolean;
+begin
+  for a: 2..LAST_AGE do
+    if stage[a].valid then
+      if stage[a].under_discovery & stage[a].match = t then return true; endif;
+    endif;
+  endfor;
+  return false;
 end;
 
 procedure CloseIfDone(t: tracker_t);
 begin
-  if tracker[t].phase = replaying & !tracker[t].replaying & !HoldsFor(t) then
+  if tracker[t].phase = replaying & !tracker[t].replaying & !HoldsFor(t)
+     & !(PARK_HOLDS_CLOSE & ParkOnWay(t)) then
     undefine tracker[t];
     tracker[t].kind := idle;
   endif;
 end;
 
-procedure StartDiscovery(t: tracker_t; l: line_t; c: cluster_t);
+procedure StartDiscovery(t: tracker_t; l: line_t; q: requester_t);
 begin
   tracker[t].kind := discovery;
   tracker[t].line := l;
-  tracker[t].cluster := c;
+  tracker[t].requester := q;
   tracker[t].phase := snooping;
   undefine tracker[t].timer;
   for d: cluster_t do tracker[t].targets[d] := true; endfor;
@@ -416,24 +442,22 @@
     error "done notice with no reinstall or replay in flight";
   endif;
   special_busy := false;
-  if !isundefined(special_tracker) then
-    t := special_tracker;
-    undefine special_tracker;
-    if tracker[t].phase = reinstalling then
-      tracker[t].phase := closing;
-      tracker[t].timer := CLOSE_DELAY - NOTICE_DELAY;
-    else
-      tracker[t].replaying := false;
-      CloseIfDone(t);
-    endif;
+  t := special_tracker;
+  undefine special_tracker;
+  if tracker[t].phase = reinstalling then
+    tracker[t].phase := closing;
+    tracker[t].timer := CLOSE_DELAY - NOTICE_DELAY;
+  else
+    tracker[t].replaying := false;
+    CloseIfDone(t);
   endif;
 end;
 
 procedure Consume(s: stage_t);
 var t: tracker_t;
-    c: cluster_t;
+    q: requester_t;
 begin
-  c := s.cluster;
+  q := s.requester;
   switch s.notice
   case none:
   case discover:
@@ -442,16 +466,16 @@
       if t = s.tracker then
         special_busy := false;
         undefine special_tracker;
-        StartDiscovery(t, s.notice_line, c);
+        StartDiscovery(t, s.notice_line, q);
         return;
       endif;
     endif;
     if !isundefined(t) then
-      Hold(c, t);
+      Hold(q, t);
     else
       FindFree(t);
       if isundefined(t) then error "tracker overrun"; endif;
-      StartDiscovery(t, s.notice_line, c);
+      StartDiscovery(t, s.notice_line, q);
     endif;
     if s.source != from_request then SpecialDone(); endif;
 
@@ -464,10 +488,10 @@
     tracker[t].phase := snooping;
     if s.source != from_request then SpecialDone(); endif;
 
-  -- A park for a closed tracker gets no tracker and replays at once.
   case park:
     OpenDiscovery(s.notice_line, t);
-    Hold(c, t);
+    if isundefined(t) then error "park reached a closed tracker"; endif;
+    Hold(q, t);
     if s.source != from_request then SpecialDone(); endif;
 
   case reinstall_done, replay_done:
@@ -477,44 +501,38 @@
 
 -- CLOCK
 
-procedure Issue(var s: stage_t; source: source_t; c: cluster_t; var t: tracker_t);
+procedure Issue(var s: stage_t; source: source_t; q: requester_t; var t: tracker_t);
 begin
   undefine s;
   s.valid := true;
   s.source := source;
-  s.cluster := c;
+  s.requester := q;
   if !isundefined(t) then s.tracker := t; endif;
 end;
 
-function SpecialReady(var c: cluster_t; var t: tracker_t; var i: 0..HOLDS): boolean;
+function SpecialReady(var q: requester_t; var t: tracker_t; var i: 0..HOLDS): boolean;
 var first: boolean;
 begin
   if special_busy | !Credit(1) then return false; endif;
   for u: tracker_t do
     if tracker[u].kind = discovery & tracker[u].phase = answered then
       t := u;
-      c := tracker[u].cluster;
+      q := tracker[u].requester;
       i := HOLDS;
       return true;
     endif;
   endfor;
   for j: 0..HOLDS-1 do
     if hold[j].busy then
-      if isundefined(hold[j].tracker) then
-        undefine t;
-        c := hold[j].cluster;
-        i := j;
-        return true;
-      endif;
       first := true;
       for k: 0..HOLDS-1 do
-        if k < j & hold[k].busy & !isundefined(hold[k].tracker) then
+        if k < j & hold[k].busy then
           if hold[k].tracker = hold[j].tracker then first := false; endif;
         endif;
       endfor;
       if first & tracker[hold[j].tracker].phase = replaying & !tracker[hold[j].tracker].replaying then
         t := hold[j].tracker;
-        c := hold[j].cluster;
+        q := hold[j].requester;
         i := j;
         return true;
       endif;
@@ -523,10 +541,10 @@
   return false;
 end;
 
-procedure Clock(send: boolean; c: cluster_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t);
+procedure Clock(send: boolean; q: requester_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t);
 var next: array [age_t] of stage_t;
     forward: row_t;
-    sc: cluster_t;
+    sq: requester_t;
     st: tracker_t;
     si: 0..HOLDS;
     reads: boolean;
@@ -639,13 +657,13 @@
   if !stage[3].valid then
     undefine st;
     if send then
-      request[c].busy := true;
-      request[c].line := l;
-      request[c].op := op;
-      if op = evict then copy[c][l] := invalid; endif;
-      Issue(next[1], from_request, c, st);
-    elsif SpecialReady(sc, st, si) then
-      Issue(next[1], from_reinstall, sc, st);
+      request[q].busy := true;
+      request[q].line := l;
+      request[q].op := op;
+      if op = evict then copy[ClusterOf(q)][l] := invalid; endif;
+      Issue(next[1], from_request, q, st);
+    elsif SpecialReady(sq, st, si) then
+      Issue(next[1], from_reinstall, sq, st);
       special_busy := true;
       if si = HOLDS then
         next[1].source := from_reinstall;
@@ -658,10 +676,8 @@
         endfor;
         undefine hold[HOLDS-1];
         hold[HOLDS-1].busy := false;
-        if !isundefined(st) then
-          special_tracker := st;
-          tracker[st].replaying := true;
-        endif;
+        special_tracker := st;
+        tracker[st].replaying := true;
       endif;
     endif;
   endif;
@@ -678,8 +694,10 @@
 startstate
   for c: cluster_t do
     for l: line_t do copy[c][l] := invalid; endfor;
-    undefine request[c];
-    request[c].busy := false;
+  endfor;
+  for q: requester_t do
+    undefine request[q];
+    request[q].busy := false;
   endfor;
   ClearRow(sram);
   sram.counter := 0;
@@ -704,17 +722,37 @@
 
 -- CYCLE
 
-ruleset send: boolean; c: cluster_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t do
+-- A cluster has one request at a time, except that it may read a line again while
+-- its own evict of that line is unanswered.
+function Allowed(q: requester_t; l: line_t; op: op_t): boolean;
+var c: cluster_t;
+begin
+  c := ClusterOf(q);
+  if request[q].busy then return false; endif;
+  if q >= CLUSTERS then
+    return request[c].busy & request[c].op = evict & request[c].line = l & op != evict;
+  endif;
+  for p: requester_t do
+    if p != q & ClusterOf(p) = c & request[p].busy then return false; endif;
+  endfor;
+  switch op
+  case read_shared:
+    return copy[c][l] = invalid;
+  case read_unique:
+    return copy[c][l] != owned;
+  case evict:
+    return copy[c][l] != invalid;
+  endswitch;
+end;
+
+ruleset send: boolean; q: requester_t; l: line_t; op: op_t; mesh: boolean; m: tracker_t do
   rule "cycle"
-    (send -> (!request[c].busy & !stage[3].valid & Credit(2)
-              & (op = read_shared -> copy[c][l] = invalid)
-              & (op = read_unique -> copy[c][l] != owned)
-              & (op = evict -> copy[c][l] != invalid)))
-    & (!send -> (c = 0 & l = 0 & op = read_shared))
+    (send -> (Allowed(q, l, op) & !stage[3].valid & Credit(2)))
+    & (!send -> (q = 0 & l = 0 & op = read_shared))
     & (mesh -> (tracker[m].kind != idle & tracker[m].phase = snooping))
     & (!mesh -> m = 0)
   ==>
-    Clock(send, c, l, op, mesh, m);
+    Clock(send, q, l, op, mesh, m);
   endrule;
 endruleset;
 
@@ -775,6 +813,6 @@
     endforall
   endforall;
 
-ruleset c: cluster_t do
-  liveness "request answered" !request[c].busy;
+ruleset q: requester_t do
+  liveness "request answered" !request[q].busy;
 endruleset;
