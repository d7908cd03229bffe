--- a/model/messages.m
+++ b/model/messages.m
@@ -84,6 +84,7 @@
   way: array [way_t] of way_entry_t;
   lru: way_t;
   counter: counter_t;
+  limit: counter_t;         -- DROP_LIMIT
   lost: boolean;
 
   lookups: array [0..LOOKUPS-1] of lookup_t;
@@ -287,7 +288,7 @@
 begin
   undefine none_tracker;
   if Valid(w) then
-    if Single(way[w].presence) & counter < COUNTER_MAX then
+    if Single(way[w].presence) & counter < limit then
       counter := counter + 1;
     else
       Notify(back_invalidate, source, way[w].tag, way[w].presence, c, none_tracker);
@@ -621,6 +622,7 @@
   endfor;
   lru := 0;
   counter := 0;
+  limit := COUNTER_MAX;
   lost := false;
   undefine lookups;
   lookup_count := 0;
@@ -733,6 +735,16 @@
   Lookup();
 endrule;
 
+-- Only a lookup reads the limit, so a write lands while one is queued. An idle write
+-- would hide a stuck state from the deadlock check.
+ruleset value: counter_t do
+  rule "limit written"
+    lookup_count > 0 & value != limit
+  ==>
+    limit := value;
+  endrule;
+endruleset;
+
 ruleset w: way_t do
   rule "uncorrectable tag error"
     TAG_ERRORS & Valid(w)
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -89,6 +89,7 @@
 
   sram: row_t;
   shadow: row_t;            -- the row as a one-lookup-at-a-time bank would hold it
+  limit: counter_t;         -- DROP_LIMIT
   stage: array [age_t] of stage_t;
   window: array [0..WINDOW_ENTRIES-1] of window_t;
 
@@ -232,7 +233,7 @@
 procedure Allocate(var s: stage_t; var r: row_t; l: line_t; presence: mask_t; owned: boolean);
 begin
   if r.valid then
-    if Single(r.presence) & r.counter < COUNTER_MAX then
+    if Single(r.presence) & r.counter < limit then
       r.counter := r.counter + 1;
     else
       Notice(s, back_invalidate, r.tag, r.presence);
@@ -666,6 +667,10 @@
   endif;
 
   stage := next;
+
+  -- A written limit is held for one compare only, to keep the state count down. A
+  -- write ahead of every compare still gives any sequence of values.
+  limit := COUNTER_MAX;
 end;
 
 -- START
@@ -679,6 +684,7 @@
   ClearRow(sram);
   sram.counter := 0;
   shadow := sram;
+  limit := COUNTER_MAX;
   for a: age_t do ClearStage(stage[a]); endfor;
   for i: 0..WINDOW_ENTRIES-1 do
     undefine window[i];
@@ -712,6 +718,16 @@
   endrule;
 endruleset;
 
+-- Only compare reads the limit, so a write lands before an edge with a lookup at
+-- compare. An idle write would hide a stuck state from the deadlock check.
+ruleset value: counter_t do
+  rule "limit written"
+    stage[5].valid & value != limit
+  ==>
+    limit := value;
+  endrule;
+endruleset;
+
 -- PROPERTIES
 
 function Covered(c: cluster_t; l: line_t): boolean;
