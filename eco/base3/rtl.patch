--- a/rtl/discovery/sf_discovery.sv
+++ b/rtl/discovery/sf_discovery.sv
@@ -81,6 +81,7 @@
   logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] table_outstanding;
   logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] table_targets;
   logic [TRACKER_ENTRIES-1:0]               table_kind;
+  logic [TRACKER_ENTRIES-1:0]               match_hit;
 
   // UNIT LINKS
   logic                       snoop_push;
@@ -118,6 +119,7 @@
     .table_matching         (table_matching),
     .table_back_invalidation(table_back_invalidation),
     .table_outstanding      (table_outstanding),
+    .mt_hit                 (match_hit),
     .mt_discovery           (mt_discovery),
     .mt_tracker             (mt_tracker),
     .mt_pending             (mt_pending)
@@ -140,6 +142,7 @@
     .nt_id                  (nt_id),
     .snoop_rsp_valid        (snoop_rsp_valid),
     .snoop_rsp_data         (snoop_rsp_data),
+    .match_hit              (match_hit),
     .table_line             (table_line),
     .table_matching         (table_matching),
     .table_back_invalidation(table_back_invalidation),
--- a/rtl/discovery/sf_discovery_match.sv
+++ b/rtl/discovery/sf_discovery_match.sv
@@ -17,6 +17,7 @@
   input  logic [TRACKER_ENTRIES-1:0]                 table_back_invalidation,
   input  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0]   table_outstanding,
 
+  output logic [TRACKER_ENTRIES-1:0]                 mt_hit,
   output logic                                       mt_discovery,
   output logic [TRACKER_BITS-1:0]                    mt_tracker,
   output logic [CLUSTERS-1:0]                        mt_pending
@@ -53,6 +54,9 @@
     assign pending_hit[i] = steer_valid & table_back_invalidation[i] & line_equal[i];
   end
 
+  // The tracker stays open while the park that this hit starts is on its way.
+  assign mt_hit = discovery_hit;
+
   // Only one discovery tracker can be open for a line, so the tracker number is an OR of the hits.
   logic [TRACKER_BITS-1:0] hit_tracker;
   logic [CLUSTERS-1:0]     hit_pending;
--- a/rtl/discovery/sf_discovery_tracker.sv
+++ b/rtl/discovery/sf_discovery_tracker.sv
@@ -24,6 +24,8 @@
   input  logic [31:0]                                snoop_rsp_data,
   /* verilator lint_on UNUSEDSIGNAL */
 
+  input  logic [TRACKER_ENTRIES-1:0]                 match_hit,
+
   output logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0]   table_line,
   output logic [TRACKER_ENTRIES-1:0]                 table_matching,
   output logic [TRACKER_ENTRIES-1:0]                 table_back_invalidation,
@@ -79,7 +81,8 @@
   localparam logic [1:0] PORT_OFFER = 2'd2;
   localparam logic [1:0] PORT_FLIGHT = 2'd3;
 
-  localparam logic [2:0] WINDOW_CYCLES = 3'd6;
+  localparam logic [2:0] WINDOW_CYCLES = 3'd7;
+  localparam logic [2:0] PARK_CYCLES = 3'd5;
 
   // NOTICE ENTRY REGISTER
   logic                    notice_valid;
@@ -267,7 +270,8 @@
   // WINDOW
   // Reinstalls and replays go out one at a time and take longer than the window to come back, so one counter serves
   // every tracker. A tracker matches until it closes, and closes no sooner than the window after its last lookup, so
-  // a request steered before that lookup's update parks behind the held ones instead of overtaking them.
+  // a request steered before that lookup's update parks behind the held ones instead of overtaking them. The window
+  // has one cycle more than that lookup's update needs, for a request that waits a cycle for its bank slot.
   logic [2:0] window_count;
   logic       window_end;
 
@@ -295,9 +299,22 @@
     logic fields_clk;
     logic answers_clk;
     logic clear;
+    logic [2:0] park_count;   // cycles until the park of the last match arrives
+
+    // A match's park notice arrives PARK_CYCLES + 1 edges after the match, so the tracker stays open until then and
+    // a younger request of the line is matched and parked behind it instead of overtaking it.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        park_count <= '0;
+      end else if (match_hit[i]) begin
+        park_count <= PARK_CYCLES;
+      end else if (park_count != 3'd0) begin
+        park_count <= park_count - 3'd1;
+      end
+    end
 
     // Any notice on the tracker's line holds the close for a cycle, which keeps a same-cycle park off the CAM-to-close path.
-    assign close = busy[i] & (kind[i] ? outstanding_none[i] : (state[i] == STATE_REPLAY) & ~hold_nonempty[i] & ~serving[i] & (window_count == 3'd0) & ~(notice_valid & line_hit[i]));
+    assign close = busy[i] & (kind[i] ? outstanding_none[i] : (state[i] == STATE_REPLAY) & ~hold_nonempty[i] & ~serving[i] & (window_count == 3'd0) & (park_count == 3'd0) & ~match_hit[i] & ~(notice_valid & line_hit[i]));
     assign clear = allocate_select[i] | restart_select[i];
 
     always_ff @(posedge clk) begin
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -87,7 +87,7 @@
   localparam logic [3:0] UNIT_TOP = 4'd0;
   localparam logic [3:0] UNIT_BANK0 = 4'd1;
   localparam logic [3:0] UNIT_DISCOVERY = 4'd5;
-  localparam logic [31:0] SLICE_ID_CODE = 32'h5F5F_0002;  // bits 7:0 are the layout revision
+  localparam logic [31:0] SLICE_ID_CODE = 32'h5F5F_0003;  // bits 7:0 are the layout revision
 
   /* verilator lint_on UNUSEDPARAM */
 
