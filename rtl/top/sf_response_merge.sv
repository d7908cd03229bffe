// Response merge: one bank result a cycle into the merge register and then the rsp_* port register.
module sf_response_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       rs_valid,
  input  logic [3:0]       rs_respond,
  input  logic [3:0][47:0] rs_rsp,

  output logic             rsp_valid,
  output logic [47:0]      rsp_data
);

  logic [3:0]  responding;
  logic        any_response;
  logic [47:0] merged;
  logic        merge_valid;
  logic [47:0] merge_rsp;
  logic        merge_clk;
  logic        port_clk;

  // BANK SELECT
  // steering issues one lookup a cycle, so at most one bank answers in any cycle
  assign responding = rs_valid & rs_respond;
  assign any_response = |responding;

  always_comb begin
    merged = '0;
    for (int b = 0; b < 4; b++) begin
      merged = merged | (rs_rsp[b] & {48{responding[b]}});
    end
  end

  // MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      merge_valid <= any_response;
      rsp_valid <= merge_valid;
    end
  end

  sf_clock_gate u_merge_gate (
    .clk(clk),
    .enable(any_response),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_rsp <= merged;
  end

  // PORT REGISTER
  sf_clock_gate u_port_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    rsp_data <= merge_rsp;
  end

endmodule
