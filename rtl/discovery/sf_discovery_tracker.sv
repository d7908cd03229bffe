// Tracker table with notice handling, answer collection and the reinstall and replay port.
module sf_discovery_tracker
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,

  input  logic                                       nt_valid,
  input  logic [2:0]                                 nt_notice,
  input  logic [1:0]                                 nt_source,
  input  logic [KEY_BITS-1:0]                        nt_line,
  input  logic [CLUSTERS-1:0]                        nt_targets,
  input  logic [TRACKER_BITS-1:0]                    nt_tracker,
  input  logic [2:0]                                 nt_op,
  input  logic [3:0]                                 nt_cluster,
  input  logic [ID_BITS-1:0]                         nt_id,

  input  logic                                       snoop_rsp_valid,
  // Bits 31:21 of an answer are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                snoop_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0]   table_line,
  output logic [TRACKER_ENTRIES-1:0]                 table_matching,
  output logic [TRACKER_ENTRIES-1:0]                 table_back_invalidation,
  output logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0]   table_outstanding,
  output logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0]   table_targets,
  output logic [TRACKER_ENTRIES-1:0]                 table_kind,

  output logic                                       snoop_push,
  output logic [TRACKER_BITS-1:0]                    snoop_push_tracker,

  output logic                                       hold_append,
  output logic [TRACKER_ENTRIES-1:0]                 hold_append_select,
  output logic [2:0]                                 hold_append_op,
  output logic [3:0]                                 hold_append_cluster,
  output logic [ID_BITS-1:0]                         hold_append_id,
  output logic                                       hold_unlink,
  output logic [TRACKER_ENTRIES-1:0]                 hold_head_select,
  input  logic [4:0]                                 hold_head_entry,
  input  logic [2:0]                                 hold_head_op,
  input  logic [3:0]                                 hold_head_cluster,
  input  logic [ID_BITS-1:0]                         hold_head_id,
  output logic                                       hold_release,
  output logic [4:0]                                 hold_release_entry,
  input  logic [TRACKER_ENTRIES-1:0]                 hold_nonempty,

  output logic                                       dq_valid,
  output logic [1:0]                                 dq_source,
  output logic [2:0]                                 dq_op,
  output logic [3:0]                                 dq_cluster,
  output logic [ID_BITS-1:0]                         dq_id,
  output logic [KEY_BITS-1:0]                        dq_line,
  output logic [TRACKER_BITS-1:0]                    dq_tracker,
  output logic [CLUSTERS-1:0]                        dq_presence,
  output logic                                       dq_owned,
  input  logic                                       dq_ready,

  output logic [4:0]                                 free_trackers,

  output logic                                       event_discovery,
  output logic                                       event_back_invalidation,
  output logic                                       event_dropped,
  output logic                                       event_cancelled,
  output logic                                       event_replay
);

  localparam logic [1:0] STATE_ANSWERS = 2'd0;
  localparam logic [1:0] STATE_REINSTALL = 2'd1;
  localparam logic [1:0] STATE_WINDOW = 2'd2;
  localparam logic [1:0] STATE_REPLAY = 2'd3;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_LOAD = 2'd1;
  localparam logic [1:0] PORT_OFFER = 2'd2;
  localparam logic [1:0] PORT_FLIGHT = 2'd3;

  localparam logic [2:0] WINDOW_CYCLES = 3'd6;

  // NOTICE ENTRY REGISTER
  logic                    notice_valid;
  logic [2:0]              notice_code;
  logic [1:0]              notice_source;
  logic [KEY_BITS-1:0]     notice_line;
  logic [CLUSTERS-1:0]     notice_targets;
  logic [TRACKER_BITS-1:0] notice_tracker;
  logic [2:0]              notice_op;
  logic [3:0]              notice_cluster;
  logic [ID_BITS-1:0]      notice_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= nt_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_code <= nt_notice;
    notice_source <= nt_source;
    notice_line <= nt_line;
    notice_targets <= nt_targets;
    notice_tracker <= nt_tracker;
    notice_op <= nt_op;
    notice_cluster <= nt_cluster;
    notice_id <= nt_id;
  end

  // ANSWER ENTRY REGISTER
  logic                    answer_valid;
  logic [TRACKER_BITS-1:0] answer_tracker;
  logic [9:0]              answer_bank_set;
  logic [3:0]              answer_number;
  logic                    answer_held;
  logic                    answer_owned;
  logic [CLUSTERS-1:0]     answer_cluster;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= snoop_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_tracker <= snoop_rsp_data[ANS_TRACKER_LSB +: TRACKER_BITS];
    answer_bank_set <= snoop_rsp_data[ANS_BANK_LSB +: BANK_BITS + SET_BITS];
    answer_number <= snoop_rsp_data[ANS_CLUSTER_LSB +: 4];
    answer_held <= snoop_rsp_data[ANS_HELD];
    answer_owned <= snoop_rsp_data[ANS_OWNED];
  end

  assign answer_cluster = CLUSTERS'(1) << answer_number;

  // TABLE
  logic [TRACKER_ENTRIES-1:0]               busy;
  logic [TRACKER_ENTRIES-1:0][1:0]          state;
  logic [TRACKER_ENTRIES-1:0]               kind;
  logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0] line;
  logic [TRACKER_ENTRIES-1:0][2:0]          request_op;
  logic [TRACKER_ENTRIES-1:0][3:0]          request_cluster;
  logic [TRACKER_ENTRIES-1:0][ID_BITS-1:0]  request_id;
  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] expected;
  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] received;
  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] presence;
  logic [TRACKER_ENTRIES-1:0]               owned;

  logic [TRACKER_ENTRIES-1:0]               outstanding_none;
  logic [TRACKER_ENTRIES-1:0]               discovery_open;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_view
    assign table_outstanding[i] = expected[i] & ~received[i];
    assign outstanding_none[i] = table_outstanding[i] == '0;
    assign discovery_open[i] = busy[i] & ~kind[i];
    assign table_matching[i] = discovery_open[i];
    assign table_back_invalidation[i] = busy[i] & kind[i];
  end

  assign table_line = line;
  assign table_targets = expected;
  assign table_kind = kind;

  // REQUEST PORT STATE
  logic [1:0]                 port_state;
  logic [TRACKER_ENTRIES-1:0] pick_select;
  logic [TRACKER_BITS-1:0]    pick_tracker;
  logic                       pick_replay;
  logic [TRACKER_ENTRIES-1:0] serving;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_serving
    assign serving[i] = (port_state != PORT_IDLE) & pick_select[i];
  end

  // NOTICE DECODE
  logic [TRACKER_ENTRIES-1:0] line_hit;
  logic                       any_line_hit;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_line_hit
    assign line_hit[i] = discovery_open[i] & (line[i] == notice_line);
  end

  assign any_line_hit = |line_hit;

  // Only one reinstall or replay is in flight, so any notice from those sources closes it. A done notice
  // with targets also asks for a back-invalidation of its line, which is then the victim's.
  logic is_discover;
  logic is_done;
  logic is_back_invalidate;
  logic is_park;
  logic flight_done;
  logic [TRACKER_ENTRIES-1:0] notice_select;
  logic restart;
  logic reinstall_finished;

  assign is_discover = notice_valid & (notice_code == NOTICE_DISCOVER);
  assign is_done = notice_valid & ((notice_code == NOTICE_REINSTALL_DONE) | (notice_code == NOTICE_REPLAY_DONE) | (notice_code == NOTICE_REINSTALL_CANCELLED));
  assign is_back_invalidate = (notice_valid & (notice_code == NOTICE_BACK_INVALIDATE)) | (is_done & (notice_targets != '0));
  assign is_park = notice_valid & (notice_code == NOTICE_PARK);
  assign flight_done = (port_state == PORT_FLIGHT) & notice_valid & (notice_source != SRC_REQUEST);
  assign reinstall_finished = flight_done & ~pick_replay & ~restart;

  // RESTART
  // A replay that discovers keeps the tracker it was parked on while that tracker is still open for its line.
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_notice_select
    assign notice_select[i] = notice_tracker == TRACKER_BITS'(i);
  end

  assign restart = is_discover & (notice_source == SRC_REPLAY) & |(notice_select & line_hit);

  logic discover_new;
  logic join_existing;
  logic open_discovery;
  logic open_orphan;
  logic allocate;

  assign discover_new = is_discover & ~restart;
  assign join_existing = (discover_new | is_park) & any_line_hit;
  assign open_discovery = discover_new & ~any_line_hit;
  assign open_orphan = is_park & ~any_line_hit;
  assign allocate = open_discovery | open_orphan | is_back_invalidate;

  // FREE TRACKER
  logic [TRACKER_ENTRIES-1:0] free_select;
  logic [TRACKER_BITS-1:0]    free_tracker;

  always_comb begin
    free_select = '0;
    free_tracker = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_select = '0;
        free_select[i] = 1'b1;
        free_tracker = TRACKER_BITS'(i);
      end
    end
  end

  logic [TRACKER_ENTRIES-1:0] allocate_select;
  logic [TRACKER_ENTRIES-1:0] restart_select;

  assign allocate_select = allocate ? free_select : '0;
  assign restart_select = restart ? notice_select : '0;

  // QUEUE AND HOLD REQUESTS
  assign snoop_push = open_discovery | is_back_invalidate | restart;
  assign snoop_push_tracker = restart ? notice_tracker : free_tracker;

  assign hold_append = join_existing | open_orphan;
  assign hold_append_select = join_existing ? line_hit : free_select;
  assign hold_append_op = notice_op;
  assign hold_append_cluster = notice_cluster;
  assign hold_append_id = notice_id;

  // ANSWERS
  logic [TRACKER_ENTRIES-1:0] accept;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_accept
    assign accept[i] = answer_valid & (answer_tracker == TRACKER_BITS'(i)) & busy[i] & (line[i][9:0] == answer_bank_set) & |(table_outstanding[i] & answer_cluster);
  end

  // WINDOW
  // Reinstalls and replays go out one at a time and take longer than the window to come back, so one counter serves
  // every tracker. A tracker matches until it closes, and closes no sooner than the window after its last lookup, so
  // a request steered before that lookup's update parks behind the held ones instead of overtaking them.
  logic [2:0] window_count;
  logic       window_end;

  assign window_end = window_count == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (flight_done) begin
      window_count <= WINDOW_CYCLES;
    end else if (window_count != 3'd0) begin
      window_count <= window_count - 3'd1;
    end
  end

  // TRACKER ENTRIES
  logic load;
  logic load_reinstall;

  assign load = port_state == PORT_LOAD;
  assign load_reinstall = load & ~pick_replay;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_tracker
    logic close;
    logic fields_clk;
    logic answers_clk;
    logic clear;

    // Any notice on the tracker's line holds the close for a cycle, which keeps a same-cycle park off the CAM-to-close path.
    assign close = busy[i] & (kind[i] ? outstanding_none[i] : (state[i] == STATE_REPLAY) & ~hold_nonempty[i] & ~serving[i] & (window_count == 3'd0) & ~(notice_valid & line_hit[i]));
    assign clear = allocate_select[i] | restart_select[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[i] <= 1'b0;
        state[i] <= STATE_ANSWERS;
      end else if (allocate_select[i]) begin
        busy[i] <= 1'b1;
        state[i] <= open_orphan ? STATE_REPLAY : STATE_ANSWERS;
      end else if (restart_select[i]) begin
        state[i] <= STATE_ANSWERS;
      end else if (close) begin
        busy[i] <= 1'b0;
      end else if (reinstall_finished && pick_select[i]) begin
        state[i] <= STATE_WINDOW;
      end else if (window_end && state[i] == STATE_WINDOW) begin
        state[i] <= STATE_REPLAY;
      end else if (load_reinstall && pick_select[i]) begin
        state[i] <= STATE_REINSTALL;
      end
    end

    // Line, request and targets change only when the tracker opens or restarts.
    sf_clock_gate u_fields_gate (
      .clk        (clk),
      .enable     (clear),
      .test_enable(test_enable),
      .gated_clk  (fields_clk)
    );

    logic                    kind_q;
    logic [KEY_BITS-1:0]     line_q;
    logic [2:0]              op_q;
    logic [3:0]              cluster_q;
    logic [ID_BITS-1:0]      id_q;
    logic [CLUSTERS-1:0]     expected_q;

    always_ff @(posedge fields_clk) begin
      kind_q <= is_back_invalidate;
      line_q <= notice_line;
      op_q <= notice_op;
      cluster_q <= notice_cluster;
      id_q <= notice_id;
      expected_q <= is_back_invalidate ? notice_targets : '1;
    end

    assign kind[i] = kind_q;
    assign line[i] = line_q;
    assign request_op[i] = op_q;
    assign request_cluster[i] = cluster_q;
    assign request_id[i] = id_q;
    assign expected[i] = expected_q;

    sf_clock_gate u_answers_gate (
      .clk        (clk),
      .enable     (clear | accept[i]),
      .test_enable(test_enable),
      .gated_clk  (answers_clk)
    );

    logic [CLUSTERS-1:0] received_q;
    logic [CLUSTERS-1:0] presence_q;
    logic                owned_q;

    always_ff @(posedge answers_clk) begin
      if (clear) begin
        received_q <= '0;
        presence_q <= '0;
        owned_q <= 1'b0;
      end else begin
        received_q <= received_q | answer_cluster;
        presence_q <= presence_q | (answer_held ? answer_cluster : '0);
        owned_q <= owned_q | (answer_held & answer_owned);
      end
    end

    assign received[i] = received_q;
    assign presence[i] = presence_q;
    assign owned[i] = owned_q;
  end

  // PICK
  logic [TRACKER_ENTRIES-1:0] want;
  logic [TRACKER_ENTRIES-1:0] want_replay;
  logic [TRACKER_ENTRIES-1:0] after_last;
  logic [TRACKER_ENTRIES-1:0] choice;
  logic [TRACKER_BITS-1:0]    choice_tracker;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_want
    assign want_replay[i] = discovery_open[i] & (state[i] == STATE_REPLAY) & hold_nonempty[i];
    assign want[i] = want_replay[i] | (discovery_open[i] & (state[i] == STATE_ANSWERS) & outstanding_none[i]);
    if (i == 0) begin : g_first
      assign after_last[i] = 1'b0;
    end else begin : g_next
      assign after_last[i] = after_last[i-1] | pick_select[i-1];
    end
  end

  // Round robin from the tracker after the last pick.
  always_comb begin
    logic [TRACKER_ENTRIES-1:0] upper;
    logic [TRACKER_ENTRIES-1:0] lower;
    logic                       upper_found;

    upper = '0;
    lower = '0;
    upper_found = 1'b0;
    choice_tracker = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (want[i] && after_last[i]) begin
        upper = '0;
        upper[i] = 1'b1;
        upper_found = 1'b1;
      end
      if (want[i]) begin
        lower = '0;
        lower[i] = 1'b1;
      end
    end
    choice = upper_found ? upper : lower;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      choice_tracker = choice_tracker | (choice[i] ? TRACKER_BITS'(i) : '0);
    end
  end

  // REQUEST PORT
  logic offer_taken;

  assign offer_taken = (port_state == PORT_OFFER) & dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      pick_select <= '0;
      dq_valid <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (|want) begin
            port_state <= PORT_LOAD;
            pick_select <= choice;
          end
        end
        PORT_LOAD: begin
          port_state <= PORT_OFFER;
          dq_valid <= 1'b1;
        end
        PORT_OFFER: begin
          if (dq_ready) begin
            port_state <= PORT_FLIGHT;
            dq_valid <= 1'b0;
          end
        end
        default: begin
          if (flight_done) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      pick_tracker <= choice_tracker;
      pick_replay <= |(choice & want_replay);
    end
  end

  // LOOKUP WORD
  logic [KEY_BITS-1:0]     pick_line;
  logic [2:0]              pick_op;
  logic [3:0]              pick_cluster;
  logic [ID_BITS-1:0]      pick_id;
  logic [CLUSTERS-1:0]     pick_presence;
  logic                    pick_owned;

  always_comb begin
    pick_line = '0;
    pick_op = '0;
    pick_cluster = '0;
    pick_id = '0;
    pick_presence = '0;
    pick_owned = 1'b0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (pick_select[i]) begin
        pick_line = pick_line | line[i];
        pick_op = pick_op | request_op[i];
        pick_cluster = pick_cluster | request_cluster[i];
        pick_id = pick_id | request_id[i];
        pick_presence = pick_presence | presence[i];
        pick_owned = pick_owned | owned[i];
      end
    end
  end

  assign hold_unlink = load & pick_replay;
  assign hold_head_select = pick_select;

  logic word_clk;
  logic [4:0] offer_entry;

  sf_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    dq_source <= pick_replay ? SRC_REPLAY : SRC_REINSTALL;
    dq_op <= pick_replay ? hold_head_op : pick_op;
    dq_cluster <= pick_replay ? hold_head_cluster : pick_cluster;
    dq_id <= pick_replay ? hold_head_id : pick_id;
    dq_line <= pick_line;
    dq_tracker <= pick_tracker;
    dq_presence <= pick_replay ? '0 : pick_presence;
    dq_owned <= ~pick_replay & pick_owned;
    offer_entry <= hold_head_entry;
  end

  // The hold slot stays taken until the top takes the replay, so the credit it reports stays safe.
  assign hold_release = offer_taken & pick_replay;
  assign hold_release_entry = offer_entry;

  // CREDIT
  logic [4:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      free_count = free_count + {4'd0, ~busy[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_trackers <= '0;
    end else begin
      free_trackers <= free_count;
    end
  end

  // EVENTS
  assign event_discovery = open_discovery | restart;
  assign event_back_invalidation = is_back_invalidate;
  assign event_dropped = answer_valid & ~|accept;
  assign event_cancelled = flight_done & (notice_code == NOTICE_REINSTALL_CANCELLED);
  assign event_replay = offer_taken & pick_replay;

endmodule
