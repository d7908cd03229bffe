// Reset synchronizer with asynchronous assertion and a two-flop release.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan capture takes reset straight from the pin, because these two flops are left off the chains
  assign rst_sync_n = test_mode ? rst_n : stage_q[1];

endmodule
