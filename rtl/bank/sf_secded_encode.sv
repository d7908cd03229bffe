// Hamming check bits and overall parity of one SEC-DED word.
module sf_secded_encode #(
  parameter int DATA_BITS = 26,
  parameter int HAMMING_BITS = 5
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [HAMMING_BITS:0] check  // {overall, hamming}
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  function automatic logic [HAMMING_BITS-1:0][DATA_BITS-1:0] coverage();
    logic [HAMMING_BITS-1:0][DATA_BITS-1:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        for (int k = 0; k < HAMMING_BITS; k++) begin
          mask[k][index] = position[k];
        end
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [HAMMING_BITS-1:0][DATA_BITS-1:0] COVERAGE = coverage();

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    for (int k = 0; k < HAMMING_BITS; k++) begin
      hamming[k] = ^(data & COVERAGE[k]);
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
