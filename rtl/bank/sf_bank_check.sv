// Read cycle of a bank lookup: correction, parity and matches into the check register.
module sf_bank_check
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // lookup in the read cycle
  input  logic rd_valid,
  input  logic [1:0] rd_source,
  input  logic [2:0] rd_op,
  input  logic [3:0] rd_cluster,
  input  logic [ID_BITS-1:0] rd_id,
  input  logic [SET_BITS-1:0] rd_set,
  input  logic [TAG_BITS-1:0] rd_tag,
  input  logic [TRACKER_BITS-1:0] rd_tracker,
  input  logic [CLUSTERS-1:0] rd_presence,
  input  logic rd_owned,

  // memory rows
  input  logic [127:0] tag_row_low,
  input  logic [127:0] tag_row_high,
  input  logic [127:0] presence_row,
  input  logic [31:0] meta_row,

  // discovery match
  input  logic mt_discovery,
  input  logic [TRACKER_BITS-1:0] mt_tracker,
  input  logic [CLUSTERS-1:0] mt_pending,

  // older lookups of this bank
  input  logic ahead_one_valid,
  input  logic [SET_BITS-1:0] ahead_one_set,
  input  logic ahead_two_valid,
  input  logic [SET_BITS-1:0] ahead_two_set,
  input  logic window_discover,
  input  logic [CLUSTERS-1:0] window_pending,

  // check register
  output logic chk_valid,
  output logic [1:0] chk_source,
  output logic [2:0] chk_op,
  output logic [3:0] chk_cluster,
  output logic [ID_BITS-1:0] chk_id,
  output logic [SET_BITS-1:0] chk_set,
  output logic [TAG_BITS-1:0] chk_tag,
  output logic [TRACKER_BITS-1:0] chk_tracker,
  output logic [CLUSTERS-1:0] chk_presence,
  output logic chk_owned,
  output logic [WAYS-1:0][WAY_TAG_BITS-1:0] chk_way_code,
  output logic [WAYS-1:0][CLUSTERS-1:0] chk_way_presence,
  output logic [WAYS-1:0] chk_way_live,
  output logic [WAYS-1:0] chk_way_single,
  output logic [WAYS-1:0] chk_way_corrected,
  output logic [WAYS-1:0] chk_way_uncorrectable,
  output logic [WAYS-1:0] chk_way_parity_error,
  output logic chk_uncorrectable,
  output logic [6:0] chk_plru,
  output logic [2:0] chk_counter,
  output logic chk_lost,
  output logic chk_lost_stored,
  output logic chk_meta_error,
  output logic [5:0] chk_check_shared,
  output logic [5:0] chk_check_owned,
  output logic chk_forward_one,
  output logic chk_forward_two,
  output logic chk_mt_discovery,
  output logic [TRACKER_BITS-1:0] chk_mt_tracker,
  output logic [CLUSTERS-1:0] chk_mt_pending,
  output logic chk_window_discover,
  output logic [CLUSTERS-1:0] chk_window_pending
);

  logic [WAYS-1:0][WAY_TAG_BITS-1:0] raw_code;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] fixed_code;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] way_code;
  logic [WAYS-1:0][CLUSTERS-1:0] way_presence;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_single;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_uncorrectable;
  logic [WAYS-1:0] way_parity_error;
  logic [7:0] stash_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] stash_fixed;  // check bits are re-encoded at the write
  /* verilator lint_on UNUSEDSIGNAL */
  logic stash_corrected;
  logic stash_uncorrectable;
  logic [5:0] check_shared;
  logic [5:0] check_owned;
  logic check_clock;

  assign raw_code = {tag_row_high, tag_row_low};

  // TAG CORRECTION
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sf_secded_decode #(
      .DATA_BITS(TAG_BITS + 1),
      .HAMMING_BITS(5)
    ) u_decode (
      .word(raw_code[w]),
      .corrected(fixed_code[w]),
      .single_error(way_corrected[w]),
      .double_error(way_uncorrectable[w])
    );

    // A way with an uncorrectable tag is scrubbed to zero and reads as invalid.
    assign way_code[w] = way_uncorrectable[w] ? '0 : fixed_code[w];

    // PRESENCE PARITY
    assign way_parity_error[w] = ^{presence_row[CLUSTERS*w+:CLUSTERS], meta_row[META_PARITY_LSB+w]};

    always_comb begin
      way_presence[w] = presence_row[CLUSTERS*w+:CLUSTERS];
      if (way_parity_error[w]) begin
        way_presence[w] = '1;
      end
      if (way_uncorrectable[w]) begin
        way_presence[w] = '0;
      end
    end

    // WAY STATE
    assign way_live[w] = way_presence[w] != '0;
    assign way_single[w] = way_presence[w] != '0 && (way_presence[w] & (way_presence[w] - 1'b1)) == '0;
  end

  // STASH WORD
  assign stash_word = {meta_row[META_CHECK_LSB+:4], meta_row[META_LOST], meta_row[META_COUNTER_LSB+:3]};

  sf_secded_decode #(
    .DATA_BITS(4),
    .HAMMING_BITS(3)
  ) u_stash_decode (
    .word(stash_word),
    .corrected(stash_fixed),
    .single_error(stash_corrected),
    .double_error(stash_uncorrectable)
  );

  // CHECK BITS OF THE LOOKUP TAG
  sf_secded_encode #(
    .DATA_BITS(TAG_BITS + 1),
    .HAMMING_BITS(5)
  ) u_encode_shared (
    .data({1'b0, rd_tag}),
    .check(check_shared)
  );

  sf_secded_encode #(
    .DATA_BITS(TAG_BITS + 1),
    .HAMMING_BITS(5)
  ) u_encode_owned (
    .data({1'b1, rd_tag}),
    .check(check_owned)
  );

  // CHECK REGISTER
  sf_clock_gate u_check_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(test_enable),
    .gated_clk(check_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= rd_valid;
    end
  end

  always_ff @(posedge check_clock) begin
    chk_source <= rd_source;
    chk_op <= rd_op;
    chk_cluster <= rd_cluster;
    chk_id <= rd_id;
    chk_set <= rd_set;
    chk_tag <= rd_tag;
    chk_tracker <= rd_tracker;
    chk_presence <= rd_presence;
    chk_owned <= rd_owned;
    chk_way_code <= way_code;
    chk_way_presence <= way_presence;
    chk_way_live <= way_live;
    chk_way_single <= way_single;
    chk_way_corrected <= way_corrected;
    chk_way_uncorrectable <= way_uncorrectable;
    chk_way_parity_error <= way_parity_error;
    chk_uncorrectable <= |way_uncorrectable;
    chk_plru <= meta_row[META_PLRU_LSB+:7];
    chk_counter <= stash_fixed[2:0];
    chk_lost <= stash_fixed[3] || stash_uncorrectable;
    chk_lost_stored <= stash_fixed[3];
    chk_meta_error <= stash_corrected || stash_uncorrectable;
    chk_check_shared <= check_shared;
    chk_check_owned <= check_owned;
    chk_forward_one <= ahead_one_valid && ahead_one_set == rd_set;
    chk_forward_two <= ahead_two_valid && ahead_two_set == rd_set;
    chk_mt_discovery <= mt_discovery;
    chk_mt_tracker <= mt_tracker;
    chk_mt_pending <= mt_pending;
    chk_window_discover <= window_discover;
    chk_window_pending <= window_pending;
  end

endmodule
