// Smoke test of the whole slice: responses, acceptance rate, one discovery and the register port.
`timescale 1ns/1ps
module sf_slice_smoke_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [63:0] req_data = '0;
  logic        rsp_valid;
  logic [47:0] rsp_data;
  logic        snoop_valid;
  logic        snoop_ready = 1'b1;
  logic [63:0] snoop_data;
  logic        snoop_rsp_valid = 1'b0;
  logic [31:0] snoop_rsp_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [27:0] scan_out;

  int cycle = 0;
  int errors = 0;
  int accepted = 0;
  int responses = 0;
  int discovered_count = 0;
  int expect_id[$];
  int expect_cycle[$];
  int latency_count[11];
  logic [11:0] next_id = 12'd1;
  logic        took = 1'b0;
  logic        acked = 1'b0;
  logic [31:0] acked_rdata = '0;

  // requests that meet a discovery: expected holders by id
  logic [15:0] slow_holders[int];

  // mesh stop
  logic [63:0] snooped[$];
  logic [15:0] mesh_held = '0;
  int          snoop_count = 0;

  // credit latency probe
  logic        probe_armed = 1'b0;
  int          probe_steer = -1;
  int          probe_trackers = -1;
  int          probe_holds = -1;
  logic [4:0]  idle_trackers;
  logic [5:0]  idle_holds;

  always #0.5 clk = ~clk;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(28'd0),
    .scan_out(scan_out)
  );

  // SCOREBOARD
  // A response register loaded at edge 8 after acceptance is sampled here at the ninth. Inputs change at
  // the falling edge and the tasks read these copies, to keep clear of races at the rising edge. A response
  // after a discovery has no latency bound and may pass younger ones.
  always @(posedge clk) begin
    int found;
    cycle <= cycle + 1;
    took <= rst_n & req_valid & req_ready;
    acked <= reg_ack;
    acked_rdata <= reg_rdata;
    if (rst_n && req_valid && req_ready) begin
      expect_id.push_back(int'(req_data[58:47]));
      expect_cycle.push_back(cycle);
      accepted <= accepted + 1;
    end
    if (rst_n && rsp_valid && rsp_data[11:0] != 12'hFFF) begin
      responses <= responses + 1;
      found = -1;
      foreach (expect_id[k]) begin
        if (found < 0 && expect_id[k] == int'(rsp_data[11:0])) begin
          found = k;
        end
      end
      if (found < 0) begin
        $error("response id %0h with nothing outstanding", rsp_data[11:0]);
        errors <= errors + 1;
      end else begin
        if (slow_holders.exists(int'(rsp_data[11:0]))) begin
          if (!rsp_data[37] || !rsp_data[35] || rsp_data[34:19] != slow_holders[int'(rsp_data[11:0])]) begin
            $error("id %0h after discovery: discovered %0b hit %0b holders %04h, expected hit with %04h",
                   rsp_data[11:0], rsp_data[37], rsp_data[35], rsp_data[34:19], slow_holders[int'(rsp_data[11:0])]);
            errors <= errors + 1;
          end
          slow_holders.delete(int'(rsp_data[11:0]));
        end else if (!rsp_data[37]) begin
          if (cycle - expect_cycle[found] > 10 || cycle - expect_cycle[found] < 9) begin
            $error("id %0h answered %0d edges after acceptance", rsp_data[11:0], cycle - expect_cycle[found]);
            errors <= errors + 1;
          end else begin
            latency_count[cycle - expect_cycle[found]]++;
          end
        end else begin
          discovered_count <= discovered_count + 1;
        end
        expect_id.delete(found);
        expect_cycle.delete(found);
      end
    end
  end

  // RESET OUTPUTS
  always @(posedge clk) begin
    if (!rst_n && (rsp_valid || snoop_valid || req_ready || reg_ack)) begin
      $error("output active while rst_n is low");
      errors <= errors + 1;
    end
  end

  // MESH STOP
  // One answer per target a cycle, held only where mesh_held says so. Back-invalidation answers carry no state.
  always @(posedge clk) begin
    if (rst_n && snoop_valid && snoop_ready) begin
      snooped.push_back(snoop_data);
      snoop_count <= snoop_count + 1;
    end
  end

  initial begin
    logic [63:0] word;
    forever begin
      @(negedge clk);
      snoop_rsp_valid <= 1'b0;
      if (snooped.size() != 0) begin
        word = snooped.pop_front();
        for (int c = 0; c < 16; c++) begin
          if (word[40 + c]) begin
            snoop_rsp_valid <= 1'b1;
            snoop_rsp_data <= '0;
            snoop_rsp_data[4:0] <= word[61:57];
            snoop_rsp_data[14:5] <= word[14:5];
            snoop_rsp_data[18:15] <= 4'(c);
            snoop_rsp_data[19] <= !word[56] && mesh_held[c];
            @(negedge clk);
            snoop_rsp_valid <= 1'b0;
          end
        end
      end
    end
  end

  // CREDIT LATENCY PROBE
  // Edges from the steer register of the probed lookup to discovery's credit outputs showing its notice.
  always @(posedge clk) begin
    if (probe_armed) begin
      if (probe_steer < 0 && dut.lk_valid != '0) begin
        probe_steer <= cycle;
      end
      if (probe_trackers < 0 && dut.free_trackers != idle_trackers) begin
        probe_trackers <= cycle;
      end
      if (probe_holds < 0 && dut.free_holds != idle_holds) begin
        probe_holds <= cycle;
      end
    end
  end

  // DRIVERS
  task automatic request(input logic [1:0] bank, input logic [2:0] op);
    @(negedge clk);
    req_valid <= 1'b1;
    req_data <= '0;
    req_data[58:47] <= next_id;
    req_data[46:44] <= op;
    req_data[43:40] <= 4'(next_id);
    req_data[39:7] <= {$urandom, 1'b0};
    req_data[6:5] <= bank;
    do @(negedge clk); while (!took);
    next_id <= (next_id == 12'hFFE) ? 12'd1 : next_id + 12'd1;
    req_valid <= 1'b0;
  endtask

  task automatic request_line(input logic [34:0] line, input logic [2:0] op, input logic [3:0] cluster,
                             input logic slow, input logic [15:0] holders);
    @(negedge clk);
    req_valid <= 1'b1;
    req_data <= '0;
    req_data[58:47] <= next_id;
    req_data[46:44] <= op;
    req_data[43:40] <= cluster;
    req_data[39:5] <= line;
    if (slow) begin
      slow_holders[int'(next_id)] = holders;
    end
    do @(negedge clk); while (!took);
    next_id <= (next_id == 12'hFFE) ? 12'd1 : next_id + 12'd1;
    req_valid <= 1'b0;
  endtask

  task automatic stream(input int count, input int pattern, output real rate);
    int start;
    int taken;
    @(negedge clk);
    start = cycle;
    taken = 0;
    for (int i = 0; i < count; i++) begin
      req_valid <= 1'b1;
      req_data <= '0;
      req_data[58:47] <= next_id;
      req_data[46:44] <= 3'(i % 4);
      req_data[39:7] <= {$urandom, 1'b0};
      case (pattern)
        0: req_data[6:5] <= 2'(i);
        1: req_data[6:5] <= 2'($urandom);
        2: req_data[6:5] <= 2'd0;
        default: begin
          req_data[46:44] <= 3'((i / 4) % 4);
          req_data[39:5] <= {25'h155_0000 + 25'((i / 512) % 4), 7'(i / 4), 1'b1, 2'(i)};
        end
      endcase
      do @(negedge clk); while (!took);
      next_id = (next_id == 12'hFFE) ? 12'd1 : next_id + 12'd1;
      taken++;
    end
    req_valid <= 1'b0;
    rate = real'(taken) / real'(cycle - start);
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int start;
    @(negedge clk);
    start = cycle;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(negedge clk); while (!acked);
    value = acked_rdata;
    if (cycle - start > 8) begin
      $error("register %03h acknowledged after %0d cycles", address, cycle - start);
      errors++;
    end
    reg_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read;
    access(1'b0, address, '0, read);
    if ((read & mask) != value) begin
      $error("register %03h read %08h, expected %08h", address, read, value);
      errors++;
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_id.size() != 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expect_id.size() != 0) begin
      $error("%0d requests never answered", expect_id.size());
      errors++;
      expect_id.delete();
      expect_cycle.delete();
    end
  endtask

  // SEQUENCE
  initial begin
    real rate;
    logic [31:0] read;
    int waited;
    int tracker_latency;
    int hold_latency;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    waited = 0;
    while (!req_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    $display("ready %0d cycles after reset", waited);

    // isolated requests: response exactly at edge 8
    for (int i = 0; i < 8; i++) begin
      request(2'(i), 3'(i % 4));
      repeat (12) @(posedge clk);
      if (latency_count[10] != 0) begin
        $error("isolated request waited in steering");
        errors++;
      end
    end
    drain();

    // DISCOVERY
    // Nine single-holder fills of one set drop a line, so the stash counter is set and the next miss
    // discovers. Cluster 9 answers held, the reinstall answers the first read and the second read,
    // parked on the tracker, replays as a hit on the reinstalled entry.
    for (int i = 0; i < 9; i++) begin
      request_line({25'h0AB_C000 + 25'(i), 8'h54, 2'd2}, 3'd0, 4'(i), 1'b0, '0);
      repeat (4) @(posedge clk);
    end
    drain();
    mesh_held = 16'h0200;
    idle_trackers = dut.free_trackers;
    idle_holds = dut.free_holds;
    probe_armed = 1'b1;
    request_line({25'h0AB_C0F0, 8'h54, 2'd2}, 3'd0, 4'd3, 1'b1, 16'h0200);
    repeat (12) @(posedge clk);
    probe_armed = 1'b0;
    tracker_latency = probe_trackers - probe_steer;
    $display("FIGURE credit_latency_trackers %0d edges", tracker_latency);
    probe_steer = -1;
    probe_armed = 1'b1;
    request_line({25'h0AB_C0F0, 8'h54, 2'd2}, 3'd0, 4'd4, 1'b1, 16'h0208);
    repeat (12) @(posedge clk);
    probe_armed = 1'b0;
    hold_latency = probe_holds - probe_steer;
    $display("FIGURE credit_latency_holds %0d edges", hold_latency);
    // The top counts a lookup for 10 edges, and its own copy of the credits lags discovery's by one.
    if (tracker_latency + 1 > 10 || hold_latency + 1 > 10 || tracker_latency + 1 < 9 || hold_latency + 1 < 9) begin
      $error("credit latency outside the in-flight count");
      errors++;
    end
    waited = 0;
    while (slow_holders.size() != 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (slow_holders.size() != 0) begin
      $error("%0d requests under discovery never answered", slow_holders.size());
      errors++;
    end
    repeat (20) @(posedge clk);
    mesh_held = '0;
    if (snoop_count != 1) begin
      $error("%0d snoop messages, expected one broadcast", snoop_count);
      errors++;
    end
    expect_register(12'h500, 32'hFFFF_FFFF, 32'd1);
    expect_register(12'h514, 32'hFFFF_FFFF, 32'd1);
    expect_register(12'h50C, 32'hFFFF_FFFF, 32'd0);
    drain();

    stream(400, 0, rate);
    $display("FIGURE round_robin_acceptance %0.3f", rate);
    drain();
    stream(400, 1, rate);
    $display("FIGURE random_bank_acceptance %0.3f", rate);
    drain();
    stream(200, 2, rate);
    $display("FIGURE one_bank_acceptance %0.3f", rate);
    drain();
    // Round robin over the banks and the odd sets with four tags, so no set overflows and nothing discovers.
    stream(2000, 3, rate);
    $display("FIGURE requests_per_1000_cycles %0d", int'(rate * 1000.0));
    if (int'(rate * 1000.0) != 1000) begin
      $error("round-robin stream accepted %0.1f requests per 1000 cycles", rate * 1000.0);
      errors++;
    end
    drain();
    $display("latency 9: %0d, latency 10: %0d", latency_count[9], latency_count[10]);

    // register port
    expect_register(12'h000, 32'hFFFF_FFFF, 32'h5F5F_0001);
    access(1'b1, 12'h004, 32'h0000_0015, read);
    expect_register(12'h004, 32'hFFFF_FFFF, 32'h0000_0015);
    expect_register(12'h008, 32'h0000_0001, 32'h0000_0001);
    expect_register(12'h00C, 32'hFFFF_FFFF, 32'(accepted));
    access(1'b0, 12'h108, '0, read);
    access(1'b0, 12'h500, '0, read);
    expect_register(12'h700, 32'hFFFF_FFFF, 32'h0);

    // reset in mid-traffic: ready falls with rst_n, and the first request after init is answered
    fork
      stream(50, 0, rate);
      begin
        repeat (20) @(posedge clk);
        #0.3 rst_n = 1'b0;
        #0.01;
        if (req_ready || rsp_valid || snoop_valid) begin
          $error("req_ready, rsp_valid or snoop_valid high while rst_n is low");
          errors++;
        end
      end
    join_any
    disable fork;
    req_valid <= 1'b0;
    expect_id.delete();
    expect_cycle.delete();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (!req_ready) @(posedge clk);
    request(2'd1, 3'd0);
    drain();

    $display("accepted %0d, answered %0d, %0d of them after a discovery", accepted, responses, discovered_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
