// Directed unit testbench of one bank partition.
module sf_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rg_req = 1'b0;
  logic rg_write = 1'b0;
  logic [7:0] rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic rg_ack;
  logic [31:0] rg_rdata;
  logic lk_valid = 1'b0;
  logic [1:0] lk_source = '0;
  logic [2:0] lk_op = '0;
  logic [3:0] lk_cluster = '0;
  logic [ID_BITS-1:0] lk_id = '0;
  logic [SET_BITS-1:0] lk_set = '0;
  logic [TAG_BITS-1:0] lk_tag = '0;
  logic [TRACKER_BITS-1:0] lk_tracker = '0;
  logic [CLUSTERS-1:0] lk_presence = '0;
  logic lk_owned = 1'b0;
  logic [1:0][21:0] match_pipe = '0;  // {discovery, tracker, pending}
  logic [21:0] match_next = '0;
  logic rs_valid;
  logic rs_respond;
  logic [47:0] rs_rsp;
  logic [2:0] rs_notice;
  logic [1:0] rs_source;
  logic [KEY_BITS-1:0] rs_line;
  logic [CLUSTERS-1:0] rs_targets;
  logic [TRACKER_BITS-1:0] rs_tracker;
  logic [2:0] rs_op;
  logic [3:0] rs_cluster;
  logic [ID_BITS-1:0] rs_id;
  logic init_done;
  logic [3:0] scan_out;

  typedef struct {
    logic respond;
    logic [47:0] rsp;
    logic [2:0] notice;
    logic [1:0] source;
    logic [KEY_BITS-1:0] line;
    logic [CLUSTERS-1:0] targets;
    logic [TRACKER_BITS-1:0] tracker;
  } result_t;

  result_t results[$];
  result_t r;
  int failures = 0;
  int checks = 0;
  logic [31:0] value;

  always #5 clk = !clk;

  sf_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .bank_id(2'd1),
    .rg_req(rg_req),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack),
    .rg_rdata(rg_rdata),
    .lk_valid(lk_valid),
    .lk_source(lk_source),
    .lk_op(lk_op),
    .lk_cluster(lk_cluster),
    .lk_id(lk_id),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_tracker(lk_tracker),
    .lk_presence(lk_presence),
    .lk_owned(lk_owned),
    .mt_discovery(match_pipe[1][21]),
    .mt_tracker(match_pipe[1][20:16]),
    .mt_pending(match_pipe[1][15:0]),
    .rs_valid(rs_valid),
    .rs_respond(rs_respond),
    .rs_rsp(rs_rsp),
    .rs_notice(rs_notice),
    .rs_source(rs_source),
    .rs_line(rs_line),
    .rs_targets(rs_targets),
    .rs_tracker(rs_tracker),
    .rs_op(rs_op),
    .rs_cluster(rs_cluster),
    .rs_id(rs_id),
    .init_done(init_done)
  );

  // MATCH AND RESULT CAPTURE
  // The discovery match reaches the bank two cycles after its lookup.
  always @(posedge clk) begin
    match_pipe <= {match_pipe[0], lk_valid ? match_next : 22'd0};
    if (rs_valid) begin
      results.push_back('{rs_respond, rs_rsp, rs_notice, rs_source, rs_line, rs_targets, rs_tracker});
    end
  end

  // STIMULUS
  task automatic issue(input logic [1:0] source, input logic [2:0] op, input logic [3:0] cluster,
                       input logic [7:0] set, input logic [24:0] tag,
                       input logic [15:0] presence = '0, input logic owned = 1'b0,
                       input logic [4:0] tracker = '0, input logic discovery = 1'b0,
                       input logic [15:0] pending = '0);
    @(negedge clk);
    lk_valid = 1'b1;
    lk_source = source;
    lk_op = op;
    lk_cluster = cluster;
    lk_id = lk_id + 1'b1;
    lk_set = set;
    lk_tag = tag;
    lk_presence = presence;
    lk_owned = owned;
    lk_tracker = tracker;
    match_next = {discovery, tracker, pending};
  endtask

  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      lk_valid = 1'b0;
    end
  endtask

  task automatic request(input logic [2:0] op, input logic [3:0] cluster, input logic [7:0] set,
                         input logic [24:0] tag);
    issue(SRC_REQUEST, op, cluster, set, tag);
  endtask

  task automatic settle();
    idle(8);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    rg_req = 1'b1;
    rg_write = write;
    rg_addr = address;
    rg_wdata = data;
    do @(posedge clk); while (!rg_ack);
    value = rg_rdata;
    @(negedge clk);
    rg_req = 1'b0;
  endtask

  // CHECKS
  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic take();
    expect_true(results.size() != 0, "result present");
    if (results.size() != 0) begin
      r = results.pop_front();
    end
  endtask

  task automatic expect_response(input logic hit, input logic [15:0] holders, input logic owned,
                                 input logic [2:0] notice, input string what);
    take();
    expect_true(r.respond && r.rsp[RSP_HIT] == hit && r.rsp[RSP_HOLDERS_LSB+:16] == holders
                && r.rsp[RSP_OWNED] == owned && r.notice == notice, what);
  endtask

  task automatic expect_quiet(input logic [2:0] notice, input string what);
    take();
    expect_true(!r.respond && r.notice == notice, what);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    register_access(1'b0, address, '0);
    expect_true(value == expected, what);
  endtask

  function automatic logic [15:0] bit_of(input int cluster);
    return 16'(1) << cluster;
  endfunction

  initial begin
    // RESET AND SWEEP
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (init_done);
    expect_true(dut.u_tag_low_ram.u_macro.memory[200] == '0 && dut.u_meta_ram.u_macro.memory[255] == '0,
                "sweep zeroes rows");
    idle(2);

    // OPS ON ONE LINE
    request(OP_READ_SHARED, 2, 5, 25'h100);
    request(OP_QUERY, 3, 6, 25'h100);
    settle();
    expect_response(0, 0, 0, NOTICE_NONE, "read_shared miss allocates");
    expect_response(0, 0, 0, NOTICE_NONE, "query of other set misses");
    request(OP_QUERY, 3, 5, 25'h100);
    idle(3);
    request(OP_READ_UNIQUE, 4, 5, 25'h100);
    idle(3);
    request(OP_QUERY, 5, 5, 25'h100);
    idle(3);
    request(OP_READ_SHARED, 6, 5, 25'h100);
    idle(3);
    request(OP_EVICT, 4, 5, 25'h100);
    idle(3);
    request(OP_QUERY, 0, 5, 25'h100);
    settle();
    expect_response(1, bit_of(2), 0, NOTICE_NONE, "query hit");
    expect_response(1, bit_of(2), 0, NOTICE_NONE, "read_unique hit lists holder");
    expect_response(1, bit_of(4), 1, NOTICE_NONE, "owned after read_unique");
    expect_response(1, bit_of(4), 1, NOTICE_NONE, "read_shared of owned line");
    expect_response(1, 0, 0, NOTICE_NONE, "evict hit");
    expect_response(1, bit_of(6), 0, NOTICE_NONE, "presence after evict");

    // SAME-SET FORWARDING
    request(OP_READ_SHARED, 1, 20, 25'h200);
    request(OP_READ_SHARED, 2, 20, 25'h200);
    settle();
    expect_response(0, 0, 0, NOTICE_NONE, "forwarding: first miss");
    expect_response(1, bit_of(1), 0, NOTICE_NONE, "forwarding at distance 1");
    request(OP_READ_SHARED, 3, 20, 25'h201);
    idle();
    request(OP_QUERY, 4, 20, 25'h201);
    settle();
    expect_response(0, 0, 0, NOTICE_NONE, "forwarding: allocate");
    expect_response(1, bit_of(3), 0, NOTICE_NONE, "forwarding at distance 2");
    request(OP_READ_UNIQUE, 5, 20, 25'h202);
    request(OP_READ_SHARED, 6, 20, 25'h202);
    request(OP_QUERY, 7, 20, 25'h202);
    settle();
    expect_response(0, 0, 0, NOTICE_NONE, "forwarding: unique miss");
    expect_response(1, bit_of(5), 1, NOTICE_NONE, "forwarding: owned seen at distance 1");
    expect_response(1, bit_of(5) | bit_of(6), 0, NOTICE_NONE, "forwarding: newest row wins");

    // VICTIM DROP AND DISCOVERY
    for (int i = 1; i < 8; i++) begin
      request(OP_READ_SHARED, 4'(i + 7), 5, 25'(12'h100 + i));
      idle(3);
    end
    request(OP_READ_SHARED, 1, 5, 25'h1ff);
    idle(3);
    request(OP_READ_SHARED, 1, 5, 25'h1fe);
    settle();
    repeat (7) expect_response(0, 0, 0, NOTICE_NONE, "fill set 5");
    expect_response(0, 0, 0, NOTICE_NONE, "single-holder victim dropped");
    expect_quiet(NOTICE_DISCOVER, "miss with counter 1 discovers");
    expect_true(r.line == {25'h1fe, 8'd5, 2'd1}, "discover line");
    request(OP_QUERY, 0, 5, 25'h100);
    settle();
    expect_response(0, 0, 0, NOTICE_NONE, "dropped line misses");

    // REINSTALL, COUNT DOWN AND CANCEL
    request(OP_EVICT, 1, 5, 25'h1ff);
    idle(3);
    issue(SRC_REINSTALL, OP_READ_SHARED, 1, 5, 25'h1fe, bit_of(6), 0, 5'd9);
    idle(3);
    request(OP_READ_SHARED, 2, 5, 25'h1fd);
    idle(3);
    issue(SRC_REINSTALL, OP_READ_UNIQUE, 3, 5, 25'h1fd, bit_of(9), 0, 5'd10);
    settle();
    expect_response(1, 0, 0, NOTICE_NONE, "evict frees a way");
    expect_response(1, bit_of(6), 0, NOTICE_REINSTALL_DONE, "reinstall allocates");
    expect_true(r.tracker == 9 && r.source == SRC_REINSTALL && r.rsp[RSP_DISCOVERED] && r.targets == '0,
                "reinstall tracker, source and discovered");
    expect_response(0, 0, 0, NOTICE_NONE, "counter counted down: allocate");
    expect_true(r.source == SRC_REQUEST, "request source");
    expect_response(1, bit_of(2), 0, NOTICE_REINSTALL_CANCELLED, "overtaken reinstall cancelled as hit");
    expect_true(r.tracker == 10 && r.source == SRC_REINSTALL && r.targets == '0, "cancelled reinstall tracker");

    // BACK-INVALIDATION AND THE NOTICE WINDOW
    for (int i = 0; i < 8; i++) begin
      request(OP_READ_SHARED, 1, 9, 25'(12'h300 + i));
      idle(3);
      request(OP_READ_SHARED, 2, 9, 25'(12'h300 + i));
      idle(3);
    end
    request(OP_READ_SHARED, 3, 9, 25'h3f0);
    request(OP_QUERY, 15, 9, 25'h300);
    request(OP_QUERY, 14, 9, 25'h300);
    idle(3);
    request(OP_QUERY, 13, 9, 25'h300);
    settle();
    repeat (16) take();
    expect_response(0, 0, 0, NOTICE_BACK_INVALIDATE, "shared victim back-invalidated");
    expect_true(r.line == {25'h300, 8'd9, 2'd1} && r.targets == (bit_of(1) | bit_of(2)), "victim line and targets");
    expect_response(0, bit_of(1) | bit_of(2), 0, NOTICE_NONE, "victim targets pending at distance 1");
    expect_response(0, bit_of(1) | bit_of(2), 0, NOTICE_NONE, "victim targets pending at distance 2");
    expect_response(0, bit_of(1) | bit_of(2), 0, NOTICE_NONE, "victim targets pending from window");

    // PARK
    issue(SRC_REQUEST, OP_READ_SHARED, 4, 9, 25'h3f0, '0, 0, 5'd12, 1'b1);
    settle();
    expect_quiet(NOTICE_PARK, "lookup under discovery parks");
    expect_true(r.tracker == 12 && r.source == SRC_REQUEST, "park tracker hint");

    // REINSTALL OVER A SHARED VICTIM
    issue(SRC_REINSTALL, OP_READ_SHARED, 4, 9, 25'h3e0, bit_of(7), 0, 5'd13);
    settle();
    expect_response(1, bit_of(7), 0, NOTICE_REINSTALL_DONE, "reinstall evicts a shared victim");
    expect_true(r.tracker == 13 && r.source == SRC_REINSTALL && r.targets == (bit_of(1) | bit_of(2))
                && r.line[KEY_BITS-1-:TAG_BITS] > 25'h300 && r.line[KEY_BITS-1-:TAG_BITS] < 25'h308
                && r.line[9:0] == {8'd9, 2'd1}, "done notice carries the victim line and targets");

    // ECC: SINGLE TAG ERROR
    request(OP_READ_SHARED, 3, 41, 25'h410);
    settle();
    register_access(1'b1, 8'h14, 32'h0000_0001);
    request(OP_QUERY, 0, 41, 25'h411);
    idle(3);
    request(OP_QUERY, 0, 41, 25'h410);
    idle(3);
    request(OP_QUERY, 0, 41, 25'h410);
    settle();
    repeat (2) take();
    expect_response(1, bit_of(3), 0, NOTICE_NONE, "hit through corrected tag");
    expect_response(1, bit_of(3), 0, NOTICE_NONE, "corrected row written back");
    expect_register(8'h00, 1, "CORRECTED counts one");
    expect_register(8'h18, 32'h0000_0029, "LAST_ERROR set and way");

    // ECC: DOUBLE TAG ERROR
    register_access(1'b1, 8'h14, 32'h0000_0002);
    request(OP_QUERY, 0, 41, 25'h411);
    idle(3);
    request(OP_READ_SHARED, 5, 41, 25'h410);
    idle(3);
    request(OP_READ_SHARED, 6, 41, 25'h412);
    settle();
    take();
    expect_quiet(NOTICE_DISCOVER, "uncorrectable tag discovers");
    expect_quiet(NOTICE_DISCOVER, "lost set discovers every miss");
    issue(SRC_REPLAY, OP_READ_UNIQUE, 7, 41, 25'h413, '0, 0, 5'd21);
    settle();
    expect_quiet(NOTICE_DISCOVER, "replay in a lost set discovers");
    expect_true(r.tracker == 21 && r.source == SRC_REPLAY && r.line == {25'h413, 8'd41, 2'd1}, "replay discover keeps its tracker");
    expect_register(8'h04, 1, "UNCORRECTABLE counts one");
    expect_register(8'h1C, 1, "LOST_SETS counts one");
    expect_register(8'h18, 32'h0000_1029, "LAST_ERROR uncorrectable");

    // PRESENCE PARITY AND STASH WORD
    request(OP_READ_SHARED, 1, 42, 25'h420);
    settle();
    register_access(1'b1, 8'h14, 32'h0000_000C);
    request(OP_QUERY, 0, 42, 25'h421);
    idle(3);
    request(OP_QUERY, 2, 42, 25'h420);
    settle();
    repeat (2) take();
    expect_response(1, 16'hFFFB, 0, NOTICE_NONE, "parity error reads as all clusters");
    expect_register(8'h08, 1, "PARITY counts one");
    expect_register(8'h0C, 1, "META_ERRORS counts one");
    expect_register(8'h14, 0, "INJECT cleared by the write");

    expect_true(results.size() == 0, "no extra results");
    if (failures == 0) begin
      $display("PASS sf_bank_tb: %0d checks", checks);
    end else begin
      $error("FAIL sf_bank_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("FAIL sf_bank_tb: timeout");
    $finish;
  end

endmodule
