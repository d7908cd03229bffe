--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -72,6 +72,12 @@
     longint limit_new_from [4];    // first response edge that takes the new limit
     undecided_t undecided[$];
 
+    // ERROR LOG
+    logic [31:0] last_error [4];
+    bit log_certain [4];            // the first error since the last clear is known
+    longint log_time [4];
+    bit log_discovered [4];
+
     // REGISTER IMAGES
     int unsigned corrected [4];
     int unsigned uncorrectable [4];
@@ -110,6 +116,10 @@
         limit_before[b] = 3'd7;
         limit_old_until[b] = 0;
         limit_new_from[b] = 0;
+        last_error[b] = 0;
+        log_certain[b] = 1;
+        log_time[b] = 0;
+        log_discovered[b] = 0;
         armed_valid[b] = 0;
         corrected[b] = 0;
         uncorrectable[b] = 0;
@@ -196,8 +206,38 @@
       faults_valid[b][s] = 1;
     endfunction
 
+    // ERROR LOG
+    // The log keeps the first tag error since the last clear: the lowest uncorrectable way, else the lowest
+    // corrected way, which fault.way gives for single flips. A discovering lookup is applied when its snoop
+    // leaves, which can come after the response of a later lookup of the bank, so an error that close to the
+    // previous one leaves the order of the two open.
+    function void log_error(int b, int s, fault_t fault, longint now, bit discovered);
+      int way;
+      bit uncorrectable;
+      if (fault.tag_singles == 0 && fault.tag_doubles == 0)
+        return;
+      uncorrectable = fault.tag_doubles != 0;
+      way = fault.way;
+      for (int w = 7; w >= 0; w--)
+        if (fault.tag_doubles[w])
+          way = w;
+      if (last_error[b][31] && ((discovered && now - log_time[b] < 256) || (log_discovered[b] && now - log_time[b] < 16)))
+        log_certain[b] = 0;
+      if (!last_error[b][31])
+        last_error[b] = {1'b1, 1'b0, 17'd0, uncorrectable, 1'b0, 3'(way), 8'(s)};
+      else
+        last_error[b][30] = 1;
+      log_time[b] = now;
+      log_discovered[b] = discovered;
+    endfunction
+
+    function void clear_log(int b);
+      last_error[b] = 0;
+      log_certain[b] = 1;
+    endfunction
+
     // A fault shows at the first read of its row; returns 1 for an uncorrectable tag
-    function bit read_faults(int b, int s, longint now);
+    function bit read_faults(int b, int s, longint now, bit discovered = 0);
       fault_t fault;
       bit result;
       result = 0;
@@ -205,6 +245,7 @@
         return 0;
       fault = faults[b][s];
       faults_valid[b][s] = 0;
+      log_error(b, s, fault, now, discovered);
       corrected[b] += fault.tag_singles;
       if (fault.presence_flip) begin
         parity[b]++;
@@ -235,7 +276,7 @@
 
     // A discovering lookup gives no response, so its reading of a fault is applied here
     function void discovery_seen(logic [34:0] line, longint now);
-      void'(read_faults(line[1:0], line[9:2], now));
+      void'(read_faults(line[1:0], line[9:2], now, 1));
       wrote_row(line[1:0], line[9:2]);
     endfunction
 
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -63,6 +63,7 @@
   localparam int REG_LATENCY_BOUND = 8;
   localparam int PARK_SLACK = 64;
   localparam longint WATCHDOG_CYCLES = 400000;
+  localparam logic [31:0] ID_CODE = 32'h5F5F_0002;   // layout revision 2 from release 2.1
 
   // MODELS
   sf_cluster_model clusters;
@@ -162,6 +163,7 @@
   logic reg_req_before;
   longint limit_write_edge;        // first edge that sampled reg_req
   longint limit_ack_edge;          // edge that loaded reg_ack
+  longint reg_rise_edge;           // last edge that first sampled reg_req
 
   // throughput window
   longint window_start;
@@ -664,6 +666,8 @@
     end else begin
       answer_t answer;
 
+      if (reg_req && !reg_req_before)
+        reg_rise_edge = cycle;
       if (reg_req && !reg_req_before && reg_write && is_limit_address(reg_addr)) begin
         model.limit_write_started(reg_addr[11:8] - 1, reg_wdata, cycle);
         limit_write_edge = cycle;
@@ -813,6 +817,8 @@
       slice_id = data[4:0];
     if (write && address[11:8] >= 1 && address[11:8] <= 4 && address[7:0] == 8'h14)
       model.arm(address[11:8] - 1, data);
+    if (write && is_last_error_address(address))
+      model.clear_log(address[11:8] - 1);
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
@@ -979,7 +985,7 @@
   task automatic run_ops();
     logic [31:0] value;
     int id;
-    expect_reg(12'h000, SLICE_ID_CODE, "ID");
+    expect_reg(12'h000, ID_CODE, "ID");
     reg_write_word(12'h004, 32'h0000_0015);
     expect_reg(12'h004, 32'h0000_0015, "SLICE_ID");
     reg_read(12'h008, value);
@@ -988,7 +994,7 @@
     expect_reg(12'h700, 32'h0, "unit 7");
     reg_write_word(12'h700, 32'hFFFF_FFFF);
     reg_write_word(12'h000, 32'h0);
-    expect_reg(12'h000, SLICE_ID_CODE, "ID after a write");
+    expect_reg(12'h000, ID_CODE, "ID after a write");
 
     // one op at a time
     for (int bank = 0; bank < 4; bank++) begin
@@ -1337,7 +1343,6 @@
   task automatic run_ecc();
     int id;
     int way;
-    logic [31:0] value;
     logic [39:0] line;
     logic [39:0] other;
 
@@ -1377,9 +1382,7 @@
         fail($sformatf("double error: response names %h, holders 2 and 9", holders_of(id)));
       expect_reg(12'h104 + 12'h100 * bank, 1, "UNCORRECTABLE");
       expect_reg(12'h11C + 12'h100 * bank, 1, "LOST_SETS");
-      reg_read(12'h118 + 12'h100 * bank, value);
-      if (value[7:0] != set || value[10:8] != way || !value[12])
-        fail($sformatf("LAST_ERROR %h", value));
+      expect_reg(last_error_address(bank), logged(set, way, 1), "LAST_ERROR after the bank's first error");
       // the lost set discovers on every miss
       id = send(OP_READ_SHARED, 5, make_line(bank, set, 90));
       wait_quiet();
@@ -1454,6 +1457,8 @@
     end
     check_counts();
     run_ecc_every_bit();
+    check_counts();
+    run_error_log();
   endtask
 
   // Faults planted in the SRAM models reach every decoder bit that INJECT cannot.
@@ -1558,7 +1563,7 @@
       fork
         begin
           reg_read(12'h000, value);
-          if (value !== SLICE_ID_CODE)
+          if (value !== ID_CODE)
             fail($sformatf("ID read across reset gave %h", value));
         end
         begin
@@ -1738,7 +1743,7 @@
         while (generate_left > 0) begin
           reg_read(12'h000 + 12'h100 * pick(6) + 4 * pick(8), value);
           reg_read(12'h000, value);
-          if (value !== SLICE_ID_CODE)
+          if (value !== ID_CODE)
             fail($sformatf("ID reads %h during traffic", value));
           wait_cycles(pick(20));
         end
@@ -2319,6 +2324,315 @@
     end
   endtask
 
+  // ERROR LOG
+  localparam logic [31:0] OVERFLOW = 32'h4000_0000;
+
+  function automatic bit is_last_error_address(logic [11:0] address);
+    return address[11:8] >= 1 && address[11:8] <= 4 && address[7:2] == 6'h06;
+  endfunction
+
+  function automatic logic [11:0] last_error_address(int bank);
+    return 12'h118 + 12'h100 * bank;
+  endfunction
+
+  function automatic logic [11:0] inject_address(int bank);
+    return 12'h114 + 12'h100 * bank;
+  endfunction
+
+  function automatic logic [31:0] logged(int set, int way, bit uncorrectable);
+    return {1'b1, 1'b0, 17'd0, uncorrectable, 1'b0, 3'(way), 8'(set)};
+  endfunction
+
+  task automatic expect_logs(string label);
+    for (int bank = 0; bank < 4; bank++)
+      expect_reg(last_error_address(bank), model.last_error[bank], $sformatf("%s, bank %0d LAST_ERROR", label, bank));
+  endtask
+
+  task automatic expect_error_counts(int bank, string label);
+    expect_reg(12'h100 * (bank + 1) + 12'h00, model.corrected[bank], $sformatf("%s, bank %0d CORRECTED", label, bank));
+    expect_reg(12'h100 * (bank + 1) + 12'h04, model.uncorrectable[bank], $sformatf("%s, bank %0d UNCORRECTABLE", label, bank));
+  endtask
+
+  // INJECT flips the line's way at the bank's next row write, a query writes the row and a second query
+  // reads it from the SRAM.
+  task automatic tag_error(logic [39:0] line, bit uncorrectable, output int way);
+    int id;
+    int bank;
+    bank = int'(line[6:5]);
+    if (!model.present(key_of(line))) begin
+      id = send(OP_READ_SHARED, 1, line);
+      wait_quiet();
+    end
+    way = model.way_of(key_of(line));
+    reg_write_word(inject_address(bank), (uncorrectable ? 32'h2 : 32'h1) | 32'(way << 8));
+    id = send(OP_QUERY, 0, line);
+    wait_quiet();
+    id = send(OP_QUERY, 2, line);
+    wait_quiet();
+  endtask
+
+  task automatic run_error_log();
+    log_reset();
+    log_clear();
+    log_two_ways();
+    log_forwarded();
+    log_inject();
+    log_same_edge();
+  endtask
+
+  // A reset in mid-traffic clears VALID, OVERFLOW and the fields, read in the first cycle after it
+  task automatic log_reset();
+    int way;
+    int waited;
+    for (int bank = 0; bank < 4; bank++) begin
+      tag_error(make_line(bank, 200, 1), 0, way);
+      tag_error(make_line(bank, 201, 1), 1, way);
+    end
+    for (int bank = 0; bank < 4; bank++)
+      if (model.last_error[bank][31:30] != 2'b11)
+        fail($sformatf("bank %0d: two errors left the model's log at %h", bank, model.last_error[bank]));
+    expect_logs("two errors");
+
+    pool_sets = 3;
+    pool_tags = 12;
+    generate_mode = 1;
+    generate_left = 800;
+    wait_cycles(60);
+    @(negedge clk);
+    rst_n = 0;
+    repeat (4) @(negedge clk);
+    rst_n = 1;
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = last_error_address(2);
+    reg_wdata = 0;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      waited++;
+    end while (!reg_ack && waited < 20);
+    if (!reg_ack || waited > 10)
+      fail($sformatf("LAST_ERROR read in the first cycle after reset: acknowledge after %0d cycles", waited));
+    else if (reg_rdata !== 32'h0)
+      fail($sformatf("bank 2 LAST_ERROR reads %h in the first cycle after reset", reg_rdata));
+    @(negedge clk);
+    reg_req = 0;
+    wait_ready();
+    for (int bank = 0; bank < 4; bank++)
+      expect_reg(last_error_address(bank), 0, $sformatf("after a reset, bank %0d LAST_ERROR", bank));
+    wait_quiet();
+    generate_mode = 0;
+  endtask
+
+  // Any write to LAST_ERROR clears its own bank alone, and the next error is captured
+  task automatic log_clear();
+    int way;
+    int ways [4];
+    logic [31:0] clear_data [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hC000_1FFF, 32'h5A5A_A5A5};
+    for (int bank = 0; bank < 4; bank++) begin
+      tag_error(make_line(bank, 202, 1), 0, ways[bank]);
+      expect_reg(last_error_address(bank), logged(202, ways[bank], 0), $sformatf("bank %0d first error", bank));
+      tag_error(make_line(bank, 203, 1), 1, way);
+      expect_reg(last_error_address(bank), OVERFLOW | logged(202, ways[bank], 0), $sformatf("bank %0d second error", bank));
+      expect_error_counts(bank, "second error");
+    end
+
+    // reads, and writes to other registers and units, leave it
+    expect_logs("read again");
+    for (int bank = 0; bank < 4; bank++) begin
+      reg_write_word(12'h110 + 12'h100 * bank, 32'hFFFF_FFFF);
+      reg_write_word(12'h11C + 12'h100 * bank, 32'hFFFF_FFFF);
+    end
+    reg_write_word(12'h018, 32'hFFFF_FFFF);
+    reg_write_word(12'h518, 32'hFFFF_FFFF);
+    expect_logs("writes to other registers");
+
+    // one bank at a time, with any data and any byte address in the word
+    for (int bank = 0; bank < 4; bank++) begin
+      reg_write_word(last_error_address(bank) + 12'(bank), clear_data[bank]);
+      expect_logs($sformatf("bank %0d cleared with %h", bank, clear_data[bank]));
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      tag_error(make_line(bank, 204, 1), bank % 2, ways[bank]);
+      expect_reg(last_error_address(bank), logged(204, ways[bank], bank % 2), $sformatf("bank %0d first error after a clear", bank));
+    end
+    expect_logs("first error after a clear");
+  endtask
+
+  // Errors in two ways of one lookup are one event: the lowest uncorrectable way, else the lowest corrected way
+  task automatic log_two_ways();
+    int id;
+    int first_way [4] = '{5, 1, 3, 7};
+    int second_way [4] = '{2, 6, 7, 4};
+    bit first_double [4] = '{0, 0, 1, 0};
+    bit second_double [4] = '{0, 1, 1, 0};
+    int logged_way [4] = '{2, 6, 3, 4};
+    logic [39:0] lines [8];
+    sf_ref_model_pkg::fault_t fault;
+    for (int bank = 0; bank < 4; bank++) begin
+      int set;
+      set = 210 + bank;
+      for (int tag = 0; tag < 8; tag++)
+        id = send(OP_READ_SHARED, 3, make_line(bank, set, 40 + tag));
+      wait_quiet();
+      foreach (lines[tag])
+        lines[model.way_of(key_of(make_line(bank, set, 40 + tag)))] = make_line(bank, set, 40 + tag);
+      reg_write_word(last_error_address(bank), 0);
+
+      plant_tag_flips(key_of(lines[first_way[bank]]), first_way[bank], first_double[bank] ? 32'h6 : 32'h4);
+      plant_tag_flips(key_of(lines[second_way[bank]]), second_way[bank], second_double[bank] ? 32'h3000 : 32'h1000);
+      id = send(OP_QUERY, 0, lines[0]);
+      wait_quiet();
+      expect_planted_taken($sformatf("two ways of bank %0d", bank));
+      fault = '{tag_singles: 0, tag_doubles: 0, presence_flip: 0, meta_single: 0, meta_double: 0, way: 0};
+      fault.tag_singles = int'(!first_double[bank]) + int'(!second_double[bank]);
+      fault.tag_doubles = (first_double[bank] ? 8'h1 << first_way[bank] : 8'h0) | (second_double[bank] ? 8'h1 << second_way[bank] : 8'h0);
+      fault.way = first_double[bank] || (!second_double[bank] && second_way[bank] < first_way[bank]) ? second_way[bank] : first_way[bank];
+      model.planted(bank, set, fault);
+      id = send(OP_QUERY, 1, lines[0]);
+      wait_quiet();
+      expect_reg(last_error_address(bank), logged(set, logged_way[bank], first_double[bank] || second_double[bank]),
+                 $sformatf("bank %0d, ways %0d and %0d in one lookup", bank, first_way[bank], second_way[bank]));
+      expect_error_counts(bank, "two ways in one lookup");
+    end
+  endtask
+
+  // Lookups one and two cycles behind take the row forwarded and neither count nor log its error
+  task automatic log_forwarded();
+    int id;
+    int way;
+    int ids [3];
+    logic [39:0] line;
+    for (int pass = 0; pass < 2; pass++) begin
+      line = make_line(3, 220 + pass, 1);
+      id = send(OP_READ_SHARED, 1, line);
+      wait_quiet();
+      way = model.way_of(key_of(line));
+      reg_write_word(last_error_address(3), 0);
+      reg_write_word(inject_address(3), (pass == 0 ? 32'h1 : 32'h2) | 32'(way << 8));
+      id = send(OP_QUERY, 0, line);
+      wait_quiet();
+      for (int i = 0; i < 3; i++)
+        ids[i] = send(OP_QUERY, 4 + i, line);
+      wait_quiet();
+      for (int i = 1; i < 3; i++)
+        if (accepted_at(ids[i]) - accepted_at(ids[0]) != i)
+          fail($sformatf("forwarded error, pass %0d: lookup %0d accepted %0d cycles behind the first", pass, i,
+                         accepted_at(ids[i]) - accepted_at(ids[0])));
+      expect_reg(last_error_address(3), logged(220 + pass, way, pass), $sformatf("forwarded error, pass %0d", pass));
+      expect_error_counts(3, $sformatf("forwarded error, pass %0d", pass));
+    end
+  endtask
+
+  // INJECT armed while VALID is 1: the fault is seen only when a lookup reads it, and then sets OVERFLOW alone
+  task automatic log_inject();
+    int id;
+    int way;
+    int first_way;
+    logic [39:0] line;
+    for (int bank = 0; bank < 2; bank++) begin
+      reg_write_word(last_error_address(bank), 0);
+      tag_error(make_line(bank, 224 + 2 * bank, 1), 0, first_way);
+      line = make_line(bank, 225 + 2 * bank, 1);
+      id = send(OP_READ_SHARED, 1, line);
+      wait_quiet();
+      way = model.way_of(key_of(line));
+      reg_write_word(inject_address(bank), (bank == 0 ? 32'h1 : 32'h2) | 32'(way << 8));
+      expect_reg(last_error_address(bank), logged(224 + 2 * bank, first_way, 0), "armed while VALID");
+      id = send(OP_QUERY, 0, line);
+      wait_quiet();
+      expect_reg(last_error_address(bank), logged(224 + 2 * bank, first_way, 0), "injected fault written, not yet read");
+      id = send(OP_QUERY, 2, line);
+      wait_quiet();
+      expect_reg(last_error_address(bank), OVERFLOW | logged(224 + 2 * bank, first_way, 0), "injected fault read");
+      expect_error_counts(bank, "injected fault read while VALID");
+    end
+  endtask
+
+  // A clear and an error logged at one edge capture the error. Each lead is tried twice, once with a read of
+  // LAST_ERROR and once with a clearing write. The register port serves both at the same edge, so at every
+  // lead exactly one holds: the read sees the error's OVERFLOW, or the clear leaves the error captured.
+  task automatic log_same_edge();
+    int id;
+    int lead;
+    int offset;
+    int same_edge;
+    int first_way;
+    int second_way;
+    bit read_saw [int];      // by the lookup's acceptance less the edge that first sampled reg_req
+    bit captured [int];
+    logic [31:0] value;
+    logic [31:0] first_log;
+    logic [31:0] second_log;
+    logic [39:0] first_line;
+    logic [39:0] second_line;
+
+    first_line = make_line(2, 230, 1);
+    second_line = make_line(2, 231, 1);
+    id = send(OP_READ_SHARED, 1, first_line);
+    id = send(OP_READ_SHARED, 1, second_line);
+    wait_quiet();
+    second_way = model.way_of(key_of(second_line));
+    for (int clear = 0; clear < 2; clear++)
+      for (lead = -10; lead <= 10; lead++) begin
+        reg_write_word(last_error_address(2), 0);
+        tag_error(first_line, 0, first_way);
+        first_log = logged(230, first_way, 0);
+        second_log = logged(231, second_way, 0);
+        reg_write_word(inject_address(2), 32'h1 | 32'(second_way << 8));
+        id = send(OP_QUERY, 0, second_line);
+        wait_quiet();
+        fork
+          begin
+            wait_cycles(lead < 0 ? -lead : 0);
+            reg_access(clear[0], last_error_address(2), 32'hFFFF_FFFF, value);
+          end
+          begin
+            wait_cycles(lead > 0 ? lead : 0);
+            id = send(OP_QUERY, 2, second_line);
+          end
+        join
+        wait_quiet();
+        offset = int'(accepted_at(id) - reg_rise_edge);
+        if (clear) begin
+          reg_read(last_error_address(2), value);
+          if (value !== second_log && value !== 0)
+            fail($sformatf("clear with the lookup accepted %0d cycles after reg_req rose: LAST_ERROR %h, expected %h or 0",
+                           offset, value, second_log));
+          if (captured.exists(offset) && captured[offset] != (value == second_log))
+            fail($sformatf("clear with the lookup accepted %0d cycles after reg_req rose: two outcomes", offset));
+          captured[offset] = value == second_log;
+          model.last_error[2] = value;
+          model.log_certain[2] = 1;
+        end else begin
+          if (value !== first_log && value !== (OVERFLOW | first_log))
+            fail($sformatf("read with the lookup accepted %0d cycles after reg_req rose: LAST_ERROR %h, expected %h or %h",
+                           offset, value, first_log, OVERFLOW | first_log));
+          read_saw[offset] = value == (OVERFLOW | first_log);
+          expect_reg(last_error_address(2), OVERFLOW | first_log, "after the timed read");
+        end
+      end
+
+    same_edge = 1000;
+    foreach (captured[i]) begin
+      if (!read_saw.exists(i))
+        fail($sformatf("lookup accepted %0d cycles after reg_req rose: no read at that lead", i));
+      else if (read_saw[i] == captured[i])
+        fail($sformatf("lookup accepted %0d cycles after reg_req rose: the read %s the error and the clear %s it", i,
+                       read_saw[i] ? "saw" : "missed", captured[i] ? "kept" : "cleared"));
+      if (captured[i] && i < same_edge)
+        same_edge = i;
+    end
+    foreach (captured[i])
+      if (captured[i] != (i >= same_edge))
+        fail($sformatf("lookup accepted %0d cycles after reg_req rose: the error %s", i,
+                       captured[i] ? "kept ahead of a clear" : "cleared after a capture"));
+    if (same_edge == 1000 || !captured.exists(same_edge - 1))
+      fail("the leads did not reach both sides of the clear");
+    else
+      $display("clear and error at one edge with the lookup accepted %0d cycles after reg_req rose", same_edge);
+  endtask
+
   // COUNTERS AGAINST THE BENCH
   task automatic check_counts();
     logic [31:0] value;
@@ -2356,6 +2670,13 @@
       expect_reg(12'h100 * (bank + 1) + 12'h08, model.parity[bank], $sformatf("bank %0d PARITY", bank));
       expect_reg(12'h100 * (bank + 1) + 12'h0C, model.meta_errors[bank], $sformatf("bank %0d META_ERRORS", bank));
       expect_reg(12'h100 * (bank + 1) + 12'h1C, model.lost_sets[bank], $sformatf("bank %0d LOST_SETS", bank));
+      if (model.log_certain[bank])
+        expect_reg(last_error_address(bank), model.last_error[bank], $sformatf("bank %0d LAST_ERROR", bank));
+      else begin
+        reg_read(last_error_address(bank), value);
+        if ((value & 32'hFFFF_E800) != (model.last_error[bank] & 32'hFFFF_E800))
+          fail($sformatf("bank %0d LAST_ERROR %h, model %h in bits 31:13 and 11", bank, value, model.last_error[bank]));
+      end
     end
     foreach (back_invalidations[i])
       if ((!back_invalidations[i].seen && back_invalidations[i].certain) ||
@@ -2413,6 +2734,7 @@
     reg_req_before = 0;
     limit_write_edge = 0;
     limit_ack_edge = 0;
+    reg_rise_edge = 0;
     stale_delivered = 0;
     dropped_count = 0;
     discovered_count = 0;
@@ -2465,6 +2787,13 @@
       "no_drops": run_no_drops();
       "slow_answers": run_slow_answers();
       "limit_evicted": run_limit_evicted();
+      "error_log": run_error_log();
+      "log_reset": log_reset();
+      "log_clear": log_clear();
+      "log_two_ways": log_two_ways();
+      "log_forwarded": log_forwarded();
+      "log_inject": log_inject();
+      "log_same_edge": log_same_edge();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_counts();
