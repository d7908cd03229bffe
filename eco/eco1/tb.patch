--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -1,6 +1,8 @@
 package sf_ref_model_pkg;
   import sf_pkg::*;
 
+  localparam longint NEVER_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;
+
   typedef struct {
     bit certain;           // the model can predict this lookup exactly
     bit respond;
@@ -22,6 +24,19 @@
     bit certain;
   } victim_t;
 
+  // An allocation inside a limit write's window that the old and the new limit decide differently
+  typedef struct {
+    int bank;
+    int set;
+    logic [34:0] line;     // the victim
+    longint loaded;        // edge at which the response loaded
+    bit new_drops;         // the new limit drops the victim
+    bit certain_before;
+    int set_lookups;
+    bit settled;
+    bit back_invalidated;
+  } undecided_t;
+
   typedef struct {
     int tag_singles;       // ways with one tag bit flipped
     logic [7:0] tag_doubles;  // ways with two tag bits flipped
@@ -48,6 +63,14 @@
     fault_t faults [4][256];
     bit faults_valid [4][256];
     victim_t victims[$];
+    int lookups [4][256];
+
+    // DROP LIMIT
+    logic [2:0] drop_limit [4];
+    logic [2:0] limit_before [4];
+    longint limit_old_until [4];   // last response edge that takes the old limit
+    longint limit_new_from [4];    // first response edge that takes the new limit
+    undecided_t undecided[$];
 
     // REGISTER IMAGES
     int unsigned corrected [4];
@@ -81,7 +104,12 @@
           certain[b][s] = 1;
           counter_changed[b][s] = 0;
           faults_valid[b][s] = 0;
+          lookups[b][s] = 0;
         end
+        drop_limit[b] = 3'd7;
+        limit_before[b] = 3'd7;
+        limit_old_until[b] = 0;
+        limit_new_from[b] = 0;
         armed_valid[b] = 0;
         corrected[b] = 0;
         uncorrectable[b] = 0;
@@ -91,6 +119,7 @@
         lost_sets[b] = 0;
       end
       victims.delete();
+      undecided.delete();
       back_invalidations = 0;
       cancelled_reinstalls = 0;
       drops = 0;
@@ -233,8 +262,63 @@
       return now - counter_changed[b][s] < 16;
     endfunction
 
+    // LIMIT WRITES
+    // The write takes effect at one edge between the rise of reg_req and reg_ack, and a lookup compares
+    // three edges before its response loads. Responses that load up to three edges after reg_req rises
+    // take the old limit, those from four edges after reg_ack the new one, and the bank switches once
+    // in between.
+    function void limit_write_started(int b, logic [31:0] data, longint first_edge);
+      limit_before[b] = drop_limit[b];
+      drop_limit[b] = data[2:0];
+      limit_old_until[b] = first_edge + 2;
+      limit_new_from[b] = NEVER_EDGE;
+    endfunction
+
+    function void limit_write_done(int b, longint ack_edge);
+      limit_new_from[b] = ack_edge + 4;
+    endfunction
+
+    function bit limit_drops(int b, logic [2:0] count, longint loaded);
+      if (loaded <= limit_old_until[b])
+        return count < limit_before[b];
+      return count < drop_limit[b];
+    endfunction
+
+    function bit limit_undecided(int b, logic [2:0] count, longint loaded);
+      return loaded > limit_old_until[b] && loaded < limit_new_from[b] &&
+             (count < limit_before[b]) != (count < drop_limit[b]);
+    endfunction
+
+    // The victim's back-invalidation was sent, or none was once the traffic drained
+    function void settle(int index, bit back_invalidated);
+      int b;
+      int s;
+      b = undecided[index].bank;
+      s = undecided[index].set;
+      undecided[index].settled = 1;
+      undecided[index].back_invalidated = back_invalidated;
+      if (back_invalidated) begin
+        saturations[b]++;
+        back_invalidations++;
+      end else begin
+        counter[b][s] = counter[b][s] + 1;
+        drops++;
+      end
+      if (lookups[b][s] == undecided[index].set_lookups)
+        certain[b][s] = undecided[index].certain_before;
+    endfunction
+
+    function bit settle_back_invalidation(logic [34:0] line);
+      foreach (undecided[i])
+        if (!undecided[i].settled && undecided[i].line == line) begin
+          settle(i, 1);
+          return 1;
+        end
+      return 0;
+    endfunction
+
     // VICTIM AND ALLOCATION
-    function int allocate(int b, int s, logic [24:0] new_tag);
+    function int allocate(int b, int s, logic [24:0] new_tag, longint now);
       int way;
       logic [15:0] victim_presence;
       way = -1;
@@ -250,7 +334,14 @@
         victim_presence = presence[b][s][way] | maybe[b][s][way];
         if (maybe[b][s][way] != 0)
           certain[b][s] = 0;
-        if ($countones(victim_presence) == 1 && counter[b][s] < 7) begin
+        if ($countones(victim_presence) == 1 && limit_undecided(b, counter[b][s], now - 1)) begin
+          undecided.push_back('{bank: b, set: s, line: {tag[b][s][way], s[7:0], b[1:0]}, loaded: now - 1,
+                                new_drops: counter[b][s] < drop_limit[b], certain_before: certain[b][s],
+                                set_lookups: lookups[b][s], settled: 0, back_invalidated: 0});
+          certain[b][s] = 0;
+          victims.push_back('{line: {tag[b][s][way], s[7:0], b[1:0]}, targets: victim_presence,
+                               uncertain_targets: maybe[b][s][way], certain: 0});
+        end else if ($countones(victim_presence) == 1 && limit_drops(b, counter[b][s], now - 1)) begin
           counter[b][s] = counter[b][s] + 1;
           drops++;
         end else begin
@@ -296,6 +387,7 @@
       s = line[9:2];
       line_tag = line[34:10];
       me = 16'h1 << cluster;
+      lookups[b][s]++;
       needs_holders = op == OP_READ_SHARED || op == OP_READ_UNIQUE;
       e = '{certain: 1, respond: 1, discover: 0, hit: 0, owned: 0, error: 0, check_hit: 1,
             check_owned: 1, check_holders: 1, holders_required: 0, holders_allowed: counted};
@@ -373,14 +465,16 @@
           e.certain = certain[b][s];
           return e;
         end
-        if (!needs_holders || (found != 0 && counter[b][s] == 0) || (found != 0 && counter[b][s] == 7))
+        // The victim is judged on the counter as read, before this reinstall counts it down. At 0 the
+        // order of a drop's count up and the count down is left open.
+        if (!needs_holders || (found != 0 && counter[b][s] == 0))
           certain[b][s] = 0;
         e.hit = found != 0;
         e.holders_required = found & ~me;
         e.holders_allowed |= found & ~me;
         e.owned = found_owned && (found & ~me) != 0;
         e.check_owned = (found & ~me) != 0;
-        way = allocate(b, s, line_tag);
+        way = allocate(b, s, line_tag, now);
         if (op == OP_READ_UNIQUE) begin
           presence[b][s][way] = me;
           owned[b][s][way] = 1;
@@ -407,7 +501,7 @@
         e.certain = certain[b][s];
         return e;
       end
-      way = allocate(b, s, line_tag);
+      way = allocate(b, s, line_tag, now);
       presence[b][s][way] = me;
       if (op == OP_READ_UNIQUE)
         owned[b][s][way] = 1;
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -145,6 +145,7 @@
   longint ready_cycle;
   int unsigned total_back_invalidations;
   longint last_response;
+  longint stalled_responses;       // answered while req_ready held a request back
 
   // traffic generator
   int generate_mode;               // 0 script only, 1 random, 2 workload
@@ -152,10 +153,16 @@
   int pool_sets;
   int pool_tags;
   int workload_index;
+  int workload_sets;
   int snoop_stall_mode;            // 0 ready, 1 random stalls, 2 held low
   logic [4:0] slice_id;
   int reserved_percent;
 
+  // drop limit writes
+  logic reg_req_before;
+  longint limit_write_edge;        // first edge that sampled reg_req
+  longint limit_ack_edge;          // edge that loaded reg_ack
+
   // throughput window
   longint window_start;
   longint window_end;
@@ -267,7 +274,7 @@
     for (int attempt = 0; attempt < 8; attempt++) begin
       if (generate_mode == 2) begin
         bank = workload_index % 4;
-        set = (workload_index / 4) % 256;
+        set = (workload_index / 4) % workload_sets;
         tag = pool_tag(16 + pick(pool_tags));
       end else begin
         bank = pick(4);
@@ -579,6 +586,7 @@
     end else begin
       back_invalidation_count++;
       total_back_invalidations++;
+      void'(model.settle_back_invalidation(line));
       match = -1;
       foreach (back_invalidations[i])
         if (match < 0 && !back_invalidations[i].seen && back_invalidations[i].line == line)
@@ -656,6 +664,16 @@
     end else begin
       answer_t answer;
 
+      if (reg_req && !reg_req_before && reg_write && is_limit_address(reg_addr)) begin
+        model.limit_write_started(reg_addr[11:8] - 1, reg_wdata, cycle);
+        limit_write_edge = cycle;
+      end
+      if (reg_ack && reg_write && is_limit_address(reg_addr)) begin
+        model.limit_write_done(reg_addr[11:8] - 1, cycle - 1);
+        limit_ack_edge = cycle - 1;
+      end
+      if (rsp_valid && req_valid && !req_ready && !rsp_data[RSP_DISCOVERED])
+        stalled_responses++;
       if (rsp_valid)
         take_response(rsp_data);
       if (snoop_valid && snoop_ready)
@@ -679,6 +697,7 @@
       if (cycle % 64 == 0)
         prune_back_invalidations();
     end
+    reg_req_before <= reg_req;
 
     // next request
     if (idle_left > 0)
@@ -1754,6 +1773,552 @@
     check_counts();
   endtask
 
+  // DROP LIMIT
+  function automatic bit is_limit_address(logic [11:0] address);
+    return address[11:8] >= 1 && address[11:8] <= 4 && address[7:2] == 6'h08;
+  endfunction
+
+  function automatic logic [11:0] limit_address(int bank);
+    return 12'h120 + 12'h100 * bank;
+  endfunction
+
+  function automatic logic [11:0] saturations_address(int bank);
+    return 12'h110 + 12'h100 * bank;
+  endfunction
+
+  task automatic set_drop_limit(int bank, logic [31:0] value);
+    reg_write_word(limit_address(bank), value);
+  endtask
+
+  task automatic expect_limits(int limits [4], string label);
+    for (int bank = 0; bank < 4; bank++)
+      expect_reg(limit_address(bank), 32'(limits[bank]), $sformatf("%s, bank %0d DROP_LIMIT", label, bank));
+  endtask
+
+  task automatic wait_answer(int id, int limit = 3000);
+    int waited;
+    waited = 0;
+    while (!answered(id) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!answered(id))
+      fail($sformatf("id %0d not answered in %0d cycles", id, limit));
+  endtask
+
+  // Eight lines in the set of every bank, read by the clusters in holders
+  task automatic fill_banks(int set, int first_tag, logic [15:0] holders);
+    int id;
+    for (int i = 0; i < 8; i++)
+      for (int c = 0; c < 16; c++)
+        if (holders[c])
+          for (int bank = 0; bank < 4; bank++)
+            id = send(OP_READ_SHARED, c, make_line(bank, set, first_tag + i));
+    wait_quiet();
+  endtask
+
+  // Lines that cluster 1 read into the set and that the filter dropped silently
+  function automatic void dropped_lines(int bank, int set, int first_tag, int count, ref logic [39:0] lines[$]);
+    lines.delete();
+    for (int tag = first_tag; tag < first_tag + count; tag++)
+      if (clusters.holds_line(key_of(make_line(bank, set, tag)), 1) && !model.present(key_of(make_line(bank, set, tag))))
+        lines.push_back(make_line(bank, set, tag));
+  endfunction
+
+  // After the traffic has drained, a victim inside a write's window that was not back-invalidated was dropped.
+  task automatic settle_limit_window();
+    bit switched [4];
+    bit took_new;
+    int bank;
+    wait_drained();
+    foreach (model.undecided[i])
+      if (!model.undecided[i].settled) begin
+        model.settle(i, 0);
+        for (int r = back_invalidations.size() - 1; r >= 0; r--)
+          if (back_invalidations[r].line == model.undecided[i].line && !back_invalidations[r].seen &&
+              !back_invalidations[r].certain)
+            back_invalidations.delete(r);
+      end
+    foreach (switched[b])
+      switched[b] = 0;
+    foreach (model.undecided[i]) begin
+      bank = model.undecided[i].bank;
+      took_new = model.undecided[i].back_invalidated != model.undecided[i].new_drops;
+      if (switched[bank] && !took_new)
+        fail($sformatf("bank %0d went back to the old limit at edge %0d", bank, model.undecided[i].loaded));
+      switched[bank] |= took_new;
+    end
+    model.undecided.delete();
+  endtask
+
+  // Snoops leave a few cycles after the response that sends them, and their answers later still
+  task automatic wait_drained();
+    wait_quiet();
+    wait_cycles(30);
+    wait_quiet();
+  endtask
+
+  task automatic restart();
+    check_counts();
+    apply_reset();
+    wait_ready();
+  endtask
+
+  task automatic run_drop_limit();
+    run_limit_reset();
+    restart();
+    run_limit_bits();
+    restart();
+    run_limit_banks();
+    restart();
+    run_limit_lowered();
+    restart();
+    run_limit_forwarding();
+    restart();
+    run_limit_parked();
+    restart();
+    run_limit_switch();
+    restart();
+    run_no_drops();
+    restart();
+    run_slow_answers();
+    restart();
+    run_limit_evicted();
+  endtask
+
+  task automatic run_limit_reset();
+    int waited;
+
+    // idle, then busy
+    expect_limits('{7, 7, 7, 7}, "idle after reset");
+    pool_sets = 3;
+    pool_tags = 12;
+    generate_mode = 1;
+    generate_left = 800;
+    wait_cycles(40);
+    expect_limits('{7, 7, 7, 7}, "under traffic");
+    wait_quiet();
+    generate_mode = 0;
+    for (int bank = 0; bank < 4; bank++)
+      set_drop_limit(bank, bank);
+    expect_limits('{0, 1, 2, 3}, "written");
+    check_counts();
+
+    // reset in mid-traffic, with a read presented in the first cycle after it
+    generate_mode = 1;
+    generate_left = 800;
+    wait_cycles(60);
+    @(negedge clk);
+    rst_n = 0;
+    repeat (4) @(negedge clk);
+    rst_n = 1;
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = limit_address(3);
+    reg_wdata = 0;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      waited++;
+    end while (!reg_ack && waited < 20);
+    if (!reg_ack || waited > 10)
+      fail($sformatf("DROP_LIMIT read in the first cycle after reset: acknowledge after %0d cycles", waited));
+    else if (reg_rdata !== 32'd7)
+      fail($sformatf("bank 3 DROP_LIMIT reads %h in the first cycle after reset", reg_rdata));
+    @(negedge clk);
+    reg_req = 0;
+    wait_ready();
+    expect_limits('{7, 7, 7, 7}, "after a reset");
+    wait_quiet();
+    generate_mode = 0;
+  endtask
+
+  task automatic run_limit_bits();
+    int id;
+    logic [31:0] value;
+
+    // bits 31:3 ignored and read as 0
+    set_drop_limit(0, 32'hFFFF_FFFB);
+    set_drop_limit(1, 32'hFFFF_FFF8);
+    set_drop_limit(2, 32'h5A5A_A5A5);
+    set_drop_limit(3, 32'h0000_0008);
+    expect_limits('{3, 0, 5, 0}, "upper bits written");
+
+    // byte address bits 1:0 ignored, the next word unused
+    reg_write_word(limit_address(0) + 3, 32'h6);
+    reg_write_word(limit_address(0) + 4, 32'hFFFF_FFFF);
+    expect_reg(limit_address(0) + 4, 0, "bank 0 offset 0x24");
+    expect_limits('{6, 0, 5, 0}, "byte address");
+    set_drop_limit(0, 32'hFFFF_FFFB);
+
+    // one allocation over a single holder, dropped at limits 3 and 5 and refused at 0
+    fill_banks(40, 100, 16'h0002);
+    for (int bank = 0; bank < 4; bank++)
+      id = send(OP_READ_UNIQUE, 3, make_line(bank, 40, 200));
+    wait_quiet();
+    for (int bank = 0; bank < 4; bank++)
+      expect_reg(saturations_address(bank), bank % 2, $sformatf("bank %0d SATURATIONS", bank));
+  endtask
+
+  task automatic run_limit_banks();
+    int limits [4] = '{0, 3, 7, 7};
+    int id;
+    int ids [4];
+    int unsigned back_before;
+    int unsigned saturations_before [4];
+    logic [31:0] value;
+
+    // one bank's write leaves the others alone, and bank 3 keeps the reset value
+    set_drop_limit(0, 0);
+    expect_limits('{0, 7, 7, 7}, "bank 0 written");
+    set_drop_limit(1, 3);
+    expect_limits('{0, 3, 7, 7}, "bank 1 written");
+    set_drop_limit(2, 7);
+    expect_limits(limits, "bank 2 written");
+
+    // nine new lines over single holders, the counter climbing to the limit and every later victim refused
+    fill_banks(50, 100, 16'h0002);
+    for (int k = 0; k < 9; k++) begin
+      for (int bank = 0; bank < 4; bank++)
+        ids[bank] = send(OP_READ_UNIQUE, 3, make_line(bank, 50, 200 + k));
+      wait_quiet();
+      for (int bank = 0; bank < 4; bank++)
+        expect_response(ids[bank], k > 0 && limits[bank] > 0, $sformatf("new line %0d in bank %0d", k, bank));
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      expect_reg(saturations_address(bank), 9 - limits[bank], $sformatf("bank %0d SATURATIONS at limit %0d", bank, limits[bank]));
+      reg_read(saturations_address(bank), value);
+      saturations_before[bank] = value;
+    end
+
+    // victims held by two clusters are back-invalidated at every limit and never counted
+    fill_banks(51, 100, 16'h0006);
+    reg_read(12'h504, value);
+    back_before = value;
+    for (int k = 0; k < 4; k++)
+      for (int bank = 0; bank < 4; bank++) begin
+        id = send(OP_READ_UNIQUE, 3, make_line(bank, 51, 200 + k));
+        wait_quiet();
+        expect_response(id, 0, "new line over a shared victim");
+      end
+    wait_cycles(20);
+    expect_reg(12'h504, back_before + 16, "BACK_INVALIDATIONS of shared victims");
+    for (int bank = 0; bank < 4; bank++)
+      expect_reg(saturations_address(bank), saturations_before[bank], $sformatf("bank %0d SATURATIONS after shared victims", bank));
+  endtask
+
+  // A limit lowered below a standing counter lowers no counter
+  task automatic run_limit_lowered();
+    int id;
+    int refused;
+    logic [39:0] lines[$];
+
+    prime_set(1, 60, 100, 5, 1);
+    set_drop_limit(1, 2);
+    refused = 0;
+
+    // a new line discovers, finds no holder and refuses a single holder
+    id = send(OP_READ_UNIQUE, 4, make_line(1, 60, 200));
+    wait_drained();
+    expect_response(id, 1, "new line at counter 5, limit 2");
+    refused++;
+    expect_reg(saturations_address(1), refused, "SATURATIONS after the new line");
+
+    // each dropped line comes back and counts down, and drops resume once the counter is below the limit
+    dropped_lines(1, 60, 100, 13, lines);
+    if (lines.size() != 5)
+      fail($sformatf("%0d dropped lines in a set primed with 5 drops", lines.size()));
+    foreach (lines[i]) begin
+      id = send(OP_READ_UNIQUE, 6, lines[i]);
+      wait_drained();
+      expect_response(id, 1, $sformatf("dropped line %0d", i));
+      if (answered(id) && !holders_of(id)[1])
+        fail($sformatf("dropped line %0d: response names %h without cluster 1", i, holders_of(id)));
+      if (5 - i >= 2)
+        refused++;
+      expect_reg(saturations_address(1), refused, $sformatf("SATURATIONS after dropped line %0d", i));
+    end
+
+    // at counter 1 a miss still discovers and drops, and at 2 the next victim is refused
+    for (int k = 1; k < 3; k++) begin
+      id = send(OP_READ_UNIQUE, 7, make_line(1, 60, 200 + k));
+      wait_quiet();
+      expect_response(id, 1, $sformatf("new line %0d below the limit", k));
+    end
+    refused++;
+    expect_reg(saturations_address(1), refused, "SATURATIONS back at the limit");
+  endtask
+
+  // A request one or two cycles behind a reinstall of its set takes the counter that the reinstall counted
+  // down; the lead steps on until a request has landed at each of the two distances
+  task automatic run_limit_forwarding();
+    int id;
+    int reinstall_id;
+    longint distance;
+    bit seen[2];
+    logic [39:0] lines[$];
+    set_drop_limit(0, 1);
+    for (int lead = 0; lead < 12; lead++) begin
+      prime_set(0, 90 + lead, 100, 1, 1);
+      dropped_lines(0, 90 + lead, 100, 9, lines);
+      if (lines.size() != 1) begin
+        fail($sformatf("%0d dropped lines in a set primed with 1 drop", lines.size()));
+        break;
+      end
+      mesh.hold_line(key_of(lines[0]));
+      reinstall_id = send(OP_READ_UNIQUE, 6, lines[0]);
+      wait_discovery_of(key_of(lines[0]), 0);
+      mesh.release_line(key_of(lines[0]), cycle);
+      wait_discovery_of(key_of(lines[0]), 1);
+      wait_cycles(lead);
+      id = send(OP_READ_UNIQUE, 7, make_line(0, 90 + lead, 200));
+      wait_drained();
+      distance = answered_at(id) - answered_at(reinstall_id);
+      $display("lead %0d: request answered %0d cycles after the reinstall", lead, distance);
+      if (distance == 1 || distance == 2) begin
+        expect_response(id, 0, $sformatf("request %0d cycles behind a reinstall that took the counter to 0",
+                                         distance));
+        seen[distance - 1] = 1;
+      end
+      if (seen[0] && seen[1])
+        break;
+    end
+    if (!seen[0])
+      fail("no request came one cycle behind the reinstall");
+    if (!seen[1])
+      fail("no request came two cycles behind the reinstall");
+  endtask
+
+  // A miss parked behind a discovery at limit 0 neither back-invalidates nor counts
+  task automatic run_limit_parked();
+    int id;
+    int first_id;
+    int ids[$];
+    int unsigned snoops_before;
+    logic [39:0] held;
+    logic [39:0] lines[$];
+
+    prime_set(3, 70, 100, 2, 1);
+    set_drop_limit(3, 0);
+    held = make_line(3, 70, 300);
+    mesh.hold_line(key_of(held));
+    first_id = send(OP_READ_SHARED, 5, held);
+    wait_discovery_of(key_of(held), 0);
+
+    // the two dropped lines come back and take the counter to 0 while the discovery waits
+    dropped_lines(3, 70, 100, 10, lines);
+    foreach (lines[i]) begin
+      id = send(OP_READ_UNIQUE, 6, lines[i]);
+      wait_answer(id);
+      expect_response(id, 1, "dropped line at limit 0");
+    end
+    wait_cycles(40);
+    if (model.stash_counter(key_of(held)) != 0 || lines.size() != 2)
+      fail($sformatf("%0d dropped lines left the counter at %0d", lines.size(), model.stash_counter(key_of(held))));
+    expect_reg(saturations_address(3), 2, "SATURATIONS before the parks");
+    snoops_before = back_invalidation_count;
+
+    // misses in a full set at counter 0, parked
+    ids.push_back(send(OP_READ_SHARED, 7, held));
+    ids.push_back(send(OP_READ_UNIQUE, 8, held));
+    ids.push_back(send(OP_QUERY, 9, held));
+    wait_cycles(60);
+    foreach (ids[i])
+      if (answered(ids[i]))
+        fail($sformatf("request %0d to a line under discovery answered before its reinstall", i));
+    if (back_invalidation_count != snoops_before)
+      fail($sformatf("%0d back-invalidations sent by parked requests", back_invalidation_count - snoops_before));
+    expect_reg(saturations_address(3), 2, "SATURATIONS with parked requests");
+
+    // the reinstall refuses one single holder, the replays hit
+    mesh.release_line(key_of(held), cycle);
+    wait_quiet();
+    expect_response(first_id, 1, "reinstall at limit 0");
+    foreach (ids[i])
+      expect_response(ids[i], 1, "replay at limit 0");
+    expect_reg(saturations_address(3), 3, "SATURATIONS after the reinstall");
+  endtask
+
+  // A write lands while allocations stream through its bank
+  task automatic run_limit_switch();
+    int id;
+    int ids[$];
+    int early;
+    int racing;
+    int late;
+    int unsigned snoops_before;
+    int unsigned accepted_before;
+    int unsigned sent;
+    longint loaded;
+    logic [31:0] saturations_before;
+    logic [31:0] value;
+
+    // 48 full sets of single holders, counter 0
+    for (int i = 0; i < 8; i++)
+      for (int set = 100; set < 148; set++)
+        id = send(OP_READ_SHARED, 1, make_line(2, set, 400 + i));
+    wait_quiet();
+
+    // 7 to 0, then 0 to 7
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_read(saturations_address(2), saturations_before);
+      snoops_before = back_invalidation_count;
+      accepted_before = accepted_count;
+      ids.delete();
+      for (int i = 0; i < 24; i++)
+        ids.push_back(send(OP_READ_UNIQUE, 3, make_line(2, 100 + 24 * pass + i, 500)));
+      while (accepted_count < accepted_before + 8)
+        @(posedge clk);
+      set_drop_limit(2, pass == 0 ? 0 : 7);
+      settle_limit_window();
+
+      early = 0;
+      racing = 0;
+      late = 0;
+      foreach (ids[i]) begin
+        loaded = answered_at(ids[i]) - 1;
+        if (loaded <= limit_write_edge + 2)
+          early++;
+        else if (loaded >= limit_ack_edge + 4)
+          late++;
+        else
+          racing++;
+      end
+      sent = back_invalidation_count - snoops_before;
+      $display("limit switch %0d: %0d responses before the window, %0d inside it, %0d after it; write from edge %0d, acknowledged at %0d, %0d back-invalidations",
+               pass, early, racing, late, limit_write_edge, limit_ack_edge, sent);
+      if (early == 0 || late == 0)
+        fail($sformatf("limit switch %0d: the allocations did not straddle the write", pass));
+      if (sent < (pass == 0 ? late : early) || sent > (pass == 0 ? late : early) + racing)
+        fail($sformatf("limit switch %0d: %0d back-invalidations outside the window's bounds", pass, sent));
+      reg_read(saturations_address(2), value);
+      if (value - saturations_before != sent)
+        fail($sformatf("limit switch %0d: SATURATIONS rose by %0d for %0d refused single holders", pass, value - saturations_before, sent));
+    end
+  endtask
+
+  // Round-robin traffic at DROP_LIMIT 0 in every bank. The workload run's four tags a set never fill a set,
+  // so this one cycles through 16 sets a bank with 12 tags each to meet victims.
+  task automatic run_no_drops();
+    int unsigned figure;
+    longint waiting_before;
+    for (int bank = 0; bank < 4; bank++)
+      set_drop_limit(bank, 0);
+    pool_tags = 12;
+    workload_sets = 16;
+    reserved_percent = 0;
+    workload_index = 0;
+    generate_mode = 2;
+    generate_left = 8000;
+    window_start = cycle + 1000;
+    window_end = window_start + 6000;
+    window_accepted = 0;
+    waiting_before = valid_waiting;
+    window_stalls.delete();
+    wait_quiet(30000);
+    generate_mode = 0;
+    workload_sets = 256;
+    figure = window_accepted / 6;
+    $display("mesh stop answer delay %0d to %0d cycles, %0d back-invalidations, %0d discoveries, req_ready held %0d requests back",
+             mesh.min_delay, mesh.max_delay, back_invalidation_count, discovery_count, valid_waiting - waiting_before);
+    foreach (window_stalls[i])
+      $display("  req_ready low in the window at cycle %0d", window_stalls[i]);
+    $display("FIGURE requests_per_1000_cycles_no_drops %0d", figure);
+    if (discovery_count != 0)
+      fail($sformatf("%0d discoveries with no silent drop allowed", discovery_count));
+    if (back_invalidation_count == 0)
+      fail("the traffic met no victim");
+  endtask
+
+  // Answers that arrive long after their snoop run the tracker credit short
+  task automatic run_slow_answers();
+    int busy_peak;
+    longint waiting_before;
+    longint stalled_before;
+    logic [31:0] value;
+    for (int bank = 0; bank < 4; bank++)
+      set_drop_limit(bank, 0);
+    mesh.min_delay = 60;
+    mesh.max_delay = 80;
+    pool_tags = 12;
+    workload_sets = 16;
+    workload_index = 0;
+    generate_mode = 2;
+    generate_left = 1500;
+    waiting_before = valid_waiting;
+    stalled_before = stalled_responses;
+    busy_peak = 0;
+    fork
+      while (generate_left > 0) begin
+        if (req_valid && !req_ready) begin
+          reg_read(12'h50C, value);
+          if (value[4:0] > busy_peak)
+            busy_peak = value[4:0];
+        end
+        @(posedge clk);
+      end
+      wait_quiet(30000);
+    join
+    generate_mode = 0;
+    workload_sets = 256;
+    mesh.min_delay = 2;
+    mesh.max_delay = 12;
+    $display("slow answers: req_ready held %0d requests back, %0d responses left meanwhile, at most %0d trackers busy",
+             valid_waiting - waiting_before, stalled_responses - stalled_before, busy_peak);
+    if (valid_waiting == waiting_before)
+      fail("slow answers never held a request back");
+    if (stalled_responses == stalled_before)
+      fail("no response left while req_ready was low");
+    if (busy_peak <= 10)
+      fail($sformatf("req_ready low with at most %0d trackers busy", busy_peak));
+  endtask
+
+  // At DROP_LIMIT 0 a victim held by one cluster is back-invalidated. With snoop_ready low, a read_unique
+  // of that line 1 to 8 cycles later misses in a set whose counter is 0, and must still name the holder
+  // (protocol models document, finding F6).
+  task automatic run_limit_evicted();
+    int id;
+    int victim_id;
+    int late_id;
+    int refused;
+    logic [34:0] victim;
+    logic [15:0] old_holders;
+    logic [39:0] line;
+    set_drop_limit(1, 0);
+    refused = 0;
+    for (int distance = 1; distance <= 8; distance++) begin
+      int set;
+      set = 30 + distance;
+      fill_set(1, set, 60, 8, 1);
+      victim = model.victim_line(1, set);
+      old_holders = clusters.holders(victim);
+      if (old_holders != 16'h0002)
+        fail($sformatf("limit evicted %0d: victim held by %h, not by cluster 1 alone", distance, old_holders));
+      snoop_stall_mode = 2;
+      victim_id = send(OP_READ_SHARED, 5, make_line(1, set, 80));
+      if (distance > 1)
+        gap(distance - 1);
+      line = {victim, 5'd0};
+      late_id = send(OP_READ_UNIQUE, 0, line);
+      wait_cycles(40);
+      snoop_stall_mode = 0;
+      wait_quiet();
+      refused += 2;
+      expect_response(victim_id, 0, $sformatf("limit evicted %0d: the evicting request", distance));
+      expect_response(late_id, 0, $sformatf("limit evicted %0d: the request of the victim", distance));
+      $display("limit evicted %0d: accepted %0d apart, the victim's request names %h, its holder %h", distance,
+               accepted_at(late_id) - accepted_at(victim_id), holders_of(late_id), old_holders);
+      if (answered(late_id) && answered(victim_id)) begin
+        if (accepted_at(late_id) - accepted_at(victim_id) != distance)
+          fail($sformatf("limit evicted %0d: accepted %0d apart", distance, accepted_at(late_id) - accepted_at(victim_id)));
+        if ((holders_of(late_id) & old_holders) != old_holders)
+          fail($sformatf("limit evicted %0d: the victim's request names %h, its holder %h", distance,
+                         holders_of(late_id), old_holders));
+      end
+      expect_reg(saturations_address(1), refused, $sformatf("limit evicted %0d: SATURATIONS", distance));
+    end
+  endtask
+
   // COUNTERS AGAINST THE BENCH
   task automatic check_counts();
     logic [31:0] value;
@@ -1835,6 +2400,7 @@
     pool_sets = 4;
     pool_tags = 12;
     reserved_percent = 0;
+    workload_sets = 256;
     snoop_stall_mode = 0;
     slice_id = 0;
     keep_late_answers = 0;
@@ -1843,6 +2409,10 @@
     window_end = 0;
     window_accepted = 0;
     last_response = 0;
+    stalled_responses = 0;
+    reg_req_before = 0;
+    limit_write_edge = 0;
+    limit_ack_edge = 0;
     stale_delivered = 0;
     dropped_count = 0;
     discovered_count = 0;
@@ -1884,6 +2454,17 @@
       "random": run_random(0);
       "random_stalls": run_random(1);
       "workload": run_workload();
+      "drop_limit": run_drop_limit();
+      "limit_reset": run_limit_reset();
+      "limit_bits": run_limit_bits();
+      "limit_banks": run_limit_banks();
+      "limit_lowered": run_limit_lowered();
+      "limit_forwarding": run_limit_forwarding();
+      "limit_parked": run_limit_parked();
+      "limit_switch": run_limit_switch();
+      "no_drops": run_no_drops();
+      "slow_answers": run_slow_answers();
+      "limit_evicted": run_limit_evicted();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_counts();
