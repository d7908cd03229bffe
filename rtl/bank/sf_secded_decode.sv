// Single-error correction and double-error detection of one SEC-DED word.
module sf_secded_decode #(
  parameter int DATA_BITS = 26,
  parameter int HAMMING_BITS = 5,
  localparam int WORD_BITS = DATA_BITS + HAMMING_BITS + 1
) (
  input  logic [WORD_BITS-1:0] word,       // {overall, hamming, data}
  output logic [WORD_BITS-1:0] corrected,
  output logic single_error,
  output logic double_error
);

  function automatic logic [DATA_BITS-1:0][HAMMING_BITS-1:0] positions();
    logic [DATA_BITS-1:0][HAMMING_BITS-1:0] table_out;
    int index;
    table_out = '0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        table_out[index] = position[HAMMING_BITS-1:0];
        index++;
      end
    end
    return table_out;
  endfunction

  localparam logic [DATA_BITS-1:0][HAMMING_BITS-1:0] POSITION = positions();

  logic [DATA_BITS-1:0] data;
  logic [HAMMING_BITS-1:0] hamming;
  logic [HAMMING_BITS-1:0] syndrome;
  logic parity;
  logic [WORD_BITS-1:0] flip;

  assign data = word[DATA_BITS-1:0];
  assign hamming = word[DATA_BITS+:HAMMING_BITS];
  assign parity = ^word;

  // SYNDROME
  always_comb begin
    syndrome = hamming;
    for (int i = 0; i < DATA_BITS; i++) begin
      syndrome = syndrome ^ (POSITION[i] & {HAMMING_BITS{data[i]}});
    end
  end

  // FLIP VECTOR
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      flip[i] = parity && syndrome == POSITION[i];
    end
    for (int k = 0; k < HAMMING_BITS; k++) begin
      flip[DATA_BITS+k] = parity && syndrome == HAMMING_BITS'(1 << k);
    end
    flip[WORD_BITS-1] = parity && syndrome == '0;
  end

  assign corrected = word ^ flip;
  assign single_error = parity;
  assign double_error = !parity && syndrome != '0;

endmodule
