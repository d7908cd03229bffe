// Faults that the testbench plants in 256x128 rows as they are written.
/* verilator lint_off DECLFILENAME */
package fakeram_256x128_fault_pkg;

  typedef struct {
    logic [7:0] address;
    logic [127:0] mask;    // bits of the written row that must match
    logic [127:0] value;
    logic [127:0] flip;
  } fault_t;

  fault_t planted[$];

  // Takes the faults that match a row being written and returns the bits to flip in it.
  function automatic logic [127:0] take(logic [7:0] address, logic [127:0] data);
    logic [127:0] flip;
    flip = '0;
    for (int i = planted.size() - 1; i >= 0; i--) begin
      if (planted[i].address == address && (data & planted[i].mask) == planted[i].value) begin
        flip ^= planted[i].flip;
        planted.delete(i);
      end
    end
    return flip;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

// Simulation model of the 256x128 macro that replaces a row on write.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // Read returns the row before the write, and rd_out holds while idle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in ^ fakeram_256x128_fault_pkg::take(addr_in, wd_in);
      end
    end
  end

endmodule
