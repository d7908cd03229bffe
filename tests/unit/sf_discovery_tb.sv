// Unit testbench for the discovery partition, driven as the top would drive it.

module sf_discovery_tb;
  import sf_pkg::*;

  localparam int ENTRIES = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rg_req = 1'b0;
  logic [7:0]  rg_addr = '0;
  logic        rg_ack;
  logic [31:0] rg_rdata;
  logic        sm_valid = 1'b0;
  logic [34:0] sm_line = '0;
  logic [1:0]  sm_source = '0;
  logic [4:0]  sm_tracker = '0;
  logic        mt_discovery;
  logic [4:0]  mt_tracker;
  logic [15:0] mt_pending;
  logic        nt_valid = 1'b0;
  logic [2:0]  nt_notice = '0;
  logic [1:0]  nt_source = '0;
  logic [34:0] nt_line = '0;
  logic [15:0] nt_targets = '0;
  logic [4:0]  nt_tracker = '0;
  logic [2:0]  nt_op = '0;
  logic [3:0]  nt_cluster = '0;
  logic [11:0] nt_id = '0;
  logic        dq_valid;
  logic [1:0]  dq_source;
  logic [2:0]  dq_op;
  logic [3:0]  dq_cluster;
  logic [11:0] dq_id;
  logic [34:0] dq_line;
  logic [4:0]  dq_tracker;
  logic [15:0] dq_presence;
  logic        dq_owned;
  logic        dq_ready = 1'b0;
  logic [4:0]  free_trackers;
  logic [5:0]  free_holds;
  logic        snoop_valid;
  logic        snoop_ready = 1'b1;
  logic [63:0] snoop_data;
  logic        snoop_rsp_valid = 1'b0;
  logic [31:0] snoop_rsp_data = '0;
  logic [7:0]  scan_out;

  int failures = 0;

  always #5 clk = ~clk;

  sf_discovery dut (
    .clk(clk), .rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .rg_req(rg_req), .rg_write(1'b0), .rg_addr(rg_addr), .rg_wdata(32'd0), .rg_ack(rg_ack), .rg_rdata(rg_rdata),
    .sm_valid(sm_valid), .sm_line(sm_line), .sm_source(sm_source), .sm_tracker(sm_tracker),
    .mt_discovery(mt_discovery), .mt_tracker(mt_tracker), .mt_pending(mt_pending),
    .nt_valid(nt_valid), .nt_notice(nt_notice), .nt_source(nt_source), .nt_line(nt_line), .nt_targets(nt_targets), .nt_tracker(nt_tracker),
    .nt_op(nt_op), .nt_cluster(nt_cluster), .nt_id(nt_id),
    .dq_valid(dq_valid), .dq_source(dq_source), .dq_op(dq_op), .dq_cluster(dq_cluster), .dq_id(dq_id), .dq_line(dq_line),
    .dq_tracker(dq_tracker), .dq_presence(dq_presence), .dq_owned(dq_owned), .dq_ready(dq_ready),
    .free_trackers(free_trackers), .free_holds(free_holds),
    .snoop_valid(snoop_valid), .snoop_ready(snoop_ready), .snoop_data(snoop_data), .slice_id(5'd19),
    .snoop_rsp_valid(snoop_rsp_valid), .snoop_rsp_data(snoop_rsp_data)
  );

  // CHECK
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $error("FAIL %s at %0t", what, $time);
    end
  endtask

  // SNOOP SINK
  logic [63:0] snoops[$];

  always @(posedge clk) begin
    if (rst_n && snoop_valid && snoop_ready) begin
      snoops.push_back(snoop_data);
    end
  end

  // DRIVERS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic notice(input logic [2:0] code, input logic [1:0] source, input logic [34:0] line, input logic [15:0] targets,
                        input logic [4:0] tracker, input logic [2:0] op, input logic [3:0] cluster, input logic [11:0] id);
    @(negedge clk);
    nt_valid = 1'b1;
    nt_notice = code;
    nt_source = source;
    nt_line = line;
    nt_targets = targets;
    nt_tracker = tracker;
    nt_op = op;
    nt_cluster = cluster;
    nt_id = id;
    @(negedge clk);
    nt_valid = 1'b0;
  endtask

  task automatic answer(input logic [4:0] tracker, input logic [34:0] line, input int cluster, input bit held, input bit owned);
    @(negedge clk);
    snoop_rsp_valid = 1'b1;
    snoop_rsp_data = '0;
    snoop_rsp_data[4:0] = tracker;
    snoop_rsp_data[14:5] = line[9:0];
    snoop_rsp_data[18:15] = 4'(cluster);
    snoop_rsp_data[19] = held;
    snoop_rsp_data[20] = owned;
    @(negedge clk);
    snoop_rsp_valid = 1'b0;
  endtask

  // Steers one lookup and returns the match registered two edges later.
  task automatic steer(input logic [34:0] line, input logic [1:0] source, input logic [4:0] tracker,
                       output logic discovery, output logic [4:0] hit, output logic [15:0] pending);
    @(negedge clk);
    sm_valid = 1'b1;
    sm_line = line;
    sm_source = source;
    sm_tracker = tracker;
    @(negedge clk);
    sm_valid = 1'b0;
    @(negedge clk);
    discovery = mt_discovery;
    hit = mt_tracker;
    pending = mt_pending;
  endtask

  // Waits for a lookup on the dq port and takes it.
  task automatic take(output logic [1:0] source, output logic [11:0] id, output logic [34:0] line,
                      output logic [4:0] tracker, output logic [15:0] presence, output logic owned);
    int waited;
    waited = 0;
    while (!dq_valid && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check(dq_valid, "dq lookup offered");
    source = dq_source;
    id = dq_id;
    line = dq_line;
    tracker = dq_tracker;
    presence = dq_presence;
    owned = dq_owned;
    dq_ready = 1'b1;
    @(negedge clk);
    dq_ready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    rg_req = 1'b1;
    rg_addr = address;
    while (!rg_ack) @(negedge clk);
    value = rg_rdata;
    rg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_snoop(input logic [34:0] line, input logic [15:0] targets, input bit kind, output logic [4:0] tracker);
    logic [63:0] word;
    int waited;
    waited = 0;
    while (snoops.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(snoops.size() != 0, "snoop message sent");
    word = snoops.size() != 0 ? snoops.pop_front() : '0;
    check(word[39:0] == {line, 5'd19}, "snoop line and slice");
    check(word[55:40] == targets, "snoop targets");
    check(word[56] == kind, "snoop kind");
    check(word[63:62] == 2'b00, "snoop reserved bits");
    tracker = word[61:57];
  endtask

  // SCENARIOS
  localparam logic [34:0] LINE_A = 35'h1_2345_6789;
  localparam logic [34:0] LINE_B = 35'h0_0BAD_F00D;
  localparam logic [34:0] LINE_D = 35'h3_0000_0155;
  localparam logic [34:0] LINE_E = 35'h2_4680_0ACE;
  localparam logic [34:0] LINE_F = 35'h5_1357_0ACE;
  localparam int STALLED = 10;

  logic        discovery;
  logic [4:0]  hit;
  logic [15:0] pending;
  logic [1:0]  source;
  logic [11:0] id;
  logic [34:0] line;
  logic [4:0]  tracker;
  logic [15:0] presence;
  logic        owned;
  logic [4:0]  tracker_a;
  logic [4:0]  tracker_b;
  logic [4:0]  tracker_d;
  logic [31:0] value;
  logic        window[10];
  logic [4:0]  tracker_e;
  logic [4:0]  tracker_f;
  logic [4:0]  stalled[STALLED];

  initial begin
    cycles(4);
    rst_n = 1'b1;
    cycles(3);

    // CREDITS AFTER RESET
    check(free_trackers == 5'(ENTRIES) && free_holds == 6'd32, "credits after reset");
    check(!snoop_valid && !dq_valid && !mt_discovery && scan_out == 8'd0, "outputs idle after reset");

    // DISCOVERY
    notice(NOTICE_DISCOVER, SRC_REQUEST, LINE_A, 16'h0, 5'd0, OP_READ_UNIQUE, 4'd3, 12'h101);
    expect_snoop(LINE_A, 16'hFFFF, 1'b0, tracker_a);
    check(free_trackers == 5'(ENTRIES - 1), "tracker taken by a discovery");
    steer(LINE_A, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(discovery && hit == tracker_a && pending == 16'h0, "request matches the discovery");
    steer(LINE_A, SRC_REINSTALL, tracker_a, discovery, hit, pending);
    check(!discovery, "own reinstall does not match");
    steer(LINE_A ^ 35'h400, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(!discovery, "other tag does not match");

    // PARKS BEFORE THE REINSTALL
    notice(NOTICE_PARK, SRC_REQUEST, LINE_A, 16'h0, tracker_a, OP_READ_SHARED, 4'd6, 12'h201);
    notice(NOTICE_PARK, SRC_REQUEST, LINE_A, 16'h0, 5'd0, OP_QUERY, 4'd7, 12'h202);
    notice(NOTICE_DISCOVER, SRC_REQUEST, LINE_A, 16'h0, 5'd0, OP_READ_SHARED, 4'd8, 12'h203);
    cycles(3);
    check(free_holds == 6'd29 && free_trackers == 5'(ENTRIES - 1) && snoops.size() == 0, "parks and a second discover are held");
    read_register(8'h0C, value);
    check(value[4:0] == 5'd1 && value[13:8] == 6'd3, "busy register");

    // ANSWERS
    for (int c = 0; c < 16; c++) begin
      check(!dq_valid, "no reinstall before the last answer");
      answer(tracker_a, LINE_A, c, c == 2 || c == 5, c == 5);
    end
    take(source, id, line, tracker, presence, owned);
    check(source == SRC_REINSTALL && id == 12'h101 && line == LINE_A && tracker == tracker_a, "reinstall lookup");
    check(presence == 16'h0024 && owned && dq_op == OP_READ_UNIQUE && dq_cluster == 4'd3, "reinstall presence");
    answer(tracker_a, LINE_A, 2, 1'b1, 1'b0);

    // WINDOW
    fork
      notice(NOTICE_REINSTALL_DONE, SRC_REINSTALL, LINE_A, 16'h0, tracker_a, OP_READ_UNIQUE, 4'd3, 12'h101);
      begin
        @(negedge clk);
        for (int j = 0; j < 10; j++) begin
          sm_valid = 1'b1;
          sm_line = LINE_A;
          sm_source = SRC_REQUEST;
          @(negedge clk);
          if (j > 0) window[j-1] = mt_discovery;
        end
        sm_valid = 1'b0;
        @(negedge clk);
        window[9] = mt_discovery;
      end
    join
    for (int j = 0; j < 10; j++) begin
      check(window[j], $sformatf("held tracker still matches %0d", j));
    end

    // REPLAYS IN ARRIVAL ORDER
    for (int r = 0; r < 3; r++) begin
      take(source, id, line, tracker, presence, owned);
      check(source == SRC_REPLAY && id == 12'h201 + 12'(r) && line == LINE_A && tracker == tracker_a && presence == 0, $sformatf("replay %0d", r));
      cycles(4);
      check(!dq_valid, "one lookup at a time");
      notice(NOTICE_REPLAY_DONE, SRC_REPLAY, LINE_A, 16'h0, tracker_a, 3'd0, 4'd0, id);
    end
    cycles(3);
    check(free_trackers == 5'(ENTRIES - 1) && free_holds == 6'd32, "tracker open through the window after its last replay");
    cycles(6);
    check(free_trackers == 5'(ENTRIES) && free_holds == 6'd32, "tracker and holds free after replays");

    // BACK-INVALIDATION
    notice(NOTICE_BACK_INVALIDATE, SRC_REQUEST, LINE_B, 16'h0092, 5'd0, OP_READ_SHARED, 4'd0, 12'h300);
    expect_snoop(LINE_B, 16'h0092, 1'b1, tracker_b);
    steer(LINE_B, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(!discovery && pending == 16'h0092, "pending targets");
    answer(tracker_b, LINE_B, 4, 1'b0, 1'b0);
    steer(LINE_B, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(!discovery && pending == 16'h0082, "pending after one answer");

    // STALE ANSWERS
    answer(tracker_b, LINE_B, 9, 1'b0, 1'b0);
    answer(tracker_b, LINE_B, 4, 1'b0, 1'b0);
    answer(tracker_b, LINE_B ^ 35'h4, 1, 1'b0, 1'b0);
    answer(5'd17, LINE_B, 1, 1'b0, 1'b0);
    steer(LINE_B, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(pending == 16'h0082, "stale answers change nothing");
    answer(tracker_b, LINE_B, 1, 1'b0, 1'b0);
    answer(tracker_b, LINE_B, 7, 1'b0, 1'b0);
    cycles(3);
    steer(LINE_B, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(pending == 16'h0 && free_trackers == 5'(ENTRIES), "back-invalidation done");

    // PARK ON A CLOSED TRACKER
    notice(NOTICE_PARK, SRC_REQUEST, LINE_D, 16'h0, tracker_a, OP_READ_SHARED, 4'd11, 12'h401);
    take(source, id, line, tracker_d, presence, owned);
    check(source == SRC_REPLAY && id == 12'h401 && line == LINE_D && tracker_d < 5'(ENTRIES), "closed-tracker park replays at once");

    // REPLAY THAT DISCOVERS REUSES ITS TRACKER
    notice(NOTICE_DISCOVER, SRC_REPLAY, LINE_D, 16'h0, tracker_d, OP_READ_SHARED, 4'd11, 12'h401);
    expect_snoop(LINE_D, 16'hFFFF, 1'b0, tracker);
    check(tracker == tracker_d && free_trackers == 5'(ENTRIES - 1), "discovery reuses the replay tracker");
    for (int c = 0; c < 16; c++) begin
      answer(tracker_d, LINE_D, c, 1'b0, 1'b0);
    end
    take(source, id, line, tracker, presence, owned);
    check(source == SRC_REINSTALL && id == 12'h401 && presence == 0 && !owned, "reinstall after rediscovery");
    notice(NOTICE_REINSTALL_CANCELLED, SRC_REINSTALL, LINE_D, 16'h0, tracker_d, OP_READ_SHARED, 4'd11, 12'h401);
    cycles(10);
    check(free_trackers == 5'(ENTRIES), "tracker closes after an empty window");

    // REINSTALL DONE WITH A SHARED VICTIM
    notice(NOTICE_DISCOVER, SRC_REQUEST, LINE_E, 16'h0, 5'd0, OP_READ_SHARED, 4'd12, 12'h601);
    expect_snoop(LINE_E, 16'hFFFF, 1'b0, tracker_e);
    for (int c = 0; c < 16; c++) begin
      answer(tracker_e, LINE_E, c, c == 1, 1'b0);
    end
    take(source, id, line, tracker, presence, owned);
    check(source == SRC_REINSTALL && id == 12'h601 && tracker == tracker_e && presence == 16'h0002, "reinstall of the second discovery");
    notice(NOTICE_REINSTALL_DONE, SRC_REINSTALL, LINE_F, 16'h0030, tracker_e, OP_READ_SHARED, 4'd12, 12'h601);
    expect_snoop(LINE_F, 16'h0030, 1'b1, tracker_f);
    check(tracker_f != tracker_e && free_trackers == 5'(ENTRIES - 2), "victim back-invalidation takes a second tracker");
    steer(LINE_F, SRC_REQUEST, 5'd0, discovery, hit, pending);
    check(!discovery && pending == 16'h0030, "victim targets pending");
    answer(tracker_f, LINE_F, 4, 1'b0, 1'b0);
    answer(tracker_f, LINE_F, 5, 1'b0, 1'b0);
    cycles(12);
    check(free_trackers == 5'(ENTRIES) && !dq_valid, "both trackers close");

    // SNOOP STALL
    snoop_ready = 1'b0;
    for (int k = 0; k < STALLED; k++) begin
      notice(NOTICE_BACK_INVALIDATE, SRC_REQUEST, LINE_B + 35'(k << 12), 16'h0003, 5'd0, OP_READ_SHARED, 4'd0, 12'h500);
    end
    cycles(3);
    check(snoop_valid && free_trackers == 5'(ENTRIES - STALLED), "queue fills under a stall");
    value = snoop_data[31:0];
    cycles(5);
    check(snoop_valid && snoop_data[31:0] == value && snoops.size() == 0, "message held under a stall");
    snoop_ready = 1'b1;
    for (int k = 0; k < STALLED; k++) begin
      expect_snoop(LINE_B + 35'(k << 12), 16'h0003, 1'b1, stalled[k]);
    end
    cycles(2);
    check(!snoop_valid && snoops.size() == 0, "queue empty after the stall");
    for (int k = 0; k < STALLED; k++) begin
      answer(stalled[k], LINE_B + 35'(k << 12), 0, 1'b0, 1'b0);
      answer(stalled[k], LINE_B + 35'(k << 12), 1, 1'b0, 1'b0);
    end
    cycles(3);
    check(free_trackers == 5'(ENTRIES), "stalled trackers free");

    // COUNTERS
    read_register(8'h00, value);
    check(value == 32'd3, "DISCOVERIES");
    read_register(8'h04, value);
    check(value == 32'(2 + STALLED), "BACK_INVALIDATIONS");
    read_register(8'h08, value);
    check(value == 32'd5, "DROPPED_ANSWERS");
    read_register(8'h10, value);
    check(value == 32'd1, "CANCELLED_REINSTALLS");
    read_register(8'h14, value);
    check(value == 32'd4, "REPLAYS");
    read_register(8'h40, value);
    check(value == 32'd0, "unmapped offset");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
