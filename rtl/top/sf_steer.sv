// Lookup steering: bank slot calendar, issue choice, steer register and the registered req_ready.
module sf_steer
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  init_done,

  // ingress queue
  input  logic                  accept,
  input  logic [BANK_BITS-1:0]  arriving_bank,
  input  logic                  new_valid,
  input  logic [KEY_BITS-1:0]   new_line,
  input  logic [3:0]            new_cluster,
  input  logic [2:0]            new_op,
  input  logic [ID_BITS-1:0]    new_id,
  input  logic                  wait_valid,
  input  logic [KEY_BITS-1:0]   wait_line,
  input  logic [3:0]            wait_cluster,
  input  logic [2:0]            wait_op,
  input  logic [ID_BITS-1:0]    wait_id,
  output logic                  issue_new,
  output logic                  ready,

  // credits
  input  logic [4:0]            headroom,       // bit k: every credit is at least k+1 above the lookups in flight
  input  logic                  replay_in_flight,
  output logic                  issue_any,
  output logic                  replay_issue,

  // reinstalls and replays from discovery
  input  logic                  dq_valid,
  input  logic [1:0]            dq_source,
  input  logic [2:0]            dq_op,
  input  logic [3:0]            dq_cluster,
  input  logic [ID_BITS-1:0]    dq_id,
  input  logic [KEY_BITS-1:0]   dq_line,
  input  logic [TRACKER_BITS-1:0] dq_tracker,
  input  logic [CLUSTERS-1:0]   dq_presence,
  input  logic                  dq_owned,
  output logic                  dq_ready,

  // lookup bus to the banks
  output logic [3:0]            lk_valid,
  output logic [1:0]            lk_source,
  output logic [2:0]            lk_op,
  output logic [3:0]            lk_cluster,
  output logic [ID_BITS-1:0]    lk_id,
  output logic [SET_BITS-1:0]   lk_set,
  output logic [TAG_BITS-1:0]   lk_tag,
  output logic [TRACKER_BITS-1:0] lk_tracker,
  output logic [CLUSTERS-1:0]   lk_presence,
  output logic                  lk_owned,

  // match bus to discovery
  output logic                  sm_valid,
  output logic [KEY_BITS-1:0]   sm_line,
  output logic [1:0]            sm_source,
  output logic [TRACKER_BITS-1:0] sm_tracker
);

  localparam int PATIENCE = 16;

  logic [3:0][2:0]         calendar_q;   // per bank: issued one, two and three edges ago
  logic                    replay_valid;
  logic [1:0]              replay_source;
  logic [2:0]              replay_op;
  logic [3:0]              replay_cluster;
  logic [ID_BITS-1:0]      replay_id;
  logic [KEY_BITS-1:0]     replay_line;
  logic [TRACKER_BITS-1:0] replay_tracker;
  logic [CLUSTERS-1:0]     replay_presence;
  logic                    replay_owned;
  logic [4:0]              replay_age;
  logic                    urgent;
  logic                    take;
  logic                    replay_clk;
  logic                    replay_credit;
  logic                    issue_wait;
  logic                    request_issue;
  logic [3:0]              issue_bank;
  logic [1:0]              issue_source;
  logic [2:0]              issue_op;
  logic [3:0]              issue_cluster;
  logic [ID_BITS-1:0]      issue_id;
  logic [KEY_BITS-1:0]     issue_line;
  logic [TRACKER_BITS-1:0] issue_tracker;
  logic [CLUSTERS-1:0]     issue_presence;
  logic                    issue_owned;
  logic                    steer_clk;
  logic                    next_held;
  logic                    arriving_blocked;
  logic                    repeat_bank;
  logic                    slots_ok;
  logic [1:0]              reserve;
  logic [1:0]              uncounted;
  logic                    credit_ok;

  // REPLAY REGISTER
  // dq_ready is registered, so it can only promise that the register is empty after this edge
  assign take = dq_valid & dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      dq_ready <= 1'b0;
    end else begin
      replay_valid <= (replay_valid & ~replay_issue) | take;
      dq_ready <= ~((replay_valid & ~replay_issue) | take);
    end
  end

  sf_clock_gate u_replay_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_source <= dq_source;
    replay_op <= dq_op;
    replay_cluster <= dq_cluster;
    replay_id <= dq_id;
    replay_line <= dq_line;
    replay_tracker <= dq_tracker;
    replay_presence <= dq_presence;
    replay_owned <= dq_owned;
  end

  // REPLAY AGE
  // only cycles with credit count towards the 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_age <= '0;
    end else if (take) begin
      replay_age <= '0;
    end else if (replay_valid && !replay_in_flight && headroom[3'(new_valid)] && !urgent) begin
      replay_age <= replay_age + 5'd1;
    end
  end

  assign urgent = replay_valid & (replay_age == 5'(PATIENCE));

  // ISSUE CHOICE
  // A waiting request always owns this slot. A new one takes it when its bank has no write here.
  // A reinstall or replay only fills a slot that no request uses.
  assign issue_wait = wait_valid;
  assign issue_new = new_valid & ~wait_valid & ~calendar_q[new_line[1:0]][2];
  assign request_issue = issue_wait | issue_new;
  // requests taken at the last edge and at this one are not yet in the count
  assign uncounted = {1'b0, accept} + {1'b0, new_valid};
  assign replay_credit = ~replay_in_flight & headroom[3'(uncounted)];
  assign replay_issue = replay_valid & ~request_issue & ~calendar_q[replay_line[1:0]][2] & replay_credit;
  assign issue_any = request_issue | replay_issue;

  always_comb begin
    issue_source = SRC_REQUEST;
    issue_tracker = '0;
    issue_presence = '0;
    issue_owned = 1'b0;
    if (issue_wait) begin
      issue_op = wait_op;
      issue_cluster = wait_cluster;
      issue_id = wait_id;
      issue_line = wait_line;
    end else if (issue_new) begin
      issue_op = new_op;
      issue_cluster = new_cluster;
      issue_id = new_id;
      issue_line = new_line;
    end else begin
      issue_source = replay_source;
      issue_op = replay_op;
      issue_cluster = replay_cluster;
      issue_id = replay_id;
      issue_line = replay_line;
      issue_tracker = replay_tracker;
      issue_presence = replay_presence;
      issue_owned = replay_owned;
    end
  end

  always_comb begin
    issue_bank = '0;
    issue_bank[issue_line[1:0]] = issue_any;
  end

  // SLOT CALENDAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        calendar_q[b] <= {calendar_q[b][1:0], issue_bank[b]};
      end
    end
  end

  // STEER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
      sm_valid <= 1'b0;
    end else begin
      lk_valid <= issue_bank;
      sm_valid <= issue_any;
    end
  end

  sf_clock_gate u_steer_gate (
    .clk(clk),
    .enable(issue_any),
    .test_enable(scan_en),
    .gated_clk(steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    lk_source <= issue_source;
    lk_op <= issue_op;
    lk_cluster <= issue_cluster;
    lk_id <= issue_id;
    lk_tracker <= issue_tracker;
    lk_presence <= issue_presence;
    lk_owned <= issue_owned;
    sm_line <= issue_line;
  end

  assign lk_set = sm_line[BANK_BITS +: SET_BITS];
  assign lk_tag = sm_line[BANK_BITS+SET_BITS +: TAG_BITS];
  assign sm_source = lk_source;
  assign sm_tracker = lk_tracker;

  // READY RULE
  // ready decides acceptance one edge ahead, while the request now at the pins (P) is not yet
  // registered and the one that ready admits (X) is unknown. P's bank is therefore read straight
  // from the pins. P issues at the next edge unless a request is left waiting or its bank has a
  // write there, and then at the one after. X needs one of its two slots free for any bank: with
  // P delayed, no lookup may issue at this edge; otherwise this edge and the last must not both
  // issue to one bank. Round-robin traffic meets neither case, so it is accepted every cycle.
  assign next_held = new_valid & ~issue_new;
  assign arriving_blocked = next_held | calendar_q[arriving_bank][1];
  assign repeat_bank = |(issue_bank & {calendar_q[3][0], calendar_q[2][0], calendar_q[1][0], calendar_q[0][0]});
  assign slots_ok = (accept && arriving_blocked) ? ~issue_any : ~repeat_bank;

  // X must leave one credit back after the uncounted requests and a pending replay
  assign reserve = uncounted + {1'b0, replay_valid};
  assign credit_ok = headroom[3'd1 + 3'(reserve)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done & ~urgent & slots_ok & credit_ok;
    end
  end

endmodule
