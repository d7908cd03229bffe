// Shift a random pattern through every scan chain of a netlist and compare what comes out.
`timescale 1ns/1ps
`include "chains.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
  localparam bit INVERTED [CHAINS] = `SCAN_INVERTED;
  localparam int EXTRA = 200;           // bits compared beyond each chain's length
  localparam realtime PERIOD = 10ns;    // 100 MHz shift clock

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int longest;
  int cycles;

  `SCAN_TOP dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `SCAN_HELD
  );

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // Inputs change and outputs are read on the falling edge, half a period away from the capture edge.
  initial begin
    longest = 0;
    foreach (LENGTH[c]) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    end
    cycles = longest + EXTRA;

    for (int c = 0; c < CHAINS; c++) begin
      pattern[c].push_back(1'($urandom));
      scan_in[c] = pattern[c][0];
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= LENGTH[c]) begin
          logic expected;
          expected = pattern[c][edge_count - LENGTH[c]] ^ INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (wrong[c] < 4) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", c, edge_count - LENGTH[c], scan_out[c], expected);
            end
            wrong[c]++;
          end
        end
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][edge_count];
      end
    end

    // RESULT
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", c, LENGTH[c],
               INVERTED[c] ? "inverting" : "not inverting", compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] != cycles - LENGTH[c] + 1) begin
        $error("chain %0d does not shift", c);
      end
    end
    $display("SCAN SHIFT %s", wrong.sum() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
