// Zeroes every row of the bank memories after reset.
module sf_bank_sweep
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweeping,
  output logic [SET_BITS-1:0] sweep_row,
  output logic init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      sweeping <= sweep_row != '1;
      init_done <= sweep_row == '1;
    end
  end

endmodule
