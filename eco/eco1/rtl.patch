--- a/rtl/bank/sf_bank.sv
+++ b/rtl/bank/sf_bank.sv
@@ -154,6 +154,7 @@
   logic [3:0] upd_parity_count;
   logic upd_meta_error;
   logic upd_saturation;
+  logic [2:0] drop_limit;
   logic upd_lost_rise;
   logic upd_log_error;
   logic upd_log_uncorrectable;
@@ -368,6 +369,7 @@
     .clk(clk),
     .rst_n(rst_n),
     .test_enable(test_enable),
+    .drop_limit(drop_limit),
     .chk_valid(chk_valid),
     .chk_source(chk_source),
     .chk_op(chk_op),
@@ -496,6 +498,7 @@
   sf_bank_regs u_regs (
     .clk(clk),
     .rst_n(rst_n),
+    .drop_limit(drop_limit),
     .rg_req(rg_req),
     .rg_write(rg_write),
     .rg_addr(rg_addr),
--- a/rtl/bank/sf_bank_compare.sv
+++ b/rtl/bank/sf_bank_compare.sv
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_enable,
+  input  logic [2:0] drop_limit,
 
   // check register
   input  logic chk_valid,
@@ -318,7 +319,7 @@
 
   assign victim_single = |(fill_select & way_single);
   assign evicting = do_fill && !any_free;
-  assign drop = evicting && victim_single && counter != 3'd7;
+  assign drop = evicting && victim_single && counter < drop_limit;
   assign back_invalidate = evicting && !drop;
   assign count_down = reinstall_fill && chk_presence != '0 && counter != '0;
 
@@ -451,7 +452,7 @@
     upd_uncorrectable_count <= from_memory ? 4'($countones(chk_way_uncorrectable)) : '0;
     upd_parity_count <= from_memory ? 4'($countones(chk_way_parity_error)) : '0;
     upd_meta_error <= from_memory && chk_meta_error;
-    upd_saturation <= evicting && victim_single && counter == 3'd7;
+    upd_saturation <= evicting && victim_single && counter >= drop_limit;
     upd_lost_rise <= from_memory && (chk_uncorrectable || chk_lost) && !chk_lost_stored;
     upd_log_error <= from_memory && (chk_way_corrected | chk_way_uncorrectable) != '0;
     upd_log_uncorrectable <= uncorrectable;
--- a/rtl/bank/sf_bank_regs.sv
+++ b/rtl/bank/sf_bank_regs.sv
@@ -1,4 +1,4 @@
-// Error counters, error injection and the error log of one bank on the register fabric.
+// Error counters, error injection, the error log and the drop limit of one bank on the register fabric.
 module sf_bank_regs
   import sf_pkg::*;
 (
@@ -10,7 +10,7 @@
   input  logic rg_write,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0] rg_addr,    // word aligned
-  input  logic [31:0] rg_wdata,  // only INJECT is writable
+  input  logic [31:0] rg_wdata,  // only INJECT and DROP_LIMIT are writable
   /* verilator lint_on UNUSEDSIGNAL */
   output logic rg_ack,
   output logic [31:0] rg_rdata,
@@ -30,7 +30,10 @@
 
   // error injection into the next written row
   output logic [4:0] inject,
-  output logic [2:0] inject_way
+  output logic [2:0] inject_way,
+
+  // stash count below which a single holder is dropped silently
+  output logic [2:0] drop_limit
 );
 
   localparam logic [5:0] REG_CORRECTED = 6'h00;
@@ -41,6 +44,7 @@
   localparam logic [5:0] REG_INJECT = 6'h05;
   localparam logic [5:0] REG_LAST_ERROR = 6'h06;
   localparam logic [5:0] REG_LOST_SETS = 6'h07;
+  localparam logic [5:0] REG_DROP_LIMIT = 6'h08;
 
   logic served;
   logic access;
@@ -114,7 +118,7 @@
     .count(lost_sets)
   );
 
-  // INJECT AND LAST ERROR
+  // INJECT, LAST ERROR AND DROP LIMIT
   // A register write wins over the clear by the row write in the same cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -123,7 +127,11 @@
       last_set <= '0;
       last_way <= '0;
       last_uncorrectable <= 1'b0;
+      drop_limit <= 3'd7;
     end else begin
+      if (access && rg_write && offset == REG_DROP_LIMIT) begin
+        drop_limit <= rg_wdata[2:0];
+      end
       if (access && rg_write && offset == REG_INJECT) begin
         inject <= rg_wdata[4:0];
         inject_way <= rg_wdata[10:8];
@@ -149,6 +157,7 @@
       REG_INJECT: read_value = {21'd0, inject_way, 3'd0, inject};
       REG_LAST_ERROR: read_value = {19'd0, last_uncorrectable, 1'b0, last_way, last_set};
       REG_LOST_SETS: read_value = lost_sets;
+      REG_DROP_LIMIT: read_value = {29'd0, drop_limit};
       default: read_value = '0;
     endcase
   end
