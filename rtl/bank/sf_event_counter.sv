// Saturating 32-bit event counter of the register map.
module sf_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (step != '0) begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
