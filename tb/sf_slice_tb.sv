`timescale 1ns/1ps

module sf_slice_tb;
  import sf_pkg::*;
  import sf_cluster_model_pkg::*;
  import sf_mesh_stop_model_pkg::*;
  import sf_ref_model_pkg::*;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [63:0] req_data;
  logic rsp_valid;
  logic [47:0] rsp_data;
  logic snoop_valid;
  logic snoop_ready;
  logic [63:0] snoop_data;
  logic snoop_rsp_valid;
  logic [31:0] snoop_rsp_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_data(snoop_data),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_data(snoop_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  localparam int LATENCY_BOUND = 9;
  localparam int REG_LATENCY_BOUND = 8;
  localparam int PARK_SLACK = 64;
  localparam longint WATCHDOG_CYCLES = 400000;

  // MODELS
  sf_cluster_model clusters;
  sf_mesh_stop_model mesh;
  sf_ref_model model;

  // BENCH STATE
  longint cycle;
  int errors;
  logic [31:0] random_state;

  typedef struct {
    logic [63:0] word;
    logic [34:0] line;
    logic [2:0] op;
    logic [3:0] cluster;
    logic [11:0] id;
    longint accepted;
  } request_t;

  typedef struct {
    bit idle;
    int cycles;
    logic [63:0] word;
  } item_t;

  typedef struct {
    logic [4:0] tracker;
    logic [15:0] answered;
    logic [15:0] found;
    bit found_owned;
    longint started;
    longint completed;
    bit complete;
  } discovery_t;

  typedef struct {
    logic [34:0] line;
    logic [15:0] targets;
    logic [15:0] uncertain;
    bit predicted;
    bit certain;
    bit seen;
    logic [4:0] tracker;
    logic [15:0] answered;
    longint last_answer;
    int serial;
  } back_invalidation_t;

  request_t outstanding [int];
  logic [47:0] responses [int];
  longint response_cycle [int];
  longint accept_cycle [int];
  item_t script[$];
  item_t current;
  bit have_current;
  int idle_left;
  bit pair_busy [logic [38:0]];
  discovery_t discoveries [logic [34:0]];
  longint discovery_activity [logic [34:0]];   // last discovery snoop or discovered response of the line
  back_invalidation_t back_invalidations[$];
  longint target_answered [int];   // serial * 16 + cluster
  int serial_count;
  int next_id;

  // counts since the last reset
  int unsigned accepted_count;
  int unsigned response_count;
  int unsigned discovery_count;
  int unsigned back_invalidation_count;
  int unsigned dropped_count;
  int unsigned discovered_count;
  int unsigned stale_delivered;
  int unsigned total_discoveries;
  int unsigned total_responses;
  int trace_set;                   // bank * 256 + set, printed event by event
  longint valid_waiting;
  longint valid_idle;
  longint window_stalls[$];
  longint ready_cycle;
  int unsigned total_back_invalidations;
  longint last_response;

  // traffic generator
  int generate_mode;               // 0 script only, 1 random, 2 workload
  int generate_left;
  int pool_sets;
  int pool_tags;
  int workload_index;
  int snoop_stall_mode;            // 0 ready, 1 random stalls, 2 held low
  logic [4:0] slice_id;
  int reserved_percent;

  // throughput window
  longint window_start;
  longint window_end;
  int unsigned window_accepted;

  // CLOCK
  initial begin
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % range);
  endfunction

  // REQUEST WORDS
  function automatic logic [39:0] make_line(int bank, int set, int tag);
    logic [39:0] line;
    line[4:0] = next_random();
    line[6:5] = bank[1:0];
    line[14:7] = set[7:0];
    line[39:15] = tag[24:0];
    return line;
  endfunction

  function automatic logic [34:0] key_of(logic [39:0] line);
    return line[39:5];
  endfunction

  function automatic int take_id();
    int id;
    id = next_id;
    while (outstanding.exists(id) || id_queued(id))
      id = (id + 1) % 4096;
    next_id = (id + 1) % 4096;
    return id;
  endfunction

  function automatic bit id_queued(int id);
    foreach (script[i])
      if (!script[i].idle && script[i].word[REQ_ID_LSB +: 12] == id)
        return 1;
    if (have_current && current.word[REQ_ID_LSB +: 12] == id)
      return 1;
    return 0;
  endfunction

  function automatic logic [63:0] request_word(int op, int cluster, logic [39:0] line, int id);
    logic [63:0] word;
    word = 0;
    word[REQ_LINE_LSB +: 40] = line;
    word[REQ_CLUSTER_LSB +: 4] = cluster[3:0];
    word[REQ_OP_LSB +: 3] = op[2:0];
    word[REQ_ID_LSB +: 12] = id[11:0];
    word[63:59] = next_random();
    return word;
  endfunction

  // Returns the id so that a test can look its response up
  function automatic int send(int op, int cluster, logic [39:0] line);
    item_t item;
    int id;
    id = take_id();
    item.idle = 0;
    item.cycles = 0;
    item.word = request_word(op, cluster, line, id);
    script.push_back(item);
    responses.delete(id);
    return id;
  endfunction

  function automatic void gap(int cycles);
    item_t item;
    item.idle = 1;
    item.cycles = cycles;
    item.word = 0;
    script.push_back(item);
  endfunction

  // TRAFFIC GENERATOR
  // An odd multiplier maps the small tag pool one to one onto full-width tags.
  function automatic int pool_tag(int index);
    logic [24:0] tag;
    tag = 25'(index) * 25'h1C3_A5B7;
    return int'(tag);
  endfunction

  function automatic bit generate_request(output logic [63:0] word);
    int bank;
    int set;
    int tag;
    int cluster;
    int op;
    int roll;
    logic [39:0] line;
    logic [34:0] key;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (generate_mode == 2) begin
        bank = workload_index % 4;
        set = (workload_index / 4) % 256;
        tag = pool_tag(16 + pick(pool_tags));
      end else begin
        bank = pick(4);
        set = pick(pool_sets);
        tag = pool_tag(16 + pick(pool_tags));
      end
      line = make_line(bank, set, tag);
      key = key_of(line);
      cluster = pick(16);
      if (pair_busy.exists({cluster[3:0], key}))
        continue;
      roll = pick(100);
      if (roll < reserved_percent) begin
        op = 4 + pick(4);
      end else if (clusters.holds_line(key, cluster)) begin
        if (roll < 45)
          op = OP_EVICT;
        else if (roll < 65)
          op = OP_READ_UNIQUE;
        else if (roll < 90)
          op = OP_QUERY;
        else begin
          clusters.drop(key, cluster);
          continue;
        end
      end else begin
        if (roll < 55)
          op = OP_READ_SHARED;
        else if (roll < 80)
          op = OP_READ_UNIQUE;
        else if (roll < 95)
          op = OP_QUERY;
        else
          op = OP_EVICT;
      end
      word = request_word(op, cluster, line, take_id());
      workload_index++;
      return 1;
    end
    return 0;
  endfunction

  // ACCEPTANCE
  function automatic void accept(logic [63:0] word);
    request_t request;
    request.word = word;
    request.line = word[39:5];
    request.op = word[REQ_OP_LSB +: 3];
    request.cluster = word[REQ_CLUSTER_LSB +: 4];
    request.id = word[REQ_ID_LSB +: 12];
    request.accepted = cycle;
    if (outstanding.exists(request.id))
      fail($sformatf("bench reused id %0d in flight", request.id));
    outstanding[request.id] = request;
    accept_cycle[request.id] = cycle;
    pair_busy[{request.cluster, request.line}] = 1;
    if (request.op == OP_EVICT)
      clusters.drop(request.line, request.cluster);
    accepted_count++;
    if (traced(request.line))
      $display("%0d accept id %0d line %h op %0d cluster %0d", cycle, request.id, request.line, request.op, request.cluster);
    if (cycle >= window_start && cycle < window_end)
      window_accepted++;
  endfunction

  function automatic bit traced(logic [34:0] line);
    return trace_set == int'({line[1:0], line[9:2]});
  endfunction

  // DISCOVERY RECORDS
  function automatic bit discovery_started_before(logic [34:0] line, longint when);
    if (!discoveries.exists(line))
      return 0;
    return discoveries[line].started < when;
  endfunction

  function automatic bit discovery_complete(logic [34:0] line);
    if (!discoveries.exists(line))
      return 0;
    return discoveries[line].complete;
  endfunction

  function automatic int discovery_tracker(logic [34:0] line);
    if (!discoveries.exists(line))
      return -1;
    return int'(discoveries[line].tracker);
  endfunction

  // BACK-INVALIDATION ALLOWANCE
  // Targets still unanswered when the lookup met the match (its edge 3, one wait allowed)
  function automatic logic [15:0] unanswered_targets(logic [34:0] line, longint lookup_time);
    logic [15:0] mask;
    int key;
    mask = 0;
    foreach (back_invalidations[i])
      if (back_invalidations[i].line == line && (back_invalidations[i].seen || back_invalidations[i].certain))
        for (int c = 0; c < 16; c++)
          if (back_invalidations[i].targets[c]) begin
            key = back_invalidations[i].serial * 16 + c;
            if (!target_answered.exists(key))
              mask[c] = 1;
            else if (target_answered[key] > lookup_time + 8)
              mask[c] = 1;
          end
    return mask;
  endfunction

  function automatic logic [15:0] counted_targets(logic [34:0] line, longint accepted);
    logic [15:0] mask;
    mask = 0;
    foreach (back_invalidations[i])
      if (back_invalidations[i].line == line)
        if (back_invalidations[i].answered != back_invalidations[i].targets || back_invalidations[i].last_answer >= accepted - 4)
          mask |= back_invalidations[i].targets;
    return mask;
  endfunction

  function automatic void predicted_victims();
    back_invalidation_t record;
    int match;
    while (model.victims.size() > 0) begin
      victim_t victim;
      victim = model.victims.pop_front();
      match = -1;
      foreach (back_invalidations[i])
        if (match < 0 && !back_invalidations[i].predicted && back_invalidations[i].line == victim.line)
          match = i;
      if (match >= 0) begin
        back_invalidations[match].predicted = 1;
        back_invalidations[match].certain = victim.certain;
        if (victim.certain)
          check_targets(back_invalidations[match].targets, victim);
      end else begin
        record = '{line: victim.line, targets: victim.targets, uncertain: victim.uncertain_targets, predicted: 1,
                   certain: victim.certain, seen: 0, tracker: 0, answered: 0, last_answer: cycle, serial: serial_count++};
        back_invalidations.push_back(record);
      end
    end
  endfunction

  function automatic void check_targets(logic [15:0] targets, victim_t victim);
    logic [15:0] required;
    required = victim.targets & ~victim.uncertain_targets;
    if ((targets & required) != required || (targets & ~victim.targets) != 0)
      fail($sformatf("back-invalidation of line %h targets %h, model %h", victim.line, targets, victim.targets));
  endfunction

  // RESPONSES
  function automatic void take_response(logic [47:0] word);
    request_t request;
    expected_t e;
    logic [11:0] id;
    logic [15:0] holders;
    logic [15:0] me;
    logic [15:0] required;
    logic [15:0] found;
    logic [15:0] counted;
    logic [15:0] pending;
    bit discovered;
    bit reinstall;
    bit found_owned;
    longint latency;

    id = word[RSP_ID_LSB +: 12];
    response_count++;
    total_responses++;
    last_response = cycle;
    if (!outstanding.exists(id)) begin
      fail($sformatf("response with id %0d that is not in flight", id));
      return;
    end
    request = outstanding[id];
    outstanding.delete(id);
    pair_busy.delete({request.cluster, request.line});
    responses[id] = word;
    response_cycle[id] = cycle;
    holders = word[RSP_HOLDERS_LSB +: 16];
    discovered = word[RSP_DISCOVERED];
    me = 16'h1 << request.cluster;

    // fields
    if (word[RSP_CLUSTER_LSB +: 4] != request.cluster || word[RSP_OP_LSB +: 3] != request.op)
      fail($sformatf("response id %0d has cluster %0d op %0d, request cluster %0d op %0d", id,
                     word[RSP_CLUSTER_LSB +: 4], word[RSP_OP_LSB +: 3], request.cluster, request.op));
    if (word[47:39] != 0)
      fail($sformatf("response id %0d reserved bits %h", id, word[47:39]));
    if (word[RSP_OWNED] && holders == 0)
      fail($sformatf("response id %0d owned with no holder named", id));

    // latency bound, counted from the edge that drove the response
    latency = cycle - 1 - request.accepted;
    if (!discovered)
      assert (latency <= LATENCY_BOUND)
      else fail($sformatf("response id %0d line %h left %0d cycles after acceptance", id, request.line, latency));

    if (!discovered && discovery_started_before(request.line, request.accepted))
      fail($sformatf("id %0d line %h was accepted under a discovery and answered without one", id, request.line));

    // A tracker closes soon after its last reinstall or replay, so a park needs recent discovery of its line.
    if (discovered && (!discovery_activity.exists(request.line) ||
                       discovery_activity[request.line] + PARK_SLACK < request.accepted))
      fail($sformatf("id %0d line %h answered as discovered with no discovery of its line near its acceptance", id,
                     request.line));
    if (discovered) begin
      discovered_count++;
      discovery_activity[request.line] = cycle;
    end

    // REFERENCE MODEL
    reinstall = 0;
    found = 0;
    found_owned = 0;
    if (discovered && discovery_complete(request.line)) begin
      reinstall = 1;
      found = discoveries[request.line].found;
      found_owned = discoveries[request.line].found_owned;
      discoveries.delete(request.line);
    end
    counted = counted_targets(request.line, request.accepted);
    pending = unanswered_targets(request.line, discovered ? cycle - 10 : request.accepted);
    e = model.lookup(request.op, request.cluster, request.line, reinstall, found, found_owned, counted, cycle);
    if (traced(request.line))
      $display("%0d response id %0d line %h op %0d cluster %0d rsp %h | reinstall %0d found %h model: certain %0d respond %0d hit %0d holders %h/%h counter %0d holds %h",
               cycle, id, request.line, request.op, request.cluster, word, reinstall, found, e.certain, e.respond, e.hit,
               e.holders_required, e.holders_allowed, model.stash_counter(request.line), clusters.holders(request.line));
    predicted_victims();
    if (counted == 0 && e.hit && word[RSP_HIT] && (request.op == OP_READ_SHARED || request.op == OP_QUERY))
      model.resolve(request.line, request.cluster, holders);
    if (e.certain) begin
      if (!e.respond)
        fail($sformatf("id %0d line %h op %0d answered where the model discovers", id, request.line, request.op));
      else begin
        if (e.check_hit && word[RSP_HIT] != e.hit)
          fail($sformatf("id %0d line %h op %0d hit %0d, model %0d", id, request.line, request.op, word[RSP_HIT], e.hit));
        if (e.check_owned && word[RSP_OWNED] != e.owned)
          fail($sformatf("id %0d line %h op %0d owned %0d, model %0d", id, request.line, request.op, word[RSP_OWNED], e.owned));
        if (e.check_holders && ((holders & e.holders_required) != e.holders_required ||
                                (holders & ~(e.holders_required | e.holders_allowed)) != 0))
          fail($sformatf("id %0d line %h op %0d holders %h, model %h (may add %h)", id, request.line, request.op,
                         holders, e.holders_required, e.holders_allowed));
        if (!discovered && word[RSP_ERROR] != e.error)
          fail($sformatf("id %0d line %h op %0d error %0d, model %0d", id, request.line, request.op, word[RSP_ERROR], e.error));
      end
    end

    if (request.op != OP_EVICT && request.op <= OP_QUERY && !word[RSP_ERROR] && (holders & pending & ~me) != (pending & ~me))
    begin
      fail($sformatf("id %0d line %h op %0d names %h without the unanswered back-invalidation targets %h", id,
                     request.line, request.op, holders, pending));
      foreach (back_invalidations[i])
        if (back_invalidations[i].line == request.line)
          $display("  back-invalidation serial %0d targets %h answered %h seen %0d predicted %0d certain %0d tracker %0d",
                   back_invalidations[i].serial, back_invalidations[i].targets, back_invalidations[i].answered,
                   back_invalidations[i].seen, back_invalidations[i].predicted, back_invalidations[i].certain,
                   back_invalidations[i].tracker);
    end

    // COHERENCE
    // A query that misses never discovers, so it can miss a line that was dropped silently
    if (!word[RSP_ERROR] && (request.op <= OP_READ_UNIQUE || (request.op == OP_QUERY && word[RSP_HIT]))) begin
      required = clusters.holders(request.line) & ~me;
      if ((holders & required) != required)
        fail($sformatf("id %0d line %h op %0d discovered %0d: clusters %h hold it, response names %h", id, request.line,
                     request.op, discovered, required, holders));
    end
    if (!word[RSP_ERROR]) begin
      if (request.op == OP_READ_SHARED)
        clusters.grant_shared(request.line, request.cluster);
      else if (request.op == OP_READ_UNIQUE)
        clusters.grant_unique(request.line, request.cluster);
    end
  endfunction

  // SNOOPS
  function automatic void take_snoop(logic [63:0] word);
    logic [34:0] line;
    logic [15:0] targets;
    int match;
    bit pending_read;
    back_invalidation_t record;
    line = word[39:5];
    targets = word[SNP_TARGETS_LSB +: 16];
    if (traced(line))
      $display("%0d snoop %h line %h kind %0d targets %h tracker %0d", cycle, word, line, word[SNP_KIND], targets,
               word[SNP_TRACKER_LSB +: 5]);
    if (word[4:0] != slice_id)
      fail($sformatf("snoop line bits 4:0 %h, SLICE_ID %h", word[4:0], slice_id));
    if (word[63:62] != 0)
      fail("snoop reserved bits set");
    if (word[SNP_KIND] == 0) begin
      discovery_count++;
      total_discoveries++;
      if (targets != 16'hFFFF)
        fail($sformatf("discovery of line %h targets %h", line, targets));
      if (discoveries.exists(line))
        fail($sformatf("second discovery of line %h while one is open", line));
      pending_read = 0;
      foreach (outstanding[i])
        if (outstanding[i].line == line && outstanding[i].op <= OP_READ_UNIQUE)
          pending_read = 1;
      if (!pending_read)
        fail($sformatf("discovery of line %h with no read of it in flight", line));
      if (!model.discovery_expected(line, cycle))
        fail($sformatf("discovery of line %h in a set with stash counter 0 and no lost bit", line));
      model.discovery_seen(line, cycle);
      discovery_activity[line] = cycle;
      discoveries[line] = '{tracker: word[SNP_TRACKER_LSB +: 5], answered: 0, found: 0, found_owned: 0,
                            started: cycle, completed: 0, complete: 0};
    end else begin
      back_invalidation_count++;
      total_back_invalidations++;
      match = -1;
      foreach (back_invalidations[i])
        if (match < 0 && !back_invalidations[i].seen && back_invalidations[i].line == line)
          match = i;
      if (match >= 0) begin
        back_invalidations[match].seen = 1;
        back_invalidations[match].tracker = word[SNP_TRACKER_LSB +: 5];
        if (back_invalidations[match].certain)
          check_targets(targets, '{line: line, targets: back_invalidations[match].targets,
                                   uncertain_targets: back_invalidations[match].uncertain, certain: 1});
        back_invalidations[match].targets = targets;
      end else begin
        record = '{line: line, targets: targets, uncertain: 0, predicted: 0, certain: 0, seen: 1,
                   tracker: word[SNP_TRACKER_LSB +: 5], answered: 0, last_answer: cycle, serial: serial_count++};
        back_invalidations.push_back(record);
      end
    end
    mesh.accept_snoop(word, cycle);
  endfunction

  function automatic void answer_sent(answer_t answer);
    logic [15:0] bit_mask;
    if (answer.stale) begin
      stale_delivered++;
      dropped_count++;
      return;
    end
    bit_mask = 16'h1 << answer.cluster;
    if (traced(answer.line))
      $display("%0d answer line %h kind %0d cluster %0d held %0d", cycle, answer.line, answer.kind, answer.cluster, answer.held);
    if (answer.kind == 0) begin
      if (discovery_tracker(answer.line) == answer.tracker) begin
        discoveries[answer.line].answered |= bit_mask;
        if (answer.held)
          discoveries[answer.line].found |= bit_mask;
        if (answer.owned)
          discoveries[answer.line].found_owned = 1;
        if (discoveries[answer.line].answered == 16'hFFFF) begin
          discoveries[answer.line].complete = 1;
          discoveries[answer.line].completed = cycle;
        end
      end
    end else begin
      foreach (back_invalidations[i])
        if (back_invalidations[i].seen && back_invalidations[i].line == answer.line &&
            back_invalidations[i].tracker == answer.tracker && back_invalidations[i].targets[answer.cluster] &&
            !back_invalidations[i].answered[answer.cluster]) begin
          back_invalidations[i].answered[answer.cluster] = 1;
          back_invalidations[i].last_answer = cycle;
          target_answered[back_invalidations[i].serial * 16 + answer.cluster] = cycle;
          break;
        end
    end
  endfunction

  function automatic void prune_back_invalidations();
    for (int i = back_invalidations.size() - 1; i >= 0; i--)
      if (back_invalidations[i].seen && back_invalidations[i].predicted &&
          back_invalidations[i].answered == back_invalidations[i].targets && cycle - back_invalidations[i].last_answer > 64)
        back_invalidations.delete(i);
  endfunction

  // BENCH CYCLE
  // Everything the bench samples and drives happens here, in one fixed order per edge.
  bit reset_seen;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    snoop_rsp_valid <= 0;
    if (!rst_n) begin
      if (reset_seen && req_ready)
        fail("req_ready high while rst_n is low");
      if (reset_seen && reg_ack)
        fail("reg_ack high while rst_n is low");
      reset_seen <= 1;
    end else begin
      answer_t answer;

      if (rsp_valid)
        take_response(rsp_data);
      if (snoop_valid && snoop_ready)
        take_snoop(snoop_data);
      if (req_valid && !req_ready) begin
        valid_waiting++;
        if (generate_mode == 2 && cycle >= window_start && cycle < window_end && window_stalls.size() < 12)
          window_stalls.push_back(cycle);
      end
      if (!req_valid)
        valid_idle++;
      if (req_valid && req_ready) begin
        accept(req_data);
        have_current = 0;
      end
      if (mesh.next_answer(cycle, answer)) begin
        snoop_rsp_valid <= 1;
        snoop_rsp_data <= answer.word;
        answer_sent(answer);
      end
      if (cycle % 64 == 0)
        prune_back_invalidations();
    end

    // next request
    if (idle_left > 0)
      idle_left--;
    while (!have_current && idle_left == 0 && script.size() > 0) begin
      current = script.pop_front();
      if (current.idle)
        idle_left = current.cycles;
      else
        have_current = 1;
    end
    if (!have_current && idle_left == 0 && script.size() == 0 && generate_mode != 0 && generate_left > 0) begin
      logic [63:0] word;
      if (generate_request(word)) begin
        current.idle = 0;
        current.word = word;
        have_current = 1;
        generate_left--;
      end
    end
    req_valid <= have_current && idle_left == 0;
    req_data <= have_current ? current.word : 64'h0;

    case (snoop_stall_mode)
      0: snoop_ready <= 1;
      1: snoop_ready <= pick(100) < 60;
      default: snoop_ready <= 0;
    endcase
  end

  // RESET RELEASE
  // The synchronizer's two flops, the top's reset pipeline flop and the output register take an edge each,
  // so no handshake output can be high before the fifth edge after rst_n rises.
  int release_edges;
  always @(posedge clk) begin
    if (!rst_n)
      release_edges <= 0;
    else begin
      if (release_edges < 4 && (reg_ack || req_ready || rsp_valid || snoop_valid))
        fail($sformatf("reg_ack %0d req_ready %0d rsp_valid %0d snoop_valid %0d at edge %0d after rst_n rose", reg_ack,
                       req_ready, rsp_valid, snoop_valid, release_edges + 1));
      if (release_edges < 1000)
        release_edges <= release_edges + 1;
    end
  end

  // RESET OF THE COHERENCE DOMAIN
  bit keep_late_answers;
  always @(negedge rst_n) begin
    outstanding.delete();
    pair_busy.delete();
    discoveries.delete();
    discovery_activity.delete();
    back_invalidations.delete();
    target_answered.delete();
    clusters.reset();
    model.reset();
    mesh.reset(keep_late_answers);
    accepted_count = 0;
    response_count = 0;
    discovery_count = 0;
    back_invalidation_count = 0;
    dropped_count = 0;
    discovered_count = 0;
    slice_id = 0;
  end

  function automatic void show_in_flight();
    foreach (outstanding[i])
      $display("  in flight: id %0d line %h op %0d cluster %0d accepted %0d", i, outstanding[i].line,
               outstanding[i].op, outstanding[i].cluster, outstanding[i].accepted);
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
    if (rst_n && outstanding.size() > 0 && mesh.waiting() == 0 && cycle - last_response > 3000) begin
      fail($sformatf("no response for 3000 cycles with %0d requests in flight", outstanding.size()));
      show_in_flight();
      finish_run();
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk);
      if (rst_n)
        waited++;
      else
        waited = -3;
    end while (!reg_ack && waited < 64);
    if (!reg_ack)
      fail($sformatf("register %h: no acknowledge", address));
    else if (waited > REG_LATENCY_BOUND)
      fail($sformatf("register %h acknowledged after %0d cycles", address, waited));
    rdata = reg_rdata;
    @(negedge clk);
    reg_req = 0;
    reg_write = 0;
    if (write && address == 12'h004 && rst_n)
      slice_id = data[4:0];
    if (write && address[11:8] >= 1 && address[11:8] <= 4 && address[7:0] == 8'h14)
      model.arm(address[11:8] - 1, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    reg_access(0, address, 0, rdata);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while ((script.size() > 0 || have_current || idle_left > 0 || outstanding.size() > 0 ||
            (generate_mode != 0 && generate_left > 0) || mesh.waiting() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d in flight)", limit, outstanding.size()));
      show_in_flight();
    end
    wait_cycles(4);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(rst_n && req_ready) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("req_ready never rose after reset");
  endtask

  task automatic apply_reset(int cycles = 4);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_discovery_of(logic [34:0] line, bit complete);
    int waited;
    waited = 0;
    while (!(complete ? discovery_complete(line) : discoveries.exists(line)) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("no discovery of line %h", line));
  endtask

  task automatic wait_discoveries(int count);
    int waited;
    waited = 0;
    while (discovery_count < count && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("only %0d of %0d discoveries sent", discovery_count, count));
  endtask

  function automatic bit answered(int id);
    return responses.exists(id);
  endfunction

  // The simulator may evaluate both sides of &&, and a read creates the entry
  function automatic logic [47:0] response_word(int id);
    if (!responses.exists(id))
      return 48'h0;
    return responses[id];
  endfunction

  function automatic logic [15:0] holders_of(int id);
    logic [47:0] word;
    word = response_word(id);
    return word[RSP_HOLDERS_LSB +: 16];
  endfunction

  function automatic longint accepted_at(int id);
    if (!accept_cycle.exists(id))
      return -1;
    return accept_cycle[id];
  endfunction

  function automatic longint answered_at(int id);
    if (!response_cycle.exists(id))
      return -1;
    return response_cycle[id];
  endfunction

  function automatic void expect_response(int id, bit discovered, string label);
    if (!responses.exists(id))
      fail($sformatf("%s: id %0d has no response", label, id));
    else if (response_word(id)[RSP_DISCOVERED] != discovered)
      fail($sformatf("%s: id %0d discovered %0d, expected %0d", label, id, response_word(id)[RSP_DISCOVERED], discovered));
  endfunction

  // HELPERS FOR SETS
  // Reads every line of the set once, from one cluster, so that extra lines drop older ones
  task automatic fill_set(int bank, int set, int first_tag, int count, int cluster);
    int id;
    for (int i = 0; i < count; i++) begin
      id = send(OP_READ_SHARED, cluster, make_line(bank, set, first_tag + i));
      wait_quiet();
    end
  endtask

  // Leaves the stash counter at drops, with tags first_tag.. in the set
  task automatic prime_set(int bank, int set, int first_tag, int drops, int cluster);
    fill_set(bank, set, first_tag, 8 + drops, cluster);
    if (model.counter[bank][set] != drops)
      fail($sformatf("priming bank %0d set %0d left the model's counter at %0d", bank, set, model.counter[bank][set]));
  endtask

  // FAULTS IN THE SRAM MODELS
  // Flips bits of a way's tag word at the next write of the row that holds the line unowned.
  function automatic void plant_tag_flips(logic [34:0] line, int way, logic [31:0] flips);
    fakeram_256x128_fault_pkg::fault_t fault;
    int lsb;
    lsb = 32 * (way % 4);
    fault.address = line[9:2];
    fault.mask = 128'h3FF_FFFF << lsb;
    fault.value = 128'(line[34:10]) << lsb;
    fault.flip = 128'(flips) << lsb;
    fakeram_256x128_fault_pkg::planted.push_back(fault);
  endfunction

  // Flips bits of the meta row at its next write, in whichever bank writes that set first.
  function automatic void plant_meta_flips(int set, logic [31:0] flips);
    fakeram7_256x32_fault_pkg::fault_t fault;
    fault.address = set[7:0];
    fault.mask = '0;
    fault.value = '0;
    fault.flip = flips;
    fakeram7_256x32_fault_pkg::planted.push_back(fault);
  endfunction

  function automatic void expect_planted_taken(string label);
    if (fakeram_256x128_fault_pkg::planted.size() != 0 || fakeram7_256x32_fault_pkg::planted.size() != 0)
      fail($sformatf("%s: %0d tag and %0d meta faults never written", label, fakeram_256x128_fault_pkg::planted.size(),
                     fakeram7_256x32_fault_pkg::planted.size()));
    fakeram_256x128_fault_pkg::planted.delete();
    fakeram7_256x32_fault_pkg::planted.delete();
  endfunction

  // DIRECTED RUNS
  task automatic run_ops();
    logic [31:0] value;
    int id;
    expect_reg(12'h000, SLICE_ID_CODE, "ID");
    reg_write_word(12'h004, 32'h0000_0015);
    expect_reg(12'h004, 32'h0000_0015, "SLICE_ID");
    reg_read(12'h008, value);
    if (!value[0])
      fail("STATUS init_done low after req_ready rose");
    expect_reg(12'h700, 32'h0, "unit 7");
    reg_write_word(12'h700, 32'hFFFF_FFFF);
    reg_write_word(12'h000, 32'h0);
    expect_reg(12'h000, SLICE_ID_CODE, "ID after a write");

    // one op at a time
    for (int bank = 0; bank < 4; bank++) begin
      logic [39:0] line;
      line = make_line(bank, 5, 1);
      id = send(OP_QUERY, 0, line);
      wait_quiet();
      id = send(OP_EVICT, 1, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 2, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 3, line);
      wait_quiet();
      id = send(OP_QUERY, 4, line);
      wait_quiet();
      id = send(OP_READ_UNIQUE, 5, line);
      wait_quiet();
      if (answered(id) && holders_of(id) != 16'h000C)
        fail($sformatf("read_unique hit on bank %0d names %h, expected clusters 2 and 3", bank, holders_of(id)));
      id = send(OP_EVICT, 5, line);
      wait_quiet();
      id = send(OP_READ_UNIQUE, 6, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 7, line);
      wait_quiet();
      if (answered(id) && !(response_word(id)[RSP_OWNED] && holders_of(id) == 16'h0040))
        fail($sformatf("read_shared of an owned line on bank %0d: %h", bank, response_word(id)));
      id = send(4 + bank, 8, line);
      wait_quiet();
      if (answered(id) && !response_word(id)[RSP_ERROR])
        fail("reserved op answered without error");

      // an evict that crossed a read_unique must not clear the new owner's mark
      id = send(OP_READ_UNIQUE, 9, line);
      wait_quiet();
      id = send(OP_EVICT, 7, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 10, line);
      wait_quiet();
      if (answered(id) && !(response_word(id)[RSP_OWNED] && holders_of(id) == 16'h0200))
        fail($sformatf("late evict cleared the owner on bank %0d: %h", bank, response_word(id)));
    end

    // tags one bit apart are different lines
    for (int bank = 0; bank < 4; bank++) begin
      int tag;
      tag = 25'h0B5_9A6C ^ (bank << 23);
      id = send(OP_READ_SHARED, 1, make_line(bank, 8, tag));
      wait_quiet();
      for (int k = 0; k < 25; k++)
        id = send(OP_QUERY, 2, make_line(bank, 8, tag ^ (1 << k)));
      id = send(OP_QUERY, 2, make_line(bank, 8, tag));
      wait_quiet();
      if (answered(id) && !(response_word(id)[RSP_HIT] && holders_of(id) == 16'h0002))
        fail($sformatf("query of the full-width tag on bank %0d: %h", bank, response_word(id)));
    end

    // victim order: invalid ways first, then pseudo-LRU after a hit and after a query
    for (int touch = 0; touch < 3; touch++) begin
      fill_set(touch, 1, 0, 8, 1);
      if (touch == 1)
        id = send(OP_QUERY, 2, make_line(touch, 1, 0));
      if (touch == 2)
        id = send(OP_READ_SHARED, 2, make_line(touch, 1, 5));
      id = send(OP_READ_SHARED, 2, make_line(touch, 1, 8));
      wait_quiet();
      for (int tag = 0; tag < 9; tag++)
        id = send(OP_QUERY, 15, make_line(touch, 1, tag));
      wait_quiet();
    end

    // the same ops back to back
    for (int i = 0; i < 4; i++)
      for (int bank = 0; bank < 4; bank++)
        id = send(i == 3 ? OP_READ_UNIQUE : OP_READ_SHARED, 9 + i, make_line(bank, 6, 2));
    for (int bank = 0; bank < 4; bank++) begin
      id = send(OP_QUERY, 0, make_line(bank, 6, 2));
      id = send(OP_EVICT, 12, make_line(bank, 6, 2));
      id = send(OP_QUERY, 1, make_line(bank, 6, 2));
    end
    wait_quiet();
    check_counts();
  endtask

  task automatic run_collisions();
    int id;
    int victim_id;
    int late_id;
    logic [34:0] victim;
    logic [15:0] old_holders;

    // one line, distances 1 and 2
    for (int c = 0; c < 8; c++)
      id = send(OP_READ_SHARED, c, make_line(1, 9, 3));
    id = send(OP_READ_UNIQUE, 8, make_line(1, 9, 3));
    id = send(OP_QUERY, 9, make_line(1, 9, 3));
    id = send(OP_READ_SHARED, 10, make_line(1, 9, 3));
    gap(1);
    id = send(OP_QUERY, 11, make_line(1, 9, 3));
    id = send(OP_EVICT, 0, make_line(1, 9, 3));
    gap(2);
    id = send(OP_QUERY, 12, make_line(1, 9, 3));
    wait_quiet();

    // one set, distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      for (int i = 0; i < 10; i++) begin
        id = send(i % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, i, make_line(2, 10 + distance, 40 + i));
        if (distance > 1)
          gap(distance - 1);
      end
      wait_quiet();
    end

    // victim in flight: a shared victim, then its line 1 to 8 cycles later, snoop_ready low
    for (int distance = 1; distance <= 8; distance++) begin
      int set;
      logic [39:0] line;
      set = 20 + distance;
      for (int i = 0; i < 8; i++) begin
        id = send(OP_READ_SHARED, 1, make_line(3, set, 60 + i));
        wait_quiet();
        id = send(OP_READ_SHARED, 3 + (i % 2), make_line(3, set, 60 + i));
        wait_quiet();
      end
      victim = model.victim_line(3, set);
      old_holders = clusters.holders(victim);
      snoop_stall_mode = 2;
      victim_id = send(OP_READ_SHARED, 5, make_line(3, set, 80));
      if (distance > 1)
        gap(distance - 1);
      line = {victim, 5'(next_random())};
      late_id = send(distance % 2 == 0 ? OP_READ_UNIQUE : OP_QUERY, 2, line);
      wait_cycles(40);
      snoop_stall_mode = 0;
      wait_quiet();
      if (answered(late_id) && answered(victim_id)) begin
        if (accepted_at(late_id) - accepted_at(victim_id) != distance)
          fail($sformatf("victim case distance %0d accepted %0d apart", distance,
                         accepted_at(late_id) - accepted_at(victim_id)));
        if ((holders_of(late_id) & old_holders) != old_holders)
          fail($sformatf("request %0d cycles after the victim names %h, old holders %h", distance,
                         holders_of(late_id), old_holders));
        expect_response(late_id, 0, "request after a victim");
      end
    end
    check_counts();
  endtask

  task automatic run_discovery();
    int id;
    int reinstall_id;
    int first_id;
    int ids[$];
    logic [39:0] dropped;
    logic [39:0] line_a;
    logic [39:0] line_d;

    // the notice window of every bank, each entry in turn, first thing after reset
    // A lost set discovers on every miss, and a query 4 to 6 cycles behind is parked only by the window.
    for (int bank = 0; bank < 4; bank++) begin
      reg_write_word(12'h114 + 12'h100 * bank, 32'h10);
      id = send(OP_QUERY, 0, make_line(bank, 20, 1));
      wait_quiet();
    end
    for (int episode = 0; episode < 6; episode++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int distance;
        distance = 4 + (episode + bank) % 3;
        line_d = make_line(bank, 20, 200 + episode);
        first_id = send(OP_READ_SHARED, 3, line_d);
        gap(distance - 1);
        id = send(OP_QUERY, 4, line_d);
        wait_quiet();
        expect_response(first_id, 1, "read that discovers in a lost set");
        expect_response(id, 1, $sformatf("query %0d cycles behind a read that discovers", distance));
        if (accepted_at(id) - accepted_at(first_id) != distance)
          fail($sformatf("window case accepted %0d apart, not %0d", accepted_at(id) - accepted_at(first_id), distance));
      end
    end

    // discovery finds a dropped line
    prime_set(0, 30, 100, 1, 1);
    dropped = make_line(0, 30, 100);
    if (!clusters.holds_line(key_of(dropped), 1) || model.present(key_of(dropped)))
      fail("priming did not drop the first line");
    id = send(OP_READ_SHARED, 10, dropped);
    wait_quiet();
    expect_response(id, 1, "read of a dropped line");
    if (answered(id) && !holders_of(id)[1])
      fail("discovery did not find cluster 1");

    // hold and replay in arrival order
    prime_set(1, 31, 100, 1, 1);
    dropped = make_line(1, 31, 100);
    mesh.hold_line(key_of(dropped));
    first_id = send(OP_READ_SHARED, 10, dropped);
    gap(8);
    ids.delete();
    ids.push_back(send(OP_READ_SHARED, 11, dropped));
    ids.push_back(send(OP_QUERY, 12, dropped));
    ids.push_back(send(OP_READ_UNIQUE, 13, dropped));
    ids.push_back(send(OP_EVICT, 1, dropped));
    ids.push_back(send(OP_READ_SHARED, 14, dropped));
    wait_cycles(80);
    foreach (ids[i])
      if (answered(ids[i]))
        fail($sformatf("held request %0d answered before its discovery completed", ids[i]));
    mesh.release_line(key_of(dropped), cycle);
    wait_quiet();
    expect_response(first_id, 1, "discovering read");
    foreach (ids[i]) begin
      expect_response(ids[i], 1, "held request");
      if (answered(ids[i]) && answered(first_id) && answered_at(ids[i]) <= answered_at(first_id))
        fail("a held request was answered before the reinstall");
      if (i > 0 && answered(ids[i]) && answered(ids[i - 1]) && answered_at(ids[i]) <= answered_at(ids[i - 1]))
        fail("held requests replayed out of arrival order");
    end

    // requests streaming behind a reinstall
    // The hold list fills faster than replays drain it, so the tracker stays open and every query parks.
    for (int spacing = 0; spacing < 3; spacing++) begin
      int bank;
      bank = spacing == 1 ? 2 : 0;
      prime_set(bank, 32 + spacing, 100, 1, 1);
      dropped = make_line(bank, 32 + spacing, 100);
      id = send(OP_READ_SHARED, 10, dropped);
      ids.delete();
      for (int i = 0; i < 40; i++) begin
        ids.push_back(send(OP_QUERY, i % 16, dropped));
        if (spacing > 0)
          gap(spacing);
      end
      wait_quiet();
      expect_response(id, 1, "read that discovers");
      foreach (ids[i])
        expect_response(ids[i], 1, $sformatf("query %0d behind a discovering read, spacing %0d", i + 1, spacing));
    end

    // a reinstall takes the counter to 0 between a discovery and a read_unique of its line
    for (int lead = 0; lead < 10; lead++) begin
      prime_set(3, 40 + lead, 100, 1, 1);
      id = send(OP_EVICT, 1, make_line(3, 40 + lead, 101));
      wait_quiet();
      line_d = make_line(3, 40 + lead, 100);
      line_a = make_line(3, 40 + lead, 120);
      mesh.hold_line(key_of(line_d));
      mesh.hold_line(key_of(line_a));
      reinstall_id = send(OP_READ_SHARED, 4, line_d);
      wait_discovery_of(key_of(line_d), 0);
      for (int i = 0; i < 60; i++)
        id = send(OP_QUERY, i % 16, make_line(i % 3, 50, 7));
      mesh.release_line(key_of(line_d), cycle);
      wait_discovery_of(key_of(line_d), 1);
      wait_cycles(lead);

      // new requests go first, so the reinstall takes the idle slot between the two
      first_id = take_id();
      id = take_id();
      script.push_front('{idle: 0, cycles: 0, word: request_word(OP_READ_UNIQUE, 3, line_a, id)});
      script.push_front('{idle: 1, cycles: 1, word: 64'h0});
      script.push_front('{idle: 0, cycles: 0, word: request_word(OP_READ_SHARED, 2, line_a, first_id)});
      responses.delete(id);
      responses.delete(first_id);
      wait_cycles(100);
      if (answered(id))
        fail("read_unique of a line under discovery was answered before the discovery");
      mesh.release_line(key_of(line_a), cycle);
      wait_quiet();
      expect_response(id, 1, "read_unique behind a discovery");
      expect_response(first_id, 1, "read that discovers");
      if (answered_at(reinstall_id) > accepted_at(first_id) + 8 && answered_at(reinstall_id) <= accepted_at(id) + 8) begin
        $display("reinstall between the two requests after %0d cycles of lead", lead);
        break;
      end
      if (lead == 9)
        fail("the reinstall never came between the discovering read and the read_unique");
    end
    check_counts();
  endtask

  task automatic run_back_invalidation();
    int id;
    int baseline;
    int ids[$];
    logic [34:0] victim;
    logic [39:0] line;

    // discoveries complete while snoop_ready is low and their reinstalls meet shared victims
    for (int i = 0; i < 6; i++) begin
      prime_set(i % 4, 60 + i, 200, 1, 1);
      for (int t = 1; t < 9; t++) begin
        id = send(OP_READ_SHARED, 2, make_line(i % 4, 60 + i, 200 + t));
        wait_quiet();
      end
    end
    mesh.min_delay = 30;
    mesh.max_delay = 40;
    baseline = discovery_count;
    for (int i = 0; i < 6; i++)
      id = send(OP_READ_SHARED, 5, make_line(i % 4, 60 + i, 300));
    wait_discoveries(baseline + 6);
    snoop_stall_mode = 2;
    for (int i = 0; i < 60; i++)
      id = send(OP_QUERY, i % 16, make_line(i % 4, 100 + i, 1));
    wait_cycles(300);
    snoop_stall_mode = 0;
    mesh.min_delay = 2;
    mesh.max_delay = 12;
    wait_quiet();

    // random stalls while back-invalidations flow
    snoop_stall_mode = 1;
    for (int i = 0; i < 6; i++)
      for (int t = 0; t < 3; t++)
        id = send(OP_READ_SHARED, 6 + t, make_line(i % 4, 60 + i, 400 + t));
    wait_quiet();
    snoop_stall_mode = 0;

    // an evict crosses a back-invalidation of its line; the counter must stay up
    prime_set(2, 80, 500, 1, 1);
    for (int t = 1; t < 9; t++) begin
      id = send(OP_READ_SHARED, 2, make_line(2, 80, 500 + t));
      wait_quiet();
    end
    victim = model.victim_line(2, 80);
    id = send(OP_READ_SHARED, 5, make_line(2, 80, 600));
    wait_discovery_of(key_of(make_line(2, 80, 600)), 0);
    snoop_stall_mode = 2;
    wait_quiet(400);
    line = {victim, 5'(next_random())};
    id = send(OP_EVICT, 1, line);
    wait_quiet(400);
    if (answered(id) && response_word(id)[RSP_HIT])
      fail("evict of a back-invalidated line hit");
    snoop_stall_mode = 0;
    wait_quiet();
    if (model.stash_counter(victim) != 1)
      fail($sformatf("model counter %0d after the crossing evict", model.stash_counter(victim)));
    id = send(OP_READ_SHARED, 6, make_line(2, 80, 500));
    wait_quiet();
    expect_response(id, 1, "read of a dropped line after a crossing evict");
    check_counts();
  endtask

  task automatic run_ecc();
    int id;
    int way;
    logic [31:0] value;
    logic [39:0] line;
    logic [39:0] other;

    // single tag error is corrected and written back
    id = send(OP_READ_SHARED, 2, make_line(0, 70, 1));
    wait_quiet();
    way = model.way_of(key_of(make_line(0, 70, 1)));
    reg_write_word(12'h114, 32'h1 | (way << 8));
    id = send(OP_QUERY, 0, make_line(0, 70, 1));
    wait_quiet();
    id = send(OP_READ_SHARED, 3, make_line(0, 70, 1));
    wait_quiet();
    expect_reg(12'h100, 1, "bank 0 CORRECTED");
    expect_reg(12'h114, 0, "bank 0 INJECT after use");

    // double tag error on the requested line, counter 0 and counter 7
    for (int pass = 0; pass < 2; pass++) begin
      int bank;
      int set;
      bank = 1 + pass;
      set = 71;
      if (pass == 1)
        prime_set(bank, set, 100, 7, 1);
      line = make_line(bank, set, 2);
      id = send(OP_READ_SHARED, 2, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 9, line);
      wait_quiet();
      way = model.way_of(key_of(line));
      reg_write_word(12'h114 + 12'h100 * bank, 32'h2 | (way << 8));
      id = send(OP_QUERY, 0, line);
      wait_quiet();
      id = send(OP_READ_UNIQUE, 4, line);
      wait_quiet();
      expect_response(id, 1, "read_unique of a line with a double error");
      if (answered(id) && (holders_of(id) & 16'h0204) != 16'h0204)
        fail($sformatf("double error: response names %h, holders 2 and 9", holders_of(id)));
      expect_reg(12'h104 + 12'h100 * bank, 1, "UNCORRECTABLE");
      expect_reg(12'h11C + 12'h100 * bank, 1, "LOST_SETS");
      reg_read(12'h118 + 12'h100 * bank, value);
      if (value[7:0] != set || value[10:8] != way || !value[12])
        fail($sformatf("LAST_ERROR %h", value));
      // the lost set discovers on every miss
      id = send(OP_READ_SHARED, 5, make_line(bank, set, 90));
      wait_quiet();
      expect_response(id, 1, "miss in a lost set");
    end
    expect_reg(12'h210, 0, "bank 1 SATURATIONS");

    // presence parity reads as every cluster
    line = make_line(3, 72, 3);
    id = send(OP_READ_SHARED, 6, line);
    wait_quiet();
    way = model.way_of(key_of(line));
    reg_write_word(12'h414, 32'h4 | (way << 8));
    id = send(OP_QUERY, 0, line);
    wait_quiet();
    id = send(OP_QUERY, 7, line);
    wait_quiet();
    if (answered(id) && holders_of(id) != 16'hFF7F)
      fail($sformatf("parity error: query names %h", holders_of(id)));
    expect_reg(12'h408, 1, "bank 3 PARITY");

    // stash word: one flip is corrected, two read as lost
    line = make_line(0, 73, 4);
    id = send(OP_READ_SHARED, 1, line);
    wait_quiet();
    reg_write_word(12'h114, 32'h8);
    id = send(OP_QUERY, 0, line);
    wait_quiet();
    id = send(OP_READ_SHARED, 2, make_line(0, 73, 5));
    wait_quiet();
    expect_response(id, 0, "miss after a corrected stash word");
    expect_reg(12'h10C, 1, "bank 0 META_ERRORS");
    reg_write_word(12'h114, 32'h10);
    id = send(OP_QUERY, 0, line);
    wait_quiet();
    id = send(OP_READ_SHARED, 3, make_line(0, 73, 6));
    wait_quiet();
    expect_response(id, 1, "miss after an uncorrectable stash word");
    expect_reg(12'h10C, 2, "bank 0 META_ERRORS");
    expect_reg(12'h11C, 1, "bank 0 LOST_SETS");

    // counter 1 kept through a corrected stash word
    prime_set(1, 74, 100, 1, 1);
    reg_write_word(12'h214, 32'h8);
    id = send(OP_QUERY, 0, make_line(1, 74, 101));
    wait_quiet();
    id = send(OP_READ_SHARED, 4, make_line(1, 74, 130));
    wait_quiet();
    expect_response(id, 1, "miss with counter 1 after a corrected stash word");

    // query meets an uncorrectable way, another lookup to the bank 3 cycles later
    for (int pass = 0; pass < 2; pass++) begin
      int id_query;
      line = make_line(2, 75 + pass, 5);
      other = pass == 0 ? make_line(2, 75, 6) : make_line(2, 90, 6);
      id = send(OP_READ_SHARED, 2, line);
      wait_quiet();
      id = send(OP_READ_SHARED, 2, make_line(2, 90, 6));
      wait_quiet();
      way = model.way_of(key_of(line));
      reg_write_word(12'h314, 32'h2 | (way << 8));
      id = send(OP_QUERY, 0, line);
      wait_quiet();
      id_query = send(OP_QUERY, 1, line);
      gap(2);
      id = send(OP_QUERY, 3, other);
      wait_quiet();
      if (answered(id_query) && !(response_word(id_query)[RSP_ERROR] && !response_word(id_query)[RSP_HIT]))
        fail($sformatf("query of an uncorrectable way: %h", response_word(id_query)));
      expect_response(id_query, 0, "query of an uncorrectable way");
      expect_response(id, 0, "lookup 3 cycles behind an uncorrectable way");
    end
    check_counts();
    run_ecc_every_bit();
  endtask

  // Faults planted in the SRAM models reach every decoder bit that INJECT cannot.
  task automatic run_ecc_every_bit();
    int id;
    logic [34:0] lines [4][8];
    sf_ref_model_pkg::fault_t fault;
    logic [31:0] meta_pairs [4] = '{32'h0001_8000, 32'h0003_0000, 32'h0018_0000, 32'h0060_0000};

    // one flipped bit in each way's tag word, every bit position in every bank
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        lines[bank][i] = key_of(make_line(bank, 180 + bank, 25'h15A_C3C0 + 8 * bank + i));
        id = send(OP_READ_SHARED, 1 + bank, {lines[bank][i], 5'd0});
      end
    wait_quiet();
    for (int position = 0; position < 32; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 8; i++)
          plant_tag_flips(lines[bank][i], model.way_of(lines[bank][i]), 32'h1 << ((position + i) % 32));
        id = send(OP_QUERY, 0, {lines[bank][0], 5'd0});
      end
      wait_quiet();
      expect_planted_taken($sformatf("tag bit %0d", position));
      fault = '{tag_singles: 8, tag_doubles: 0, presence_flip: 0, meta_single: 0, meta_double: 0, way: 0};
      for (int bank = 0; bank < 4; bank++)
        model.planted(bank, 180 + bank, fault);
      for (int i = 0; i < 8; i++)
        for (int bank = 0; bank < 4; bank++)
          id = send(OP_QUERY, 8 + i, {lines[bank][i], 5'd0});
      wait_quiet();
    end
    check_counts();

    // two flipped bits in every way at once
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 8; i++)
        plant_tag_flips(lines[bank][i], model.way_of(lines[bank][i]), 32'h3 << (3 * i + bank));
      id = send(OP_QUERY, 0, {lines[bank][0], 5'd0});
    end
    wait_quiet();
    expect_planted_taken("tag double errors");
    fault = '{tag_singles: 0, tag_doubles: 8'hFF, presence_flip: 0, meta_single: 0, meta_double: 0, way: 0};
    for (int bank = 0; bank < 4; bank++)
      model.planted(bank, 180 + bank, fault);
    for (int bank = 0; bank < 4; bank++) begin
      id = send(OP_QUERY, 2, {lines[bank][3], 5'd0});
      wait_quiet();
      if (answered(id) && !(response_word(id)[RSP_ERROR] && !response_word(id)[RSP_HIT]))
        fail($sformatf("query of a set with every way uncorrectable: %h", response_word(id)));
      id = send(OP_READ_SHARED, 9, {lines[bank][5], 5'd0});
      wait_quiet();
      expect_response(id, 1, "read of a line lost to a double error");
    end
    check_counts();

    // one flipped bit of the stash word, then a miss that must allocate
    for (int position = 15; position < 23; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        plant_meta_flips(184 + bank, 32'h1 << position);
        id = send(OP_QUERY, 0, make_line(bank, 184 + bank, 25'h0C3_5A00));
        wait_quiet();
      end
      expect_planted_taken($sformatf("meta bit %0d", position));
      fault = '{tag_singles: 0, tag_doubles: 0, presence_flip: 0, meta_single: 1, meta_double: 0, way: 0};
      for (int bank = 0; bank < 4; bank++) begin
        model.planted(bank, 184 + bank, fault);
        id = send(OP_READ_SHARED, 3, make_line(bank, 184 + bank, 25'h0C3_5A10 + position));
        wait_quiet();
        expect_response(id, 0, $sformatf("miss after stash bit %0d flipped in bank %0d", position, bank));
      end
    end

    // two flipped bits of the stash word, the lost bit left alone because LOST_SETS counts a stored 0 that is set
    for (int bank = 0; bank < 4; bank++) begin
      plant_meta_flips(188 + bank, meta_pairs[bank]);
      id = send(OP_QUERY, 0, make_line(bank, 188 + bank, 25'h0C3_5A00));
      wait_quiet();
    end
    expect_planted_taken("meta double errors");
    fault = '{tag_singles: 0, tag_doubles: 0, presence_flip: 0, meta_single: 0, meta_double: 1, way: 0};
    for (int bank = 0; bank < 4; bank++) begin
      model.planted(bank, 188 + bank, fault);
      id = send(OP_READ_SHARED, 3, make_line(bank, 188 + bank, 25'h0C3_5A20));
      wait_quiet();
      expect_response(id, 1, "miss after a double stash error");
    end
  endtask

  // rst_n falls at several points of the cycle with req_valid and reg_req high
  task automatic run_reset_phases();
    real phases[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    logic [31:0] value;
    int id;
    foreach (phases[p]) begin
      longint released;
      pool_sets = 4;
      pool_tags = 12;
      generate_mode = 1;
      generate_left = 1000000;
      wait_cycles(40 + p);
      fork
        begin
          reg_read(12'h000, value);
          if (value !== SLICE_ID_CODE)
            fail($sformatf("ID read across reset gave %h", value));
        end
        begin
          @(posedge clk);
          #(period_ns * phases[p]);
          if (!(reg_req && req_valid))
            fail($sformatf("reset at phase %0.1f: reg_req %0d req_valid %0d when rst_n fell", phases[p], reg_req, req_valid));
          rst_n = 0;
          wait_cycles(3);
          @(negedge clk);
          rst_n = 1;
        end
      join
      released = cycle;
      wait_ready();
      @(posedge clk);
      if (accepted_count == 0)
        fail("no request accepted in the first cycle req_ready was high");
      wait_cycles(100);
      generate_mode = 0;
      wait_quiet();
      expect_reg(12'h00C, accepted_count, "REQUESTS after reset");
      expect_reg(12'h010, response_count, "RESPONSES after reset");
    end
  endtask

  // reset in mid-discovery; old answers arrive late and must be dropped
  task automatic run_reset_traffic();
    int id;
    int baseline;
    int first_id;
    int delivered;
    generate_mode = 1;
    generate_left = 3000;
    snoop_stall_mode = 1;
    for (int i = 0; i < 3; i++)
      prime_set(i, 12, 100, 1, 1);
    mesh.min_delay = 200;
    mesh.max_delay = 400;
    baseline = discovery_count;
    for (int i = 0; i < 3; i++)
      id = send(OP_READ_SHARED, 9, make_line(i, 12, 100));
    wait_discoveries(baseline + 3);
    wait_cycles(20);
    keep_late_answers = 1;
    first_id = send(OP_READ_UNIQUE, 2, make_line(0, 12, 100));
    apply_reset(3);
    keep_late_answers = 0;
    snoop_stall_mode = 0;
    generate_mode = 0;
    mesh.min_delay = 2;
    mesh.max_delay = 12;

    // the first request goes in the first cycle req_ready is high
    wait_ready();
    wait_cycles(2);
    if (accepted_at(first_id) < 0 || accepted_count == 0)
      fail("request waiting across reset was not accepted");
    wait_quiet();
    delivered = mesh.held();
    $display("%0d answers from before the reset", delivered);
    mesh.release_all(cycle);
    wait_quiet();
    expect_reg(12'h508, delivered, "DROPPED_ANSWERS");

    // a stale answer to a busy tracker with another set is dropped too
    prime_set(1, 13, 100, 1, 1);
    mesh.hold_line(key_of(make_line(1, 13, 100)));
    id = send(OP_READ_SHARED, 9, make_line(1, 13, 100));
    wait_discovery_of(key_of(make_line(1, 13, 100)), 0);
    mesh.add_raw({11'h0, 1'b0, 1'b1, 4'd1, 8'd200, 2'd1, 5'(discovery_tracker(key_of(make_line(1, 13, 100))))}, cycle + 2);
    wait_cycles(20);
    mesh.release_line(key_of(make_line(1, 13, 100)), cycle);
    wait_quiet();
    expect_reg(12'h508, delivered + 1, "DROPPED_ANSWERS after a stale echo");

    generate_mode = 1;
    generate_left = 1500;
    wait_quiet();
    generate_mode = 0;
    check_counts();
  endtask

  task automatic run_credits();
    int id;
    int first_id;
    int ids[$];
    logic [39:0] line_first;
    logic [39:0] line_second;
    logic [31:0] value;
    int busy_peak;

    // fill the tracker table with discoveries
    for (int i = 0; i < 32; i++)
      prime_set(i % 4, 110 + i / 4, 100, 1, 1);
    mesh.hold_everything = 1;
    for (int i = 0; i < 32; i++)
      id = send(OP_READ_SHARED, 5, make_line(i % 4, 110 + i / 4, 300));
    wait_cycles(120);
    reg_read(12'h50C, value);
    busy_peak = value[4:0];
    $display("%0d trackers busy with every answer held, %0d discoveries still waiting at the port", busy_peak,
             script.size() + have_current);
    if (busy_peak < 16)
      fail($sformatf("only %0d trackers busy with 32 discoveries offered", busy_peak));
    if (script.size() == 0 && !have_current)
      fail("all 32 discoveries accepted with every answer held");
    for (int i = 0; i < 8; i++)
      id = send(OP_QUERY, i, make_line(i % 4, 200, 1));
    mesh.release_all(cycle);
    wait_quiet();

    // one discovery whose hold list fills
    prime_set(0, 150, 100, 1, 1);
    mesh.hold_line(key_of(make_line(0, 150, 100)));
    first_id = send(OP_READ_SHARED, 9, make_line(0, 150, 100));
    for (int i = 0; i < 40; i++)
      id = send(i < 16 ? OP_READ_SHARED : OP_QUERY, i % 16, make_line(0, 150, 100));
    wait_cycles(200);
    reg_read(12'h50C, value);
    $display("hold list: BUSY %h", value);
    if (value[12:8] == 0)
      fail("no requests held behind the discovery");
    mesh.release_line(key_of(make_line(0, 150, 100)), cycle);
    wait_quiet();

    // a second list starts in the last entries and reinstalls while the first still holds the rest
    prime_set(1, 151, 100, 1, 1);
    prime_set(2, 152, 100, 1, 1);
    line_first = make_line(1, 151, 100);
    line_second = make_line(2, 152, 100);
    mesh.hold_line(key_of(line_first));
    mesh.hold_line(key_of(line_second));
    id = send(OP_READ_SHARED, 9, line_first);
    wait_discovery_of(key_of(line_first), 0);
    for (int i = 0; i < 27; i++)
      id = send(i % 2 == 0 ? OP_QUERY : OP_READ_SHARED, i % 16, line_first);
    wait_cycles(80);
    id = send(OP_READ_SHARED, 9, line_second);
    wait_discovery_of(key_of(line_second), 0);
    ids.delete();
    ids.push_back(send(OP_QUERY, 3, line_second));
    ids.push_back(send(OP_READ_SHARED, 4, line_second));
    wait_cycles(40);
    reg_read(12'h50C, value);
    if (value[13:8] != 29)
      fail($sformatf("BUSY %h with 29 requests held", value));
    mesh.release_line(key_of(line_second), cycle);
    wait_discovery_of(key_of(line_second), 1);
    for (int i = 0; i < 3; i++)
      id = send(OP_QUERY, 12 + i, line_first);
    wait_cycles(120);
    foreach (ids[i])
      expect_response(ids[i], 1, "request held behind the second list's reinstall");
    mesh.release_line(key_of(line_first), cycle);
    wait_quiet();

    // the slice keeps moving
    generate_mode = 1;
    generate_left = 600;
    wait_quiet();
    generate_mode = 0;
    check_counts();
  endtask

  task automatic run_random(int stalls);
    logic [31:0] value;
    reg_write_word(12'h004, 32'(pick(32)));
    pool_sets = 3;
    pool_tags = 12;
    reserved_percent = 0;
    snoop_stall_mode = stalls;
    generate_mode = 1;
    generate_left = 12000;
    fork
      begin
        while (generate_left > 0) begin
          reg_read(12'h000 + 12'h100 * pick(6) + 4 * pick(8), value);
          reg_read(12'h000, value);
          if (value !== SLICE_ID_CODE)
            fail($sformatf("ID reads %h during traffic", value));
          wait_cycles(pick(20));
        end
      end
      wait_quiet(200000);
    join
    snoop_stall_mode = 0;
    generate_mode = 0;
    wait_quiet();
    check_counts();
  endtask

  task automatic run_workload();
    int unsigned figure;
    pool_tags = 4;
    reserved_percent = 0;
    workload_index = 0;
    generate_mode = 2;
    generate_left = 24000;
    window_start = cycle + 2000;
    window_end = window_start + 20000;
    window_accepted = 0;
    wait_quiet(60000);
    generate_mode = 0;
    figure = window_accepted / 20;
    $display("cycles with req_valid and not req_ready %0d, without req_valid %0d", valid_waiting, valid_idle);
    foreach (window_stalls[i])
      $display("  req_ready low in the window at cycle %0d (%0d after reset)", window_stalls[i], window_stalls[i] - ready_cycle);
    $display("FIGURE requests_per_1000_cycles %0d", figure);
    if (figure < 1000)
      fail($sformatf("round-robin throughput %0d per 1000 cycles", figure));
    check_counts();
  endtask

  // COUNTERS AGAINST THE BENCH
  task automatic check_counts();
    logic [31:0] value;
    wait_quiet();
    expect_reg(12'h00C, accepted_count, "REQUESTS");
    expect_reg(12'h010, response_count, "RESPONSES");

    // discovery counters, read twice an odd number of cycles apart
    for (int pass = 0; pass < 2; pass++) begin
      expect_reg(12'h500, discovery_count, "DISCOVERIES");
      expect_reg(12'h504, back_invalidation_count, "BACK_INVALIDATIONS");
      expect_reg(12'h508, dropped_count, "DROPPED_ANSWERS");
      reg_read(12'h50C, value);
      if (value[13:8] != 0 || value[4:0] != 0)
        fail($sformatf("BUSY %h with nothing in flight", value));
      reg_read(12'h510, value);
      if (value > discovery_count)
        fail($sformatf("CANCELLED_REINSTALLS %0d with %0d discoveries", value, discovery_count));

      // Every discovered response is a reinstall or a replay, and each discovery has one reinstall.
      reg_read(12'h514, value);
      if (value > discovered_count || value + discovery_count < discovered_count)
        fail($sformatf("REPLAYS %0d with %0d discovered responses and %0d discoveries", value, discovered_count,
                       discovery_count));
      wait_cycles(2);
    end
    reg_read(12'h008, value);
    if (value[15:8] != 0 || !value[0])
      fail($sformatf("STATUS %h with nothing in flight", value));
    for (int bank = 0; bank < 4; bank++) begin
      if (model.bank_certain(bank))
        expect_reg(12'h100 * (bank + 1) + 12'h10, model.saturations[bank], $sformatf("bank %0d SATURATIONS", bank));
      expect_reg(12'h100 * (bank + 1) + 12'h00, model.corrected[bank], $sformatf("bank %0d CORRECTED", bank));
      expect_reg(12'h100 * (bank + 1) + 12'h04, model.uncorrectable[bank], $sformatf("bank %0d UNCORRECTABLE", bank));
      expect_reg(12'h100 * (bank + 1) + 12'h08, model.parity[bank], $sformatf("bank %0d PARITY", bank));
      expect_reg(12'h100 * (bank + 1) + 12'h0C, model.meta_errors[bank], $sformatf("bank %0d META_ERRORS", bank));
      expect_reg(12'h100 * (bank + 1) + 12'h1C, model.lost_sets[bank], $sformatf("bank %0d LOST_SETS", bank));
    end
    foreach (back_invalidations[i])
      if ((!back_invalidations[i].seen && back_invalidations[i].certain) ||
          (!back_invalidations[i].predicted && model.is_certain(back_invalidations[i].line)))
        fail($sformatf("back-invalidation of line %h: %s", back_invalidations[i].line,
                       back_invalidations[i].seen ? "not predicted by the model" : "never sent"));
  endtask

  task automatic finish_run();
    $display("run %s: %0d responses checked, %0d discoveries, %0d back-invalidations, %0d cycles",
             test_name, total_responses, total_discoveries, total_back_invalidations, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ops";
    if (!$value$plusargs("trace_set=%d", trace_set))
      trace_set = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    clusters = new();
    model = new();
    mesh = new(clusters, seed);
    if ($test$plusargs("unordered_snoops"))
      mesh.ordered = 0;
    cycle = 0;
    errors = 0;
    next_id = 0;
    have_current = 0;
    idle_left = 0;
    generate_mode = 0;
    generate_left = 0;
    pool_sets = 4;
    pool_tags = 12;
    reserved_percent = 0;
    snoop_stall_mode = 0;
    slice_id = 0;
    keep_late_answers = 0;
    reset_seen = 0;
    window_start = 0;
    window_end = 0;
    window_accepted = 0;
    last_response = 0;
    stale_delivered = 0;
    dropped_count = 0;
    discovered_count = 0;
    total_responses = 0;
    serial_count = 0;
    valid_waiting = 0;
    valid_idle = 0;
    total_discoveries = 0;
    total_back_invalidations = 0;
    req_valid = 0;
    req_data = 0;
    snoop_ready = 0;
    snoop_rsp_valid = 0;
    snoop_rsp_data = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_n = 0;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    ready_cycle = cycle;

    case (test_name)
      "ops": run_ops();
      "collisions": run_collisions();
      "discovery": run_discovery();
      "back_invalidation": run_back_invalidation();
      "ecc": run_ecc();
      "reset_phases": run_reset_phases();
      "reset_traffic": run_reset_traffic();
      "credits": run_credits();
      "random": run_random(0);
      "random_stalls": run_random(1);
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_counts();
    if (outstanding.size() != 0)
      fail($sformatf("%0d requests never answered", outstanding.size()));
    finish_run();
  end

endmodule
