--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -63,7 +63,7 @@
   localparam int REG_LATENCY_BOUND = 8;
   localparam int PARK_SLACK = 64;
   localparam longint WATCHDOG_CYCLES = 400000;
-  localparam logic [31:0] ID_CODE = 32'h5F5F_0002;   // layout revision 2 from release 2.1
+  localparam logic [31:0] ID_CODE = 32'h5F5F_0003;   // layout revision 3 from release 3.0
 
   // MODELS
   sf_cluster_model clusters;
@@ -128,6 +128,8 @@
   longint target_answered [int];   // serial * 16 + cluster
   int serial_count;
   int next_id;
+  bit script_held;                 // the script waits for the response of release_id
+  int release_id;
 
   // counts since the last reset
   int unsigned accepted_count;
@@ -453,6 +455,8 @@
     pair_busy.delete({request.cluster, request.line});
     responses[id] = word;
     response_cycle[id] = cycle;
+    if (script_held && int'(id) == release_id)
+      script_held = 0;
     holders = word[RSP_HOLDERS_LSB +: 16];
     discovered = word[RSP_DISCOVERED];
     me = 16'h1 << request.cluster;
@@ -706,7 +710,7 @@
     // next request
     if (idle_left > 0)
       idle_left--;
-    while (!have_current && idle_left == 0 && script.size() > 0) begin
+    while (!have_current && idle_left == 0 && script.size() > 0 && !script_held) begin
       current = script.pop_front();
       if (current.idle)
         idle_left = current.cycles;
@@ -2633,6 +2637,338 @@
       $display("clear and error at one edge with the lookup accepted %0d cycles after reg_req rose", same_edge);
   endtask
 
+  // PARKS AFTER A REINSTALL
+  // The script stops until the response of id is taken and goes on at that edge, so a request behind
+  // gap(k - 1) is offered at the next edge and, with req_ready high, accepted k edges after the response.
+  function automatic void hold_script(int id);
+    if (answered(id))
+      fail($sformatf("id %0d answered before the script was held for it", id));
+    script_held = 1;
+    release_id = id;
+  endfunction
+
+  task automatic wait_accepted(int id, longint since);
+    int waited;
+    waited = 0;
+    while (accepted_at(id) < since && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (accepted_at(id) < since)
+      fail($sformatf("id %0d not accepted in 200 cycles", id));
+  endtask
+
+  task automatic wait_released();
+    wait_quiet();
+    if (script_held) begin
+      fail($sformatf("id %0d never answered, %0d timed script items left", release_id, script.size()));
+      script_held = 0;
+      script.delete();
+      wait_quiet();
+    end
+  endtask
+
+  // Edges from the response of reference to the acceptance of id
+  function automatic longint edges_after(int id, int reference);
+    return accepted_at(id) - answered_at(reference);
+  endfunction
+
+  // Edges from the response of reference to the response of id
+  function automatic longint answered_after(int id, int reference);
+    if (!answered(id) || !answered(reference))
+      return -1;
+    return answered_at(id) - answered_at(reference);
+  endfunction
+
+  // Edge of the response register's load, counted from acceptance
+  function automatic longint load_edge(int id);
+    if (!answered(id))
+      return -1;
+    return answered_at(id) - 1 - accepted_at(id);
+  endfunction
+
+  function automatic bit discovered_bit(int id);
+    return response_word(id)[RSP_DISCOVERED];
+  endfunction
+
+  // Accepted 0 to 4 edges after the discovered response (a reinstall or replay) of one of the earlier requests
+  function automatic bit must_park(int id, int earlier[$]);
+    foreach (earlier[i])
+      if (answered(earlier[i]) && discovered_bit(earlier[i]) && answered_at(earlier[i]) <= accepted_at(id) &&
+          accepted_at(id) - answered_at(earlier[i]) <= 4)
+        return 1;
+    return 0;
+  endfunction
+
+  // discovered is 0 or 1 where the rules fix it, -1 where they leave it free
+  function automatic void expect_answer(int id, int discovered, bit hit, logic [15:0] holders, bit owned,
+                                        string label);
+    logic [47:0] word;
+    if (!answered(id)) begin
+      fail($sformatf("%s: id %0d has no response", label, id));
+      return;
+    end
+    word = response_word(id);
+    if (discovered >= 0 && word[RSP_DISCOVERED] != discovered[0])
+      fail($sformatf("%s: discovered %0d, expected %0d", label, word[RSP_DISCOVERED], discovered));
+    if (word[RSP_HIT] != hit || word[RSP_HOLDERS_LSB +: 16] != holders || word[RSP_OWNED] != owned)
+      fail($sformatf("%s: hit %0d holders %h owned %0d, expected hit %0d holders %h owned %0d", label,
+                     word[RSP_HIT], word[RSP_HOLDERS_LSB +: 16], word[RSP_OWNED], hit, holders, owned));
+  endfunction
+
+  function automatic string outcome(int errors_before);
+    return errors == errors_before ? "pass" : "FAIL";
+  endfunction
+
+  task automatic run_park_order();
+    run_park_evict();
+    run_park_slot();
+  endtask
+
+  // Cluster 3 holds line X, which was dropped silently. Cluster 0 discovers it, and cluster 3 evicts it and
+  // reads it again just after the reinstall's response, so the evict is parked and the read must follow it.
+  // The last passes put the evict's match on the window's last cycle, accepted 5 edges after the response with
+  // its slot free or 4 edges after behind a lookup of another line that holds the slot. A read 11 edges after the
+  // response is matched at the edge at which the evict's park notice arrives, the first edge at which a tracker that
+  // counted the park one cycle short would already be closed.
+  task automatic run_park_evict();
+    int pass;
+    mesh.min_delay = 1;
+    mesh.max_delay = 3;
+    pass = 0;
+    for (int unique_read = 0; unique_read < 2; unique_read++)
+      for (int lead = 3; lead <= 4; lead++)
+        for (int distance = 1; distance <= 3; distance++) begin
+          park_evict_pass(pass, lead, distance, unique_read != 0, 0);
+          pass++;
+        end
+
+    // window's end
+    for (int unique_read = 0; unique_read < 2; unique_read++)
+      for (int slot_taken = 0; slot_taken < 2; slot_taken++)
+        for (int step = 0; step < 3; step++) begin
+          int lead;
+          lead = slot_taken != 0 ? 4 : 5;
+          park_evict_pass(pass, lead, step < 2 ? step + 1 : 11 - lead, unique_read != 0, slot_taken != 0);
+          pass++;
+        end
+    mesh.min_delay = 2;
+    mesh.max_delay = 12;
+  endtask
+
+  task automatic park_evict_pass(int pass, int lead, int distance, bit unique_read, bit slot_taken);
+    int bank;
+    int set;
+    int id;
+    int reinstall_id;
+    int evict_id;
+    int read_id;
+    int final_id;
+    int first_control;
+    int second_control;
+    int other_id;
+    int errors_before;
+    int earlier[$];
+    longint since;
+    logic [39:0] line;
+    logic [39:0] other;
+    logic [34:0] key;
+    logic [15:0] holding;
+    string label;
+    string slot_note;
+
+    errors_before = errors;
+    bank = pass % 4;
+    set = pass < 12 ? 40 + pass : 200 + pass;   // park_slot primes sets 60 to 71
+    label = $sformatf("park_evict pass %0d", pass);
+    other = make_line(bank, 160 + pass, 9);
+
+    // with no discovery, a lookup 3 edges behind the other line's in one bank loads its response at t + 9
+    if (slot_taken) begin
+      first_control = send(OP_QUERY, 11, other);
+      gap(2);
+      second_control = send(OP_QUERY, 12, make_line(bank, set, 100));
+      wait_quiet();
+      if (accepted_at(second_control) - accepted_at(first_control) != 3 || load_edge(first_control) != 8 ||
+          load_edge(second_control) != 9)
+        fail($sformatf("%s: queries accepted %0d apart in one bank loaded their responses at t + %0d and t + %0d",
+                       label, accepted_at(second_control) - accepted_at(first_control), load_edge(first_control),
+                       load_edge(second_control)));
+    end
+
+    // line X dropped silently from cluster 3, and a free way for its reinstall
+    prime_set(bank, set, 100, 1, 3);
+    line = make_line(bank, set, 100);
+    key = key_of(line);
+    if (!model.present(key_of(make_line(bank, set, 101))))
+      fail($sformatf("%s: priming left no entry to evict", label));
+    id = send(OP_EVICT, 3, make_line(bank, set, 101));
+    wait_quiet();
+    if (clusters.holders(key) != 16'h0008 || model.present(key) || model.stash_counter(key) == 0)
+      fail($sformatf("%s: line %h is not dropped silently with cluster 3 holding it", label, key));
+
+    // the discovering read, then the evict and the read from cluster 3 timed from its response
+    since = cycle;
+    reinstall_id = send(OP_READ_SHARED, 0, line);
+    wait_accepted(reinstall_id, since);
+    hold_script(reinstall_id);
+    other_id = -1;
+    if (slot_taken) begin
+      other_id = send(OP_QUERY, 11, other);
+      gap(lead - 2);
+    end else if (lead > 1) begin
+      gap(lead - 1);
+    end
+    evict_id = send(OP_EVICT, 3, line);
+    if (distance > 1)
+      gap(distance - 1);
+    read_id = send(unique_read ? OP_READ_UNIQUE : OP_READ_SHARED, 3, line);
+    wait_released();
+    wait_cycles(20);
+
+    // another cluster's read_unique must name every cluster that holds the line
+    holding = clusters.holders(key);
+    if (holding != (unique_read ? 16'h0008 : 16'h0009))
+      fail($sformatf("%s: the cluster models hold %h", label, holding));
+    final_id = send(OP_READ_UNIQUE, 9, line);
+    wait_quiet();
+
+    // spacing at the pins
+    if (edges_after(evict_id, reinstall_id) != lead || accepted_at(read_id) - accepted_at(evict_id) != distance)
+      fail($sformatf("%s: evict accepted %0d edges after the reinstall's response and the read %0d after the evict, not %0d and %0d",
+                     label, edges_after(evict_id, reinstall_id), accepted_at(read_id) - accepted_at(evict_id), lead,
+                     distance));
+    if (slot_taken && edges_after(other_id, reinstall_id) != 1)
+      fail($sformatf("%s: the other line's query accepted %0d edges after the reinstall's response, not 1", label,
+                     edges_after(other_id, reinstall_id)));
+
+    // responses
+    expect_answer(reinstall_id, 1, 1, 16'h0008, 0, {label, ", reinstall"});
+    if (slot_taken) begin
+      expect_answer(other_id, 0, 0, 16'h0000, 0, {label, ", other line"});
+      if (load_edge(other_id) != 8)
+        fail($sformatf("%s: the other line's response loaded at t + %0d", label, load_edge(other_id)));
+    end
+    expect_answer(evict_id, 1, 1, 16'h0000, 0, {label, ", evict"});
+    earlier = '{reinstall_id, evict_id};
+    expect_answer(read_id, must_park(read_id, earlier) ? 1 : -1, 1, 16'h0001, 0, {label, ", read"});
+    if (answered(read_id) && answered(evict_id) && answered_at(read_id) <= answered_at(evict_id))
+      fail($sformatf("%s: the read was answered at edge %0d, ahead of the older parked evict at %0d", label,
+                     answered_at(read_id), answered_at(evict_id)));
+    expect_answer(final_id, -1, 1, unique_read ? 16'h0008 : 16'h0009, unique_read, {label, ", read_unique from cluster 9"});
+    if ((holders_of(final_id) & holding & ~16'h0200) != (holding & ~16'h0200))
+      fail($sformatf("%s: read_unique from cluster 9 names %h while clusters %h hold the line", label,
+                     holders_of(final_id), holding));
+
+    slot_note = "";
+    if (slot_taken)
+      slot_note = $sformatf("control loads t + %0d and t + %0d; other line accepted %0d edges after the reinstall's response, answered at +%0d, discovered %0d; ",
+                            load_edge(first_control), load_edge(second_control), edges_after(other_id, reinstall_id),
+                            answered_after(other_id, reinstall_id), discovered_bit(other_id));
+    $display("%s: %sevict then %s by cluster 3, accepted %0d and %0d edges after the reinstall's response; answered at +%0d (discovered %0d) and +%0d (discovered %0d, holders %h); cluster 9's read_unique names %h, holders %h: %s",
+             label, slot_note, unique_read ? "read_unique" : "read_shared", edges_after(evict_id, reinstall_id),
+             edges_after(read_id, reinstall_id), answered_after(evict_id, reinstall_id), discovered_bit(evict_id),
+             answered_after(read_id, reinstall_id), discovered_bit(read_id), holders_of(read_id),
+             holders_of(final_id), holding, outcome(errors_before));
+  endtask
+
+  // A query of line X 4 edges after its reinstall's response, with its bank slot taken by a lookup 3 edges
+  // ahead of it (a query of X, or of another line of the bank) or free
+  task automatic run_park_slot();
+    mesh.min_delay = 1;
+    mesh.max_delay = 3;
+    for (int variant = 0; variant < 3; variant++)
+      for (int bank = 0; bank < 4; bank++)
+        park_slot_pass(4 * variant + bank, variant);
+    mesh.min_delay = 2;
+    mesh.max_delay = 12;
+  endtask
+
+  task automatic park_slot_pass(int pass, int variant);
+    int bank;
+    int id;
+    int first_control;
+    int second_control;
+    int reinstall_id;
+    int first_id;
+    int second_id;
+    int errors_before;
+    longint since;
+    logic [39:0] line;
+    logic [34:0] key;
+    string label;
+    string names [3] = '{"behind a parked query", "slot free", "behind another line"};
+
+    errors_before = errors;
+    bank = pass % 4;
+    label = $sformatf("park_slot pass %0d (bank %0d, %s)", pass, bank, names[variant]);
+
+    // with no discovery, the second of two lookups 3 edges apart in one bank loads its response at t + 9
+    first_control = send(OP_QUERY, 5, make_line(bank, 120 + pass, 7));
+    gap(2);
+    second_control = send(OP_QUERY, 6, make_line(bank, 120 + pass, 7));
+    wait_quiet();
+    if (accepted_at(second_control) - accepted_at(first_control) != 3 || load_edge(first_control) != 8 ||
+        load_edge(second_control) != 9)
+      fail($sformatf("%s: queries accepted %0d apart in one bank loaded their responses at t + %0d and t + %0d",
+                     label, accepted_at(second_control) - accepted_at(first_control), load_edge(first_control),
+                     load_edge(second_control)));
+
+    // line X absent from a set whose counter is nonzero, with a free way
+    prime_set(bank, 60 + pass, 100, 1, 1);
+    id = send(OP_EVICT, 1, make_line(bank, 60 + pass, 101));
+    wait_quiet();
+    line = make_line(bank, 60 + pass, 200);
+    key = key_of(line);
+    if (model.present(key) || model.stash_counter(key) == 0 || clusters.holders(key) != 0)
+      fail($sformatf("%s: line %h is not absent from a set with a nonzero counter", label, key));
+
+    // the discovering read, then the queries timed from its response
+    since = cycle;
+    reinstall_id = send(OP_READ_SHARED, 0, line);
+    wait_accepted(reinstall_id, since);
+    hold_script(reinstall_id);
+    case (variant)
+      0: first_id = send(OP_QUERY, 11, line);
+      2: first_id = send(OP_QUERY, 11, make_line(bank, 140 + pass, 9));
+      default: first_id = -1;
+    endcase
+    gap(first_id < 0 ? 3 : 2);
+    second_id = send(OP_QUERY, 12, line);
+    wait_released();
+
+    // spacing at the pins
+    if (first_id >= 0 && edges_after(first_id, reinstall_id) != 1)
+      fail($sformatf("%s: first lookup accepted %0d edges after the reinstall's response, not 1", label,
+                     edges_after(first_id, reinstall_id)));
+    if (edges_after(second_id, reinstall_id) != 4)
+      fail($sformatf("%s: query of X accepted %0d edges after the reinstall's response, not 4", label,
+                     edges_after(second_id, reinstall_id)));
+
+    // responses
+    expect_answer(reinstall_id, 1, 0, 16'h0000, 0, {label, ", reinstall"});
+    expect_answer(second_id, 1, 1, 16'h0001, 0, {label, ", query 4 edges after"});
+    if (variant == 0) begin
+      expect_answer(first_id, 1, 1, 16'h0001, 0, {label, ", query 1 edge after"});
+      if (answered(first_id) && answered(second_id) && answered_at(second_id) <= answered_at(first_id))
+        fail($sformatf("%s: cluster 12's query answered at edge %0d, ahead of cluster 11's at %0d", label,
+                       answered_at(second_id), answered_at(first_id)));
+    end
+    if (variant == 2) begin
+      expect_answer(first_id, 0, 0, 16'h0000, 0, {label, ", other line"});
+      if (load_edge(first_id) != 8)
+        fail($sformatf("%s: the other line's response loaded at t + %0d", label, load_edge(first_id)));
+    end
+
+    $display("%s: control loads t + %0d and t + %0d; %squery of X accepted %0d edges after the reinstall's response, answered at +%0d, discovered %0d: %s",
+             label, load_edge(first_control), load_edge(second_control),
+             first_id < 0 ? "" : $sformatf("first lookup accepted %0d edges after, answered at +%0d, discovered %0d; ",
+                                           edges_after(first_id, reinstall_id), answered_after(first_id, reinstall_id),
+                                           discovered_bit(first_id)),
+             edges_after(second_id, reinstall_id), answered_after(second_id, reinstall_id), discovered_bit(second_id),
+             outcome(errors_before));
+  endtask
+
   // COUNTERS AGAINST THE BENCH
   task automatic check_counts();
     logic [31:0] value;
@@ -2714,6 +3050,8 @@
     cycle = 0;
     errors = 0;
     next_id = 0;
+    script_held = 0;
+    release_id = -1;
     have_current = 0;
     idle_left = 0;
     generate_mode = 0;
@@ -2767,7 +3105,10 @@
     case (test_name)
       "ops": run_ops();
       "collisions": run_collisions();
-      "discovery": run_discovery();
+      "discovery": begin
+        run_discovery();
+        run_park_order();
+      end
       "back_invalidation": run_back_invalidation();
       "ecc": run_ecc();
       "reset_phases": run_reset_phases();
@@ -2794,6 +3135,9 @@
       "log_forwarded": log_forwarded();
       "log_inject": log_inject();
       "log_same_edge": log_same_edge();
+      "park_order": run_park_order();
+      "park_evict": run_park_evict();
+      "park_slot": run_park_slot();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_counts();
