// Two-entry ingress queue: the request taken at the pins and one that waits a cycle for its slot.
module sf_ingress
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  input  logic                  req_ready,
  // line bits 4:0 and the reserved bits are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  accept,
  output logic [BANK_BITS-1:0]  arriving_bank,

  input  logic                  issue_new,
  output logic                  new_valid,
  output logic [KEY_BITS-1:0]   new_line,
  output logic [3:0]            new_cluster,
  output logic [2:0]            new_op,
  output logic [ID_BITS-1:0]    new_id,

  output logic                  wait_valid,
  output logic [KEY_BITS-1:0]   wait_line,
  output logic [3:0]            wait_cluster,
  output logic [2:0]            wait_op,
  output logic [ID_BITS-1:0]    wait_id
);

  logic new_clk;
  logic wait_clk;
  logic hold;

  // PIN SIDE
  assign accept = req_valid & req_ready;
  assign arriving_bank = req_data[REQ_LINE_LSB+5 +: BANK_BITS];

  // the new entry stays when it could not issue, and always leaves the next cycle
  assign hold = new_valid & ~issue_new;

  // ENTRY VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      new_valid <= accept;
      wait_valid <= hold;
    end
  end

  // NEW ENTRY
  sf_clock_gate u_new_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_line <= req_data[REQ_LINE_LSB+5 +: KEY_BITS];
    new_cluster <= req_data[REQ_CLUSTER_LSB +: 4];
    new_op <= req_data[REQ_OP_LSB +: 3];
    new_id <= req_data[REQ_ID_LSB +: ID_BITS];
  end

  // WAITING ENTRY
  sf_clock_gate u_wait_gate (
    .clk(clk),
    .enable(hold),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_line <= new_line;
    wait_cluster <= new_cluster;
    wait_op <= new_op;
    wait_id <= new_id;
  end

endmodule
