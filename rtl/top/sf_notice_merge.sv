// Notice merge: the bank notice of the cycle into the merge register that feeds discovery.
module sf_notice_merge
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0]                    rs_valid,
  input  logic [3:0][2:0]               rs_notice,
  input  logic [3:0][1:0]               rs_source,
  input  logic [3:0][KEY_BITS-1:0]      rs_line,
  input  logic [3:0][CLUSTERS-1:0]      rs_targets,
  input  logic [3:0][TRACKER_BITS-1:0]  rs_tracker,
  input  logic [3:0][2:0]               rs_op,
  input  logic [3:0][3:0]               rs_cluster,
  input  logic [3:0][ID_BITS-1:0]       rs_id,

  output logic                          nt_valid,
  output logic [2:0]                    nt_notice,
  output logic [1:0]                    nt_source,
  output logic [KEY_BITS-1:0]           nt_line,
  output logic [CLUSTERS-1:0]           nt_targets,
  output logic [TRACKER_BITS-1:0]       nt_tracker,
  output logic [2:0]                    nt_op,
  output logic [3:0]                    nt_cluster,
  output logic [ID_BITS-1:0]            nt_id
);

  logic [3:0]              noticing;
  logic                    any_notice;
  logic [2:0]              notice;
  logic [1:0]              source;
  logic [KEY_BITS-1:0]     line;
  logic [CLUSTERS-1:0]     targets;
  logic [TRACKER_BITS-1:0] tracker;
  logic [2:0]              op;
  logic [3:0]              cluster;
  logic [ID_BITS-1:0]      id;
  logic                    notice_clk;

  // BANK SELECT
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      noticing[b] = rs_valid[b] & (rs_notice[b] != NOTICE_NONE);
    end
  end

  assign any_notice = |noticing;

  always_comb begin
    notice = '0;
    source = '0;
    line = '0;
    targets = '0;
    tracker = '0;
    op = '0;
    cluster = '0;
    id = '0;
    for (int b = 0; b < 4; b++) begin
      notice = notice | (rs_notice[b] & {3{noticing[b]}});
      source = source | (rs_source[b] & {2{noticing[b]}});
      line = line | (rs_line[b] & {KEY_BITS{noticing[b]}});
      targets = targets | (rs_targets[b] & {CLUSTERS{noticing[b]}});
      tracker = tracker | (rs_tracker[b] & {TRACKER_BITS{noticing[b]}});
      op = op | (rs_op[b] & {3{noticing[b]}});
      cluster = cluster | (rs_cluster[b] & {4{noticing[b]}});
      id = id | (rs_id[b] & {ID_BITS{noticing[b]}});
    end
  end

  // MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_valid <= 1'b0;
    end else begin
      nt_valid <= any_notice;
    end
  end

  sf_clock_gate u_notice_gate (
    .clk(clk),
    .enable(any_notice),
    .test_enable(scan_en),
    .gated_clk(notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    nt_notice <= notice;
    nt_source <= source;
    nt_line <= line;
    nt_targets <= targets;
    nt_tracker <= tracker;
    nt_op <= op;
    nt_cluster <= cluster;
    nt_id <= id;
  end

endmodule
