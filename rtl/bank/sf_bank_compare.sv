// Compare cycle of a bank lookup: hit, victim, outcome and the rebuilt row into the update register.
module sf_bank_compare
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // check register
  input  logic chk_valid,
  input  logic [1:0] chk_source,
  input  logic [2:0] chk_op,
  input  logic [3:0] chk_cluster,
  input  logic [ID_BITS-1:0] chk_id,
  input  logic [SET_BITS-1:0] chk_set,
  input  logic [TAG_BITS-1:0] chk_tag,
  input  logic [TRACKER_BITS-1:0] chk_tracker,
  input  logic [CLUSTERS-1:0] chk_presence,
  input  logic chk_owned,
  input  logic [WAYS-1:0][WAY_TAG_BITS-1:0] chk_way_code,
  input  logic [WAYS-1:0][CLUSTERS-1:0] chk_way_presence,
  input  logic [WAYS-1:0] chk_way_live,
  input  logic [WAYS-1:0] chk_way_single,
  input  logic [WAYS-1:0] chk_way_corrected,
  input  logic [WAYS-1:0] chk_way_uncorrectable,
  input  logic [WAYS-1:0] chk_way_parity_error,
  input  logic chk_uncorrectable,
  input  logic [6:0] chk_plru,
  input  logic [2:0] chk_counter,
  input  logic chk_lost,
  input  logic chk_lost_stored,
  input  logic chk_meta_error,
  input  logic [5:0] chk_check_shared,
  input  logic [5:0] chk_check_owned,
  input  logic chk_forward_one,
  input  logic chk_forward_two,
  input  logic chk_mt_discovery,
  input  logic [TRACKER_BITS-1:0] chk_mt_tracker,
  input  logic [CLUSTERS-1:0] chk_mt_pending,
  input  logic chk_window_discover,
  input  logic [CLUSTERS-1:0] chk_window_pending,

  // lookup two ahead: delayed row copy and its result
  input  logic [WAYS-1:0][WAY_TAG_BITS-1:0] cpy_way_code,
  input  logic [WAYS-1:0][CLUSTERS-1:0] cpy_way_presence,
  input  logic [6:0] cpy_plru,
  input  logic [2:0] cpy_counter,
  input  logic cpy_lost,
  input  logic [2:0] two_notice,
  input  logic [TAG_BITS-1:0] two_notice_tag,
  input  logic [CLUSTERS-1:0] two_targets,

  // update register
  output logic upd_valid,
  output logic [1:0] upd_source,
  output logic [SET_BITS-1:0] upd_set,
  output logic [WAYS-1:0][WAY_TAG_BITS-1:0] upd_way_code,
  output logic [WAYS-1:0][CLUSTERS-1:0] upd_way_presence,
  output logic [6:0] upd_plru,
  output logic [2:0] upd_counter,
  output logic upd_lost,
  output logic upd_respond,
  output logic [2:0] upd_notice,
  output logic [TAG_BITS-1:0] upd_notice_tag,
  output logic [CLUSTERS-1:0] upd_targets,
  output logic [TRACKER_BITS-1:0] upd_tracker,
  output logic [2:0] upd_op,
  output logic [3:0] upd_cluster,
  output logic [ID_BITS-1:0] upd_id,
  output logic [CLUSTERS-1:0] upd_holders,
  output logic upd_hit,
  output logic upd_owned,
  output logic upd_discovered,
  output logic upd_error,

  // error and counter events
  output logic [3:0] upd_corrected_count,
  output logic [3:0] upd_uncorrectable_count,
  output logic [3:0] upd_parity_count,
  output logic upd_meta_error,
  output logic upd_saturation,
  output logic upd_lost_rise,
  output logic upd_log_error,
  output logic upd_log_uncorrectable,
  output logic [2:0] upd_log_way
);

  logic from_memory;
  logic [WAYS-1:0] memory_hit;
  logic [WAYS-1:0] one_live;
  logic [WAYS-1:0] one_hit;
  logic [WAYS-1:0] one_single;
  logic [WAYS-1:0] two_live;
  logic [WAYS-1:0] two_hit;
  logic [WAYS-1:0] two_single;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_single;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] way_code;
  logic [WAYS-1:0][CLUSTERS-1:0] way_presence;
  logic [6:0] plru;
  logic [2:0] counter;
  logic lost;
  logic uncorrectable;

  logic one_line;
  logic two_line;
  logic [CLUSTERS-1:0] pending;
  logic park;

  logic from_reinstall;
  logic from_replay;
  logic from_request;
  logic op_shared;
  logic op_unique;
  logic op_evict;
  logic needs_holders;
  logic [CLUSTERS-1:0] requester;

  logic any_hit;
  logic do_hit;
  logic do_discover;
  logic reinstall_fill;
  logic request_fill;
  logic hit_enable;
  logic fill_ready;
  logic do_fill;
  logic [CLUSTERS-1:0] fill_base;
  logic [CLUSTERS-1:0] fill_presence;
  logic fill_owned;

  logic any_free;
  logic [WAYS-1:0] first_free;
  logic [2:0] first_free_index;
  logic [2:0] plru_victim;
  logic [WAYS-1:0] fill_select;
  logic [2:0] fill_way;
  logic [2:0] hit_way;
  logic [CLUSTERS-1:0] victim_presence;
  logic [TAG_BITS-1:0] victim_tag;
  logic victim_single;
  logic evicting;
  logic drop;
  logic back_invalidate;
  logic count_down;

  logic [WAYS-1:0][CLUSTERS-1:0] hit_presence;
  logic [WAYS-1:0] hit_owned;
  logic [WAYS-1:0] touch;
  logic [WAYS-1:0] new_owned;
  logic [WAYS-1:0][CLUSTERS-1:0] new_presence;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] next_code;
  logic [WAYS-1:0][CLUSTERS-1:0] next_presence;
  logic [6:0] touched_plru;
  logic [6:0] next_plru;
  logic [2:0] next_counter;

  logic [CLUSTERS-1:0] old_presence;
  logic old_owned;
  logic respond;
  logic [CLUSTERS-1:0] holders;
  logic rsp_hit;
  logic rsp_owned;
  logic [2:0] notice;
  logic [TAG_BITS-1:0] notice_tag;
  logic [CLUSTERS-1:0] targets;
  logic [TRACKER_BITS-1:0] tracker;

  logic [WAYS-1:0] log_candidates;
  logic [2:0] log_way;
  logic update_clock;

  // ROW SOURCE
  // Matches against all three rows are formed side by side and picked late, newest row first.
  assign from_memory = !chk_forward_one && !chk_forward_two;

  for (genvar w = 0; w < WAYS; w++) begin : g_forward
    assign memory_hit[w] = chk_way_live[w] && chk_way_code[w][TAG_BITS-1:0] == chk_tag;
    assign one_live[w] = upd_way_presence[w] != '0;
    assign one_hit[w] = one_live[w] && upd_way_code[w][TAG_BITS-1:0] == chk_tag;
    assign one_single[w] = upd_way_presence[w] != '0 && (upd_way_presence[w] & (upd_way_presence[w] - 1'b1)) == '0;
    assign two_live[w] = cpy_way_presence[w] != '0;
    assign two_hit[w] = two_live[w] && cpy_way_code[w][TAG_BITS-1:0] == chk_tag;
    assign two_single[w] = cpy_way_presence[w] != '0 && (cpy_way_presence[w] & (cpy_way_presence[w] - 1'b1)) == '0;
  end

  always_comb begin
    if (chk_forward_one) begin
      way_hit = one_hit;
      way_live = one_live;
      way_single = one_single;
      way_code = upd_way_code;
      way_presence = upd_way_presence;
      plru = upd_plru;
      counter = upd_counter;
      lost = upd_lost;
    end else if (chk_forward_two) begin
      way_hit = two_hit;
      way_live = two_live;
      way_single = two_single;
      way_code = cpy_way_code;
      way_presence = cpy_way_presence;
      plru = cpy_plru;
      counter = cpy_counter;
      lost = cpy_lost;
    end else begin
      way_hit = memory_hit;
      way_live = chk_way_live;
      way_single = chk_way_single;
      way_code = chk_way_code;
      way_presence = chk_way_presence;
      plru = chk_plru;
      counter = chk_counter;
      lost = chk_lost;
    end
  end

  assign uncorrectable = from_memory && chk_uncorrectable;

  // NOTICES OF THE TWO OLDER LOOKUPS
  assign one_line = chk_forward_one && upd_notice_tag == chk_tag;
  assign two_line = chk_forward_two && two_notice_tag == chk_tag;

  always_comb begin
    pending = chk_mt_pending | chk_window_pending;
    if (one_line) begin
      pending = pending | upd_targets;
    end
    if (two_line) begin
      pending = pending | two_targets;
    end
  end

  // OPERATION
  assign from_reinstall = chk_source == SRC_REINSTALL;
  assign from_replay = chk_source == SRC_REPLAY;
  assign from_request = !from_reinstall && !from_replay;
  assign op_shared = chk_op == OP_READ_SHARED;
  assign op_unique = chk_op == OP_READ_UNIQUE;
  assign op_evict = chk_op == OP_EVICT;
  assign needs_holders = op_shared || op_unique;
  assign requester = CLUSTERS'(1) << chk_cluster;

  // OUTCOME
  assign park = chk_mt_discovery
      || (from_request && (chk_window_discover
      || (one_line && upd_notice == NOTICE_DISCOVER)
      || (two_line && two_notice == NOTICE_DISCOVER)));
  assign any_hit = |way_hit;
  assign hit_enable = !park && (from_reinstall || !uncorrectable);
  assign do_hit = hit_enable && any_hit;
  assign do_discover = !park && !from_reinstall && needs_holders
      && (uncorrectable || (!any_hit && (counter != '0 || lost)));
  assign reinstall_fill = !park && from_reinstall && !any_hit;
  assign request_fill = !park && !from_reinstall && needs_holders && !uncorrectable
      && counter == '0 && !lost;

  always_comb begin
    fill_base = pending;
    if (from_reinstall) begin
      fill_base = pending | chk_presence;
    end
    case (chk_op)
      OP_READ_SHARED: fill_presence = fill_base | requester;
      OP_READ_UNIQUE: fill_presence = requester;
      OP_EVICT: fill_presence = fill_base & ~requester;
      default: fill_presence = fill_base;
    endcase
  end

  // The hit term is kept last so that the wide row select waits on as little as possible.
  assign fill_owned = op_unique || (from_reinstall && chk_owned && !needs_holders && !op_evict);
  assign fill_ready = request_fill || (!park && from_reinstall && fill_presence != '0);
  assign do_fill = fill_ready && !any_hit;

  // VICTIM
  always_comb begin
    first_free = '0;
    first_free_index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_live[w]) begin
        first_free = WAYS'(1) << w;
        first_free_index = 3'(w);
      end
    end
  end

  assign any_free = !(&way_live);

  sf_plru u_plru (
    .tree(plru),
    .touch_way(do_hit ? hit_way : fill_way),
    .victim(plru_victim),
    .touched(touched_plru)
  );

  assign fill_select = any_free ? first_free : WAYS'(1) << plru_victim;
  assign fill_way = any_free ? first_free_index : plru_victim;

  always_comb begin
    victim_presence = '0;
    victim_tag = '0;
    hit_way = '0;
    old_presence = '0;
    old_owned = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (fill_select[w]) begin
        victim_presence = victim_presence | way_presence[w];
        victim_tag = victim_tag | way_code[w][TAG_BITS-1:0];
      end
      if (way_hit[w]) begin
        hit_way = hit_way | 3'(w);
        old_presence = old_presence | way_presence[w];
        old_owned = old_owned | way_code[w][TAG_BITS];
      end
    end
  end

  assign victim_single = |(fill_select & way_single);
  assign evicting = do_fill && !any_free;
  assign drop = evicting && victim_single && counter != 3'd7;
  assign back_invalidate = evicting && !drop;
  assign count_down = reinstall_fill && chk_presence != '0 && counter != '0;

  // NEW ROW
  for (genvar w = 0; w < WAYS; w++) begin : g_row
    always_comb begin
      case (chk_op)
        OP_READ_SHARED: hit_presence[w] = way_presence[w] | requester | pending;
        OP_READ_UNIQUE: hit_presence[w] = requester;
        OP_EVICT: hit_presence[w] = way_presence[w] & ~requester;
        default: hit_presence[w] = way_presence[w];
      endcase
    end

    // A late evict from a cluster that no longer holds the line must leave the owner's mark alone.
    assign hit_owned[w] = op_unique || (op_evict ? way_code[w][TAG_BITS] && hit_presence[w] != '0 : !op_shared && way_code[w][TAG_BITS]);

    // A hit way and a filled way never coincide, so the hit vector alone picks the new contents.
    assign touch[w] = (hit_enable && way_hit[w]) || (do_fill && fill_select[w]);
    assign new_presence[w] = way_hit[w] ? hit_presence[w] : fill_presence;
    assign new_owned[w] = way_hit[w] ? hit_owned[w] : fill_owned;
    assign next_presence[w] = touch[w] ? new_presence[w] : way_presence[w];
    assign next_code[w] = touch[w] ? {new_owned[w] ? chk_check_owned : chk_check_shared, new_owned[w], chk_tag} : way_code[w];
  end

  assign next_plru = do_hit || do_fill ? touched_plru : plru;
  assign next_counter = counter + 3'(drop) - 3'(count_down);

  // RESPONSE
  assign respond = !park && !do_discover;

  always_comb begin
    holders = pending & ~requester;
    rsp_hit = 1'b0;
    rsp_owned = 1'b0;
    if (do_hit) begin
      holders = (old_presence | pending) & ~requester;
      rsp_hit = 1'b1;
      rsp_owned = old_owned && (old_presence & ~requester) != '0;
    end else if (reinstall_fill) begin
      holders = (chk_presence | pending) & ~requester;
      rsp_hit = chk_presence != '0;
      rsp_owned = chk_owned && (chk_presence & ~requester) != '0;
    end
    if (op_evict) begin
      holders = '0;
      rsp_owned = 1'b0;
    end
  end

  // NOTICE
  // A reinstall or replay that evicts a shared victim reports the back-invalidation in its done notice.
  always_comb begin
    notice = NOTICE_NONE;
    notice_tag = chk_tag;
    targets = '0;
    tracker = chk_tracker;
    if (back_invalidate) begin
      notice_tag = victim_tag;
      targets = victim_presence;
    end
    if (park) begin
      notice = NOTICE_PARK;
      if (from_request) begin
        tracker = chk_mt_tracker;
      end
    end else if (do_discover) begin
      notice = NOTICE_DISCOVER;
    end else if (from_reinstall && do_hit) begin
      notice = NOTICE_REINSTALL_CANCELLED;
    end else if (from_reinstall) begin
      notice = NOTICE_REINSTALL_DONE;
    end else if (from_replay) begin
      notice = NOTICE_REPLAY_DONE;
    end else if (back_invalidate) begin
      notice = NOTICE_BACK_INVALIDATE;
    end
  end

  // ERROR LOG
  assign log_candidates = |chk_way_uncorrectable ? chk_way_uncorrectable : chk_way_corrected;

  always_comb begin
    log_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (log_candidates[w]) begin
        log_way = 3'(w);
      end
    end
  end

  // UPDATE REGISTER
  sf_clock_gate u_update_gate (
    .clk(clk),
    .enable(chk_valid),
    .test_enable(test_enable),
    .gated_clk(update_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= chk_valid;
    end
  end

  always_ff @(posedge update_clock) begin
    upd_source <= chk_source;
    upd_set <= chk_set;
    upd_way_code <= next_code;
    upd_way_presence <= next_presence;
    upd_plru <= next_plru;
    upd_counter <= next_counter;
    upd_lost <= lost || uncorrectable;
    upd_respond <= respond;
    upd_notice <= notice;
    upd_notice_tag <= notice_tag;
    upd_targets <= targets;
    upd_tracker <= tracker;
    upd_op <= chk_op;
    upd_cluster <= chk_cluster;
    upd_id <= chk_id;
    upd_holders <= holders;
    upd_hit <= rsp_hit;
    upd_owned <= rsp_owned;
    upd_discovered <= !from_request;
    upd_error <= uncorrectable || chk_op[2];
    upd_corrected_count <= from_memory ? 4'($countones(chk_way_corrected)) : '0;
    upd_uncorrectable_count <= from_memory ? 4'($countones(chk_way_uncorrectable)) : '0;
    upd_parity_count <= from_memory ? 4'($countones(chk_way_parity_error)) : '0;
    upd_meta_error <= from_memory && chk_meta_error;
    upd_saturation <= evicting && victim_single && counter == 3'd7;
    upd_lost_rise <= from_memory && (chk_uncorrectable || chk_lost) && !chk_lost_stored;
    upd_log_error <= from_memory && (chk_way_corrected | chk_way_uncorrectable) != '0;
    upd_log_uncorrectable <= uncorrectable;
    upd_log_way <= log_way;
  end

endmodule
