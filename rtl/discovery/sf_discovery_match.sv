// Steering match of one lookup line against every busy tracker.
module sf_discovery_match
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       sm_valid,
  input  logic [KEY_BITS-1:0]                        sm_line,
  input  logic [1:0]                                 sm_source,
  input  logic [TRACKER_BITS-1:0]                    sm_tracker,

  input  logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0]   table_line,
  input  logic [TRACKER_ENTRIES-1:0]                 table_matching,
  input  logic [TRACKER_ENTRIES-1:0]                 table_back_invalidation,
  input  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0]   table_outstanding,

  output logic                                       mt_discovery,
  output logic [TRACKER_BITS-1:0]                    mt_tracker,
  output logic [CLUSTERS-1:0]                        mt_pending
);

  // ENTRY REGISTER
  logic                    steer_valid;
  logic [KEY_BITS-1:0]     steer_line;
  logic                    steer_own;
  logic [TRACKER_BITS-1:0] steer_tracker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= sm_valid;
    end
  end

  always_ff @(posedge clk) begin
    steer_line <= sm_line;
    steer_own <= sm_source != SRC_REQUEST;
    steer_tracker <= sm_tracker;
  end

  // COMPARE
  logic [TRACKER_ENTRIES-1:0] line_equal;
  logic [TRACKER_ENTRIES-1:0] discovery_hit;
  logic [TRACKER_ENTRIES-1:0] pending_hit;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_compare
    assign line_equal[i] = table_line[i] == steer_line;
    assign discovery_hit[i] = steer_valid & table_matching[i] & line_equal[i] & ~(steer_own & (steer_tracker == TRACKER_BITS'(i)));
    assign pending_hit[i] = steer_valid & table_back_invalidation[i] & line_equal[i];
  end

  // Only one discovery tracker can be open for a line, so the tracker number is an OR of the hits.
  logic [TRACKER_BITS-1:0] hit_tracker;
  logic [CLUSTERS-1:0]     hit_pending;

  always_comb begin
    hit_tracker = '0;
    hit_pending = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      hit_tracker = hit_tracker | (discovery_hit[i] ? TRACKER_BITS'(i) : '0);
      hit_pending = hit_pending | (pending_hit[i] ? table_outstanding[i] : '0);
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_discovery <= 1'b0;
    end else begin
      mt_discovery <= |discovery_hit;
    end
  end

  always_ff @(posedge clk) begin
    mt_tracker <= hit_tracker;
    mt_pending <= hit_pending;
  end

endmodule
