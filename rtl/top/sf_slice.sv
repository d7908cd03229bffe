// Kinloss-SF slice: four banks, discovery and the steering, merge and register logic that joins them.
module sf_slice
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,

  output logic        rsp_valid,
  output logic [47:0] rsp_data,

  output logic        snoop_valid,
  input  logic        snoop_ready,
  output logic [63:0] snoop_data,

  input  logic        snoop_rsp_valid,
  input  logic [31:0] snoop_rsp_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int DISCOVERY_SCAN_LSB = 4 * BANK_CHAINS;
  localparam int TOP_SCAN_LSB = DISCOVERY_SCAN_LSB + DISCOVERY_CHAINS;

  // reset
  logic                          rst_sync_n;
  logic [3:0]                    bank_rst_n;
  logic                          discovery_rst_n;
  logic                          top_rst_n;

  // ingress and steering
  logic                          ready;
  logic                          accept;
  logic [BANK_BITS-1:0]          arriving_bank;
  logic                          issue_new;
  logic                          new_valid;
  logic [KEY_BITS-1:0]           new_line;
  logic [3:0]                    new_cluster;
  logic [2:0]                    new_op;
  logic [ID_BITS-1:0]            new_id;
  logic                          wait_valid;
  logic [KEY_BITS-1:0]           wait_line;
  logic [3:0]                    wait_cluster;
  logic [2:0]                    wait_op;
  logic [ID_BITS-1:0]            wait_id;
  logic                          init_done;
  logic [3:0]                    bank_init_done;

  // credits
  logic [4:0]                    headroom;
  logic                          replay_in_flight;
  logic                          issue_any;
  logic                          replay_issue;
  logic [5:0]                    in_flight;
  logic [4:0]                    free_trackers;
  logic [5:0]                    free_holds;

  // lookup bus
  logic [3:0]                    lk_valid;
  logic [1:0]                    lk_source;
  logic [2:0]                    lk_op;
  logic [3:0]                    lk_cluster;
  logic [ID_BITS-1:0]            lk_id;
  logic [SET_BITS-1:0]           lk_set;
  logic [TAG_BITS-1:0]           lk_tag;
  logic [TRACKER_BITS-1:0]       lk_tracker;
  logic [CLUSTERS-1:0]           lk_presence;
  logic                          lk_owned;

  // match bus and match result
  logic                          sm_valid;
  logic [KEY_BITS-1:0]           sm_line;
  logic [1:0]                    sm_source;
  logic [TRACKER_BITS-1:0]       sm_tracker;
  logic                          mt_discovery;
  logic [TRACKER_BITS-1:0]       mt_tracker;
  logic [CLUSTERS-1:0]           mt_pending;

  // bank results
  logic [3:0]                    rs_valid;
  logic [3:0]                    rs_respond;
  logic [3:0][47:0]              rs_rsp;
  logic [3:0][2:0]               rs_notice;
  logic [3:0][1:0]               rs_source;
  logic [3:0][KEY_BITS-1:0]      rs_line;
  logic [3:0][CLUSTERS-1:0]      rs_targets;
  logic [3:0][TRACKER_BITS-1:0]  rs_tracker;
  logic [3:0][2:0]               rs_op;
  logic [3:0][3:0]               rs_cluster;
  logic [3:0][ID_BITS-1:0]       rs_id;

  // notices
  logic                          nt_valid;
  logic [2:0]                    nt_notice;
  logic [1:0]                    nt_source;
  logic [KEY_BITS-1:0]           nt_line;
  logic [CLUSTERS-1:0]           nt_targets;
  logic [TRACKER_BITS-1:0]       nt_tracker;
  logic [2:0]                    nt_op;
  logic [3:0]                    nt_cluster;
  logic [ID_BITS-1:0]            nt_id;

  // reinstalls and replays
  logic                          dq_valid;
  logic [1:0]                    dq_source;
  logic [2:0]                    dq_op;
  logic [3:0]                    dq_cluster;
  logic [ID_BITS-1:0]            dq_id;
  logic [KEY_BITS-1:0]           dq_line;
  logic [TRACKER_BITS-1:0]       dq_tracker;
  logic [CLUSTERS-1:0]           dq_presence;
  logic                          dq_owned;
  logic                          dq_ready;

  // register fabric
  logic                          reg_ack_q;
  logic                          rsp_valid_q;
  logic                          snoop_valid_q;
  logic                          snoop_ready_gated;
  logic [4:0]                    rg_req;
  logic                          rg_write;
  logic [7:0]                    rg_addr;
  logic [31:0]                   rg_wdata;
  logic [4:0]                    rg_ack;
  logic [4:0][31:0]              rg_rdata;
  logic [4:0]                    slice_id;

  // RESET
  sf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // one flop per partition and one for the top's own logic, each placed beside its loads
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{rst_sync_n}};
    discovery_rst_n <= rst_sync_n;
    top_rst_n <= rst_sync_n;
  end

  // Handshakes and messages stop on the edge where reset is taken, ahead of the synchronous reset.
  // Discovery sees snoop_ready through the same gate, so it never counts a message the mesh did not take.
  assign req_ready = ready & rst_sync_n;
  assign reg_ack = reg_ack_q & rst_sync_n;
  assign rsp_valid = rsp_valid_q & rst_sync_n;
  assign snoop_valid = snoop_valid_q & rst_sync_n;
  assign snoop_ready_gated = snoop_ready & rst_sync_n;

  // INIT
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_init_done;
    end
  end

  // INGRESS AND STEERING
  sf_ingress u_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .accept(accept),
    .arriving_bank(arriving_bank),
    .issue_new(issue_new),
    .new_valid(new_valid),
    .new_line(new_line),
    .new_cluster(new_cluster),
    .new_op(new_op),
    .new_id(new_id),
    .wait_valid(wait_valid),
    .wait_line(wait_line),
    .wait_cluster(wait_cluster),
    .wait_op(wait_op),
    .wait_id(wait_id)
  );

  sf_steer u_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .accept(accept),
    .arriving_bank(arriving_bank),
    .new_valid(new_valid),
    .new_line(new_line),
    .new_cluster(new_cluster),
    .new_op(new_op),
    .new_id(new_id),
    .wait_valid(wait_valid),
    .wait_line(wait_line),
    .wait_cluster(wait_cluster),
    .wait_op(wait_op),
    .wait_id(wait_id),
    .issue_new(issue_new),
    .ready(ready),
    .headroom(headroom),
    .replay_in_flight(replay_in_flight),
    .issue_any(issue_any),
    .replay_issue(replay_issue),
    .dq_valid(dq_valid),
    .dq_source(dq_source),
    .dq_op(dq_op),
    .dq_cluster(dq_cluster),
    .dq_id(dq_id),
    .dq_line(dq_line),
    .dq_tracker(dq_tracker),
    .dq_presence(dq_presence),
    .dq_owned(dq_owned),
    .dq_ready(dq_ready),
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
    .sm_valid(sm_valid),
    .sm_line(sm_line),
    .sm_source(sm_source),
    .sm_tracker(sm_tracker)
  );

  sf_inflight u_inflight (
    .clk(clk),
    .rst_n(top_rst_n),
    .accepted(new_valid),
    .issue_any(issue_any),
    .replay_issue(replay_issue),
    .free_trackers(free_trackers),
    .free_holds(free_holds),
    .headroom(headroom),
    .replay_in_flight(replay_in_flight),
    .in_flight(in_flight)
  );

  // BANKS
  sf_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(2'd0),
    .lk_valid(lk_valid[0]),
    .lk_source(lk_source),
    .lk_op(lk_op),
    .lk_cluster(lk_cluster),
    .lk_id(lk_id),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_tracker(lk_tracker),
    .lk_presence(lk_presence),
    .lk_owned(lk_owned),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .rs_valid(rs_valid[0]),
    .rs_respond(rs_respond[0]),
    .rs_rsp(rs_rsp[0]),
    .rs_notice(rs_notice[0]),
    .rs_source(rs_source[0]),
    .rs_line(rs_line[0]),
    .rs_targets(rs_targets[0]),
    .rs_tracker(rs_tracker[0]),
    .rs_op(rs_op[0]),
    .rs_cluster(rs_cluster[0]),
    .rs_id(rs_id[0]),
    .init_done(bank_init_done[0]),
    .rg_req(rg_req[0]),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack[0]),
    .rg_rdata(rg_rdata[0])
  );

  sf_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(2'd1),
    .lk_valid(lk_valid[1]),
    .lk_source(lk_source),
    .lk_op(lk_op),
    .lk_cluster(lk_cluster),
    .lk_id(lk_id),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_tracker(lk_tracker),
    .lk_presence(lk_presence),
    .lk_owned(lk_owned),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .rs_valid(rs_valid[1]),
    .rs_respond(rs_respond[1]),
    .rs_rsp(rs_rsp[1]),
    .rs_notice(rs_notice[1]),
    .rs_source(rs_source[1]),
    .rs_line(rs_line[1]),
    .rs_targets(rs_targets[1]),
    .rs_tracker(rs_tracker[1]),
    .rs_op(rs_op[1]),
    .rs_cluster(rs_cluster[1]),
    .rs_id(rs_id[1]),
    .init_done(bank_init_done[1]),
    .rg_req(rg_req[1]),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack[1]),
    .rg_rdata(rg_rdata[1])
  );

  sf_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(2'd2),
    .lk_valid(lk_valid[2]),
    .lk_source(lk_source),
    .lk_op(lk_op),
    .lk_cluster(lk_cluster),
    .lk_id(lk_id),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_tracker(lk_tracker),
    .lk_presence(lk_presence),
    .lk_owned(lk_owned),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .rs_valid(rs_valid[2]),
    .rs_respond(rs_respond[2]),
    .rs_rsp(rs_rsp[2]),
    .rs_notice(rs_notice[2]),
    .rs_source(rs_source[2]),
    .rs_line(rs_line[2]),
    .rs_targets(rs_targets[2]),
    .rs_tracker(rs_tracker[2]),
    .rs_op(rs_op[2]),
    .rs_cluster(rs_cluster[2]),
    .rs_id(rs_id[2]),
    .init_done(bank_init_done[2]),
    .rg_req(rg_req[2]),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack[2]),
    .rg_rdata(rg_rdata[2])
  );

  sf_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(2'd3),
    .lk_valid(lk_valid[3]),
    .lk_source(lk_source),
    .lk_op(lk_op),
    .lk_cluster(lk_cluster),
    .lk_id(lk_id),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_tracker(lk_tracker),
    .lk_presence(lk_presence),
    .lk_owned(lk_owned),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .rs_valid(rs_valid[3]),
    .rs_respond(rs_respond[3]),
    .rs_rsp(rs_rsp[3]),
    .rs_notice(rs_notice[3]),
    .rs_source(rs_source[3]),
    .rs_line(rs_line[3]),
    .rs_targets(rs_targets[3]),
    .rs_tracker(rs_tracker[3]),
    .rs_op(rs_op[3]),
    .rs_cluster(rs_cluster[3]),
    .rs_id(rs_id[3]),
    .init_done(bank_init_done[3]),
    .rg_req(rg_req[3]),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack[3]),
    .rg_rdata(rg_rdata[3])
  );

  // DISCOVERY
  sf_discovery u_discovery (
    .clk(clk),
    .rst_n(discovery_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[DISCOVERY_SCAN_LSB +: DISCOVERY_CHAINS]),
    .scan_out(scan_out[DISCOVERY_SCAN_LSB +: DISCOVERY_CHAINS]),
    .sm_valid(sm_valid),
    .sm_line(sm_line),
    .sm_source(sm_source),
    .sm_tracker(sm_tracker),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .nt_valid(nt_valid),
    .nt_notice(nt_notice),
    .nt_source(nt_source),
    .nt_line(nt_line),
    .nt_targets(nt_targets),
    .nt_tracker(nt_tracker),
    .nt_op(nt_op),
    .nt_cluster(nt_cluster),
    .nt_id(nt_id),
    .dq_valid(dq_valid),
    .dq_source(dq_source),
    .dq_op(dq_op),
    .dq_cluster(dq_cluster),
    .dq_id(dq_id),
    .dq_line(dq_line),
    .dq_tracker(dq_tracker),
    .dq_presence(dq_presence),
    .dq_owned(dq_owned),
    .dq_ready(dq_ready),
    .free_trackers(free_trackers),
    .free_holds(free_holds),
    .snoop_valid(snoop_valid_q),
    .snoop_ready(snoop_ready_gated),
    .snoop_data(snoop_data),
    .slice_id(slice_id),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_data(snoop_rsp_data),
    .rg_req(rg_req[4]),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack[4]),
    .rg_rdata(rg_rdata[4])
  );

  // MERGE
  sf_response_merge u_response_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rs_valid(rs_valid),
    .rs_respond(rs_respond),
    .rs_rsp(rs_rsp),
    .rsp_valid(rsp_valid_q),
    .rsp_data(rsp_data)
  );

  sf_notice_merge u_notice_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rs_valid(rs_valid),
    .rs_notice(rs_notice),
    .rs_source(rs_source),
    .rs_line(rs_line),
    .rs_targets(rs_targets),
    .rs_tracker(rs_tracker),
    .rs_op(rs_op),
    .rs_cluster(rs_cluster),
    .rs_id(rs_id),
    .nt_valid(nt_valid),
    .nt_notice(nt_notice),
    .nt_source(nt_source),
    .nt_line(nt_line),
    .nt_targets(nt_targets),
    .nt_tracker(nt_tracker),
    .nt_op(nt_op),
    .nt_cluster(nt_cluster),
    .nt_id(nt_id)
  );

  // REGISTER PORT
  sf_register_port u_register_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_q),
    .reg_rdata(reg_rdata),
    .rg_req(rg_req),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack),
    .rg_rdata(rg_rdata),
    .accepted(new_valid),
    .rsp_valid(rsp_valid),
    .init_done(init_done),
    .in_flight(in_flight),
    .slice_id(slice_id)
  );

  // TOP SCAN CHAINS
  // stitched after placement, so the RTL leaves them open
  assign scan_out[TOP_SCAN_LSB +: TOP_CHAINS] = '0;

endmodule
