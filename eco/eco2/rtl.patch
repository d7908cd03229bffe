--- a/rtl/bank/sf_bank_regs.sv
+++ b/rtl/bank/sf_bank_regs.sv
@@ -10,7 +10,7 @@
   input  logic rg_write,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0] rg_addr,    // word aligned
-  input  logic [31:0] rg_wdata,  // only INJECT and DROP_LIMIT are writable
+  input  logic [31:0] rg_wdata,  // only INJECT and DROP_LIMIT take data
   /* verilator lint_on UNUSEDSIGNAL */
   output logic rg_ack,
   output logic [31:0] rg_rdata,
@@ -58,6 +58,10 @@
   logic [SET_BITS-1:0] last_set;
   logic [2:0] last_way;
   logic last_uncorrectable;
+  logic last_valid;
+  logic last_overflow;
+  logic log_event;
+  logic log_clear;
   logic [31:0] read_value;
 
   // HANDSHAKE
@@ -138,14 +142,33 @@
       end else if (upd_valid) begin
         inject <= '0;
       end
-      if (upd_valid && upd_log_error) begin
+      if (log_event && (!last_valid || log_clear)) begin
         last_set <= upd_set;
         last_way <= upd_log_way;
         last_uncorrectable <= upd_log_uncorrectable;
+      end else if (log_clear) begin
+        last_set <= '0;
+        last_way <= '0;
+        last_uncorrectable <= 1'b0;
       end
     end
   end
 
+  // FIRST ERROR
+  // A tag error and a clearing write at the same edge capture the error, as after any clear.
+  assign log_event = upd_valid && upd_log_error;
+  assign log_clear = access && rg_write && offset == REG_LAST_ERROR;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_valid <= 1'b0;
+      last_overflow <= 1'b0;
+    end else begin
+      last_valid <= log_event || (last_valid && !log_clear);
+      last_overflow <= !log_clear && (last_overflow || (log_event && last_valid));
+    end
+  end
+
   // READ DATA
   always_comb begin
     case (offset)
@@ -155,7 +178,7 @@
       REG_META_ERRORS: read_value = meta_errors;
       REG_SATURATIONS: read_value = saturations;
       REG_INJECT: read_value = {21'd0, inject_way, 3'd0, inject};
-      REG_LAST_ERROR: read_value = {19'd0, last_uncorrectable, 1'b0, last_way, last_set};
+      REG_LAST_ERROR: read_value = {last_valid, last_overflow, 17'd0, last_uncorrectable, 1'b0, last_way, last_set};
       REG_LOST_SETS: read_value = lost_sets;
       REG_DROP_LIMIT: read_value = {29'd0, drop_limit};
       default: read_value = '0;
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -87,7 +87,7 @@
   localparam logic [3:0] UNIT_TOP = 4'd0;
   localparam logic [3:0] UNIT_BANK0 = 4'd1;
   localparam logic [3:0] UNIT_DISCOVERY = 4'd5;
-  localparam logic [31:0] SLICE_ID_CODE = 32'h5F5F_0001;
+  localparam logic [31:0] SLICE_ID_CODE = 32'h5F5F_0002;  // bits 7:0 are the layout revision
 
   /* verilator lint_on UNUSEDPARAM */
 
