// Lines a bank has just sent for discovery or back-invalidation, kept until the discovery partition matches them.
module sf_bank_window
  import sf_pkg::*;
#(
  parameter int ENTRIES = 5,
  parameter int LIFETIME = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // insertion at the update edge
  input  logic insert,
  input  logic insert_discover,
  input  logic [TAG_BITS-1:0] insert_tag,
  input  logic [SET_BITS-1:0] insert_set,
  input  logic [CLUSTERS-1:0] insert_targets,

  // query from the read cycle
  input  logic [TAG_BITS-1:0] query_tag,
  input  logic [SET_BITS-1:0] query_set,
  output logic query_discover,
  output logic [CLUSTERS-1:0] query_pending
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int AGE_BITS = $clog2(LIFETIME);

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0][AGE_BITS-1:0] age;
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] hit_discover;
  logic [ENTRIES-1:0][CLUSTERS-1:0] hit_targets;
  logic [POINTER_BITS-1:0] pointer;
  logic [ENTRIES-1:0] hit;

  // INSERTION POINTER
  // Entries are reused in turn, so a full window drops its oldest line, which is past the discovery match delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (insert) begin
      pointer <= pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : pointer + 1'b1;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[e] <= 1'b0;
        age[e] <= '0;
      end else if (insert && pointer == e) begin
        live[e] <= 1'b1;
        age[e] <= '0;
      end else if (live[e]) begin
        live[e] <= age[e] != AGE_BITS'(LIFETIME - 1);
        age[e] <= age[e] + 1'b1;
      end
    end

    logic discover;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic [CLUSTERS-1:0] targets;

    sf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert && pointer == e),
      .test_enable(test_enable),
      .gated_clk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      discover <= insert_discover;
      tag <= insert_tag;
      set <= insert_set;
      targets <= insert_targets;
    end

    assign hit[e] = live[e] && tag == query_tag && set == query_set;
    assign hit_discover[e] = hit[e] && discover;
    assign hit_targets[e] = hit[e] ? targets : '0;
  end

  // QUERY
  always_comb begin
    query_discover = 1'b0;
    query_pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      query_discover = query_discover || hit_discover[e];
      query_pending = query_pending | hit_targets[e];
    end
  end

endmodule
