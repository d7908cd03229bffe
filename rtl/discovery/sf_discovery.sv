// Discovery partition: trackers, hold lists, snoop queue and the steering match.
module sf_discovery
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // SCAN
  // Chains are stitched in layout, so the RTL leaves the scan inputs open and ties the outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [DISCOVERY_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DISCOVERY_CHAINS-1:0]   scan_out,

  // REGISTER FABRIC
  input  logic                          rg_req,
  input  logic                          rg_write,
  input  logic [7:0]                    rg_addr,
  input  logic [31:0]                   rg_wdata,
  output logic                          rg_ack,
  output logic [31:0]                   rg_rdata,

  // STEERING MATCH
  input  logic                          sm_valid,
  input  logic [KEY_BITS-1:0]           sm_line,
  input  logic [1:0]                    sm_source,
  input  logic [TRACKER_BITS-1:0]       sm_tracker,
  output logic                          mt_discovery,
  output logic [TRACKER_BITS-1:0]       mt_tracker,
  output logic [CLUSTERS-1:0]           mt_pending,

  // NOTICES
  input  logic                          nt_valid,
  input  logic [2:0]                    nt_notice,
  input  logic [1:0]                    nt_source,
  input  logic [KEY_BITS-1:0]           nt_line,
  input  logic [CLUSTERS-1:0]           nt_targets,
  input  logic [TRACKER_BITS-1:0]       nt_tracker,
  input  logic [2:0]                    nt_op,
  input  logic [3:0]                    nt_cluster,
  input  logic [ID_BITS-1:0]            nt_id,

  // REINSTALL AND REPLAY LOOKUPS
  output logic                          dq_valid,
  output logic [1:0]                    dq_source,
  output logic [2:0]                    dq_op,
  output logic [3:0]                    dq_cluster,
  output logic [ID_BITS-1:0]            dq_id,
  output logic [KEY_BITS-1:0]           dq_line,
  output logic [TRACKER_BITS-1:0]       dq_tracker,
  output logic [CLUSTERS-1:0]           dq_presence,
  output logic                          dq_owned,
  input  logic                          dq_ready,

  // CREDITS
  output logic [4:0]                    free_trackers,
  output logic [5:0]                    free_holds,

  // SNOOPS
  output logic                          snoop_valid,
  input  logic                          snoop_ready,
  output logic [63:0]                   snoop_data,
  input  logic [4:0]                    slice_id,
  input  logic                          snoop_rsp_valid,
  input  logic [31:0]                   snoop_rsp_data
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;
  assign scan_out = '0;

  // TRACKER VIEW
  logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0] table_line;
  logic [TRACKER_ENTRIES-1:0]               table_matching;
  logic [TRACKER_ENTRIES-1:0]               table_back_invalidation;
  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] table_outstanding;
  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0] table_targets;
  logic [TRACKER_ENTRIES-1:0]               table_kind;

  // UNIT LINKS
  logic                       snoop_push;
  logic [TRACKER_BITS-1:0]    snoop_push_tracker;
  logic                       hold_append;
  logic [TRACKER_ENTRIES-1:0] hold_append_select;
  logic [2:0]                 hold_append_op;
  logic [3:0]                 hold_append_cluster;
  logic [ID_BITS-1:0]         hold_append_id;
  logic                       hold_unlink;
  logic [TRACKER_ENTRIES-1:0] hold_head_select;
  logic [4:0]                 hold_head_entry;
  logic [2:0]                 hold_head_op;
  logic [3:0]                 hold_head_cluster;
  logic [ID_BITS-1:0]         hold_head_id;
  logic                       hold_release;
  logic [4:0]                 hold_release_entry;
  logic [TRACKER_ENTRIES-1:0] hold_nonempty;
  logic                       event_discovery;
  logic                       event_back_invalidation;
  logic                       event_dropped;
  logic                       event_cancelled;
  logic                       event_replay;

  sf_discovery_match #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_match (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sm_valid               (sm_valid),
    .sm_line                (sm_line),
    .sm_source              (sm_source),
    .sm_tracker             (sm_tracker),
    .table_line             (table_line),
    .table_matching         (table_matching),
    .table_back_invalidation(table_back_invalidation),
    .table_outstanding      (table_outstanding),
    .mt_discovery           (mt_discovery),
    .mt_tracker             (mt_tracker),
    .mt_pending             (mt_pending)
  );

  sf_discovery_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .nt_valid               (nt_valid),
    .nt_notice              (nt_notice),
    .nt_source              (nt_source),
    .nt_line                (nt_line),
    .nt_targets             (nt_targets),
    .nt_tracker             (nt_tracker),
    .nt_op                  (nt_op),
    .nt_cluster             (nt_cluster),
    .nt_id                  (nt_id),
    .snoop_rsp_valid        (snoop_rsp_valid),
    .snoop_rsp_data         (snoop_rsp_data),
    .table_line             (table_line),
    .table_matching         (table_matching),
    .table_back_invalidation(table_back_invalidation),
    .table_outstanding      (table_outstanding),
    .table_targets          (table_targets),
    .table_kind             (table_kind),
    .snoop_push             (snoop_push),
    .snoop_push_tracker     (snoop_push_tracker),
    .hold_append            (hold_append),
    .hold_append_select     (hold_append_select),
    .hold_append_op         (hold_append_op),
    .hold_append_cluster    (hold_append_cluster),
    .hold_append_id         (hold_append_id),
    .hold_unlink            (hold_unlink),
    .hold_head_select       (hold_head_select),
    .hold_head_entry        (hold_head_entry),
    .hold_head_op           (hold_head_op),
    .hold_head_cluster      (hold_head_cluster),
    .hold_head_id           (hold_head_id),
    .hold_release           (hold_release),
    .hold_release_entry     (hold_release_entry),
    .hold_nonempty          (hold_nonempty),
    .dq_valid               (dq_valid),
    .dq_source              (dq_source),
    .dq_op                  (dq_op),
    .dq_cluster             (dq_cluster),
    .dq_id                  (dq_id),
    .dq_line                (dq_line),
    .dq_tracker             (dq_tracker),
    .dq_presence            (dq_presence),
    .dq_owned               (dq_owned),
    .dq_ready               (dq_ready),
    .free_trackers          (free_trackers),
    .event_discovery        (event_discovery),
    .event_back_invalidation(event_back_invalidation),
    .event_dropped          (event_dropped),
    .event_cancelled        (event_cancelled),
    .event_replay           (event_replay)
  );

  sf_discovery_hold #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_hold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .append        (hold_append),
    .append_select (hold_append_select),
    .append_op     (hold_append_op),
    .append_cluster(hold_append_cluster),
    .append_id     (hold_append_id),
    .unlink        (hold_unlink),
    .head_select   (hold_head_select),
    .head_entry    (hold_head_entry),
    .head_op       (hold_head_op),
    .head_cluster  (hold_head_cluster),
    .head_id       (hold_head_id),
    .release_valid (hold_release),
    .release_entry (hold_release_entry),
    .nonempty      (hold_nonempty),
    .free_holds    (free_holds)
  );

  sf_discovery_snoop #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_snoop (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (snoop_push),
    .push_tracker (snoop_push_tracker),
    .table_line   (table_line),
    .table_targets(table_targets),
    .table_kind   (table_kind),
    .slice_id     (slice_id),
    .snoop_valid  (snoop_valid),
    .snoop_ready  (snoop_ready),
    .snoop_data   (snoop_data)
  );

  sf_discovery_registers #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rg_req                 (rg_req),
    .rg_write               (rg_write),
    .rg_addr                (rg_addr),
    .rg_wdata               (rg_wdata),
    .rg_ack                 (rg_ack),
    .rg_rdata               (rg_rdata),
    .event_discovery        (event_discovery),
    .event_back_invalidation(event_back_invalidation),
    .event_dropped          (event_dropped),
    .event_cancelled        (event_cancelled),
    .event_replay           (event_replay),
    .free_trackers          (free_trackers),
    .free_holds             (free_holds)
  );

endmodule
