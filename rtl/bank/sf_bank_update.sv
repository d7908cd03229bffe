// Update cycle of a bank lookup: memory write data, the delayed row copy and the result register.
module sf_bank_update
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [BANK_BITS-1:0] bank_id,
  input  logic sweeping,

  // update register
  input  logic upd_valid,
  input  logic [1:0] upd_source,
  input  logic [SET_BITS-1:0] upd_set,
  input  logic [WAYS-1:0][WAY_TAG_BITS-1:0] upd_way_code,
  input  logic [WAYS-1:0][CLUSTERS-1:0] upd_way_presence,
  input  logic [6:0] upd_plru,
  input  logic [2:0] upd_counter,
  input  logic upd_lost,
  input  logic upd_respond,
  input  logic [2:0] upd_notice,
  input  logic [TAG_BITS-1:0] upd_notice_tag,
  input  logic [CLUSTERS-1:0] upd_targets,
  input  logic [TRACKER_BITS-1:0] upd_tracker,
  input  logic [2:0] upd_op,
  input  logic [3:0] upd_cluster,
  input  logic [ID_BITS-1:0] upd_id,
  input  logic [CLUSTERS-1:0] upd_holders,
  input  logic upd_hit,
  input  logic upd_owned,
  input  logic upd_discovered,
  input  logic upd_error,

  // error injection
  input  logic [4:0] inject,
  input  logic [2:0] inject_way,

  // memory write data
  output logic [127:0] tag_data_low,
  output logic [127:0] tag_data_high,
  output logic [127:0] presence_data,
  output logic [31:0] meta_data,

  // delayed row copy
  output logic [WAYS-1:0][WAY_TAG_BITS-1:0] cpy_way_code,
  output logic [WAYS-1:0][CLUSTERS-1:0] cpy_way_presence,
  output logic [6:0] cpy_plru,
  output logic [2:0] cpy_counter,
  output logic cpy_lost,

  // result register
  output logic rs_valid,
  output logic rs_respond,
  output logic [47:0] rs_rsp,
  output logic [2:0] rs_notice,
  output logic [1:0] rs_source,
  output logic [KEY_BITS-1:0] rs_line,
  output logic [CLUSTERS-1:0] rs_targets,
  output logic [TRACKER_BITS-1:0] rs_tracker,
  output logic [2:0] rs_op,
  output logic [3:0] rs_cluster,
  output logic [ID_BITS-1:0] rs_id
);

  logic [WAYS-1:0] parity;
  logic [3:0] stash_check;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] tag_flip;
  logic [WAYS-1:0][CLUSTERS-1:0] presence_flip;
  logic [31:0] meta_flip;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] tag_data;
  logic [CLUSTERS-1:0] rs_holders;
  logic rs_hit;
  logic rs_owned;
  logic rs_discovered;
  logic rs_error;
  logic copy_clock;

  // PARITY AND STASH CHECK BITS
  for (genvar w = 0; w < WAYS; w++) begin : g_parity
    assign parity[w] = ^upd_way_presence[w];
  end

  sf_secded_encode #(
    .DATA_BITS(4),
    .HAMMING_BITS(3)
  ) u_stash_encode (
    .data({upd_lost, upd_counter}),
    .check(stash_check)
  );

  // INJECTED ERRORS
  // Flips go to the memory only, so the forwarded rows stay clean and the next read of the set meets them.
  always_comb begin
    tag_flip = '0;
    presence_flip = '0;
    meta_flip = '0;
    tag_flip[inject_way][0] = inject[0] || inject[1];
    tag_flip[inject_way][1] = inject[1];
    presence_flip[inject_way][0] = inject[2];
    meta_flip[META_COUNTER_LSB] = inject[3] || inject[4];
    meta_flip[META_COUNTER_LSB+1] = inject[4];
  end

  // WRITE DATA
  // The reset sweep writes zero rows through the same port.
  assign tag_data = sweeping ? '0 : upd_way_code ^ tag_flip;
  assign tag_data_low = tag_data[WAYS/2-1:0];
  assign tag_data_high = tag_data[WAYS-1:WAYS/2];
  assign presence_data = sweeping ? '0 : upd_way_presence ^ presence_flip;
  assign meta_data = sweeping ? '0 : {9'd0, stash_check, upd_lost, upd_counter, parity, upd_plru} ^ meta_flip;

  // DELAYED ROW COPY AND RESULT
  sf_clock_gate u_copy_gate (
    .clk(clk),
    .enable(upd_valid),
    .test_enable(test_enable),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    cpy_way_code <= upd_way_code;
    cpy_way_presence <= upd_way_presence;
    cpy_plru <= upd_plru;
    cpy_counter <= upd_counter;
    cpy_lost <= upd_lost;
    rs_source <= upd_source;
    rs_line <= {upd_notice_tag, upd_set, bank_id};
    rs_targets <= upd_targets;
    rs_tracker <= upd_tracker;
    rs_op <= upd_op;
    rs_cluster <= upd_cluster;
    rs_id <= upd_id;
    rs_holders <= upd_holders;
    rs_hit <= upd_hit;
    rs_owned <= upd_owned;
    rs_discovered <= upd_discovered;
    rs_error <= upd_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_respond <= 1'b0;
      rs_notice <= NOTICE_NONE;
    end else begin
      rs_valid <= upd_valid;
      rs_respond <= upd_valid && upd_respond;
      rs_notice <= upd_valid ? upd_notice : NOTICE_NONE;
    end
  end

  // RESPONSE WORD
  assign rs_rsp = {9'd0, rs_error, rs_discovered, rs_owned, rs_hit, rs_holders, rs_op, rs_cluster, rs_id};

endmodule
