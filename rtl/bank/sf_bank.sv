// Bank partition of the snoop filter: 8 ways of 256 sets with a read-modify-write pipeline.
module sf_bank
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,  // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic [BANK_BITS-1:0] bank_id,

  // register fabric
  input  logic rg_req,
  input  logic rg_write,
  input  logic [7:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic rg_ack,
  output logic [31:0] rg_rdata,

  // lookup from steering
  input  logic lk_valid,
  input  logic [1:0] lk_source,
  input  logic [2:0] lk_op,
  input  logic [3:0] lk_cluster,
  input  logic [ID_BITS-1:0] lk_id,
  input  logic [SET_BITS-1:0] lk_set,
  input  logic [TAG_BITS-1:0] lk_tag,
  input  logic [TRACKER_BITS-1:0] lk_tracker,
  input  logic [CLUSTERS-1:0] lk_presence,
  input  logic lk_owned,

  // discovery match
  input  logic mt_discovery,
  input  logic [TRACKER_BITS-1:0] mt_tracker,
  input  logic [CLUSTERS-1:0] mt_pending,

  // result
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
  output logic [ID_BITS-1:0] rs_id,
  output logic init_done
);

  logic test_enable;

  logic in_valid;
  logic [1:0] in_source;
  logic [2:0] in_op;
  logic [3:0] in_cluster;
  logic [ID_BITS-1:0] in_id;
  logic [SET_BITS-1:0] in_set;
  logic [TAG_BITS-1:0] in_tag;
  logic [TRACKER_BITS-1:0] in_tracker;
  logic [CLUSTERS-1:0] in_presence;
  logic in_owned;
  logic input_clock;

  logic rd_valid;
  logic [1:0] rd_source;
  logic [2:0] rd_op;
  logic [3:0] rd_cluster;
  logic [ID_BITS-1:0] rd_id;
  logic [SET_BITS-1:0] rd_set;
  logic [TAG_BITS-1:0] rd_tag;
  logic [TRACKER_BITS-1:0] rd_tracker;
  logic [CLUSTERS-1:0] rd_presence;
  logic rd_owned;
  logic read_clock;

  logic sweeping;
  logic [SET_BITS-1:0] sweep_row;
  logic ram_enable;
  logic ram_write;
  logic [SET_BITS-1:0] ram_address;
  logic [127:0] tag_row_low;
  logic [127:0] tag_row_high;
  logic [127:0] presence_row;
  logic [31:0] meta_row;
  logic [127:0] tag_data_low;
  logic [127:0] tag_data_high;
  logic [127:0] presence_data;
  logic [31:0] meta_data;

  logic window_discover;
  logic [CLUSTERS-1:0] window_pending;

  logic chk_valid;
  logic [1:0] chk_source;
  logic [2:0] chk_op;
  logic [3:0] chk_cluster;
  logic [ID_BITS-1:0] chk_id;
  logic [SET_BITS-1:0] chk_set;
  logic [TAG_BITS-1:0] chk_tag;
  logic [TRACKER_BITS-1:0] chk_tracker;
  logic [CLUSTERS-1:0] chk_presence;
  logic chk_owned;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] chk_way_code;
  logic [WAYS-1:0][CLUSTERS-1:0] chk_way_presence;
  logic [WAYS-1:0] chk_way_live;
  logic [WAYS-1:0] chk_way_single;
  logic [WAYS-1:0] chk_way_corrected;
  logic [WAYS-1:0] chk_way_uncorrectable;
  logic [WAYS-1:0] chk_way_parity_error;
  logic chk_uncorrectable;
  logic [6:0] chk_plru;
  logic [2:0] chk_counter;
  logic chk_lost;
  logic chk_lost_stored;
  logic chk_meta_error;
  logic [5:0] chk_check_shared;
  logic [5:0] chk_check_owned;
  logic chk_forward_one;
  logic chk_forward_two;
  logic chk_mt_discovery;
  logic [TRACKER_BITS-1:0] chk_mt_tracker;
  logic [CLUSTERS-1:0] chk_mt_pending;
  logic chk_window_discover;
  logic [CLUSTERS-1:0] chk_window_pending;

  logic upd_valid;
  logic [1:0] upd_source;
  logic [SET_BITS-1:0] upd_set;
  logic [WAYS-1:0][WAY_TAG_BITS-1:0] upd_way_code;
  logic [WAYS-1:0][CLUSTERS-1:0] upd_way_presence;
  logic [6:0] upd_plru;
  logic [2:0] upd_counter;
  logic upd_lost;
  logic upd_respond;
  logic [2:0] upd_notice;
  logic [TAG_BITS-1:0] upd_notice_tag;
  logic [CLUSTERS-1:0] upd_targets;
  logic [TRACKER_BITS-1:0] upd_tracker;
  logic [2:0] upd_op;
  logic [3:0] upd_cluster;
  logic [ID_BITS-1:0] upd_id;
  logic [CLUSTERS-1:0] upd_holders;
  logic upd_hit;
  logic upd_owned;
  logic upd_discovered;
  logic upd_error;
  logic [3:0] upd_corrected_count;
  logic [3:0] upd_uncorrectable_count;
  logic [3:0] upd_parity_count;
  logic upd_meta_error;
  logic upd_saturation;
  logic upd_lost_rise;
  logic upd_log_error;
  logic upd_log_uncorrectable;
  logic [2:0] upd_log_way;

  logic [WAYS-1:0][WAY_TAG_BITS-1:0] cpy_way_code;
  logic [WAYS-1:0][CLUSTERS-1:0] cpy_way_presence;
  logic [6:0] cpy_plru;
  logic [2:0] cpy_counter;
  logic cpy_lost;

  logic [4:0] inject;
  logic [2:0] inject_way;

  assign test_enable = test_mode || scan_en;
  assign scan_out = '0;

  // INPUT REGISTER
  sf_clock_gate u_input_gate (
    .clk(clk),
    .enable(lk_valid),
    .test_enable(test_enable),
    .gated_clk(input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lk_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    in_source <= lk_source;
    in_op <= lk_op;
    in_cluster <= lk_cluster;
    in_id <= lk_id;
    in_set <= lk_set;
    in_tag <= lk_tag;
    in_tracker <= lk_tracker;
    in_presence <= lk_presence;
    in_owned <= lk_owned;
  end

  // READ STAGE
  sf_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= in_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    rd_source <= in_source;
    rd_op <= in_op;
    rd_cluster <= in_cluster;
    rd_id <= in_id;
    rd_set <= in_set;
    rd_tag <= in_tag;
    rd_tracker <= in_tracker;
    rd_presence <= in_presence;
    rd_owned <= in_owned;
  end

  // MEMORY PORT
  // Steering never reads a bank on the edge of an older lookup's write, so the write simply takes the port.
  sf_bank_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .sweeping(sweeping),
    .sweep_row(sweep_row),
    .init_done(init_done)
  );

  assign ram_write = sweeping || upd_valid;
  assign ram_enable = ram_write || in_valid;

  always_comb begin
    ram_address = in_set;
    if (sweeping) begin
      ram_address = sweep_row;
    end else if (upd_valid) begin
      ram_address = upd_set;
    end
  end

  sf_row_ram u_tag_low_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(tag_data_low),
    .read_data(tag_row_low)
  );

  sf_row_ram u_tag_high_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(tag_data_high),
    .read_data(tag_row_high)
  );

  sf_row_ram u_presence_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(presence_data),
    .read_data(presence_row)
  );

  sf_meta_ram u_meta_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(meta_data),
    .read_data(meta_row)
  );

  // NOTICE WINDOW
  sf_bank_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .insert(upd_valid && (upd_notice == NOTICE_DISCOVER || upd_targets != '0)),
    .insert_discover(upd_notice == NOTICE_DISCOVER),
    .insert_tag(upd_notice_tag),
    .insert_set(upd_set),
    .insert_targets(upd_targets),
    .query_tag(rd_tag),
    .query_set(rd_set),
    .query_discover(window_discover),
    .query_pending(window_pending)
  );

  // CHECK
  sf_bank_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .rd_valid(rd_valid),
    .rd_source(rd_source),
    .rd_op(rd_op),
    .rd_cluster(rd_cluster),
    .rd_id(rd_id),
    .rd_set(rd_set),
    .rd_tag(rd_tag),
    .rd_tracker(rd_tracker),
    .rd_presence(rd_presence),
    .rd_owned(rd_owned),
    .tag_row_low(tag_row_low),
    .tag_row_high(tag_row_high),
    .presence_row(presence_row),
    .meta_row(meta_row),
    .mt_discovery(mt_discovery),
    .mt_tracker(mt_tracker),
    .mt_pending(mt_pending),
    .ahead_one_valid(chk_valid),
    .ahead_one_set(chk_set),
    .ahead_two_valid(upd_valid),
    .ahead_two_set(upd_set),
    .window_discover(window_discover),
    .window_pending(window_pending),
    .chk_valid(chk_valid),
    .chk_source(chk_source),
    .chk_op(chk_op),
    .chk_cluster(chk_cluster),
    .chk_id(chk_id),
    .chk_set(chk_set),
    .chk_tag(chk_tag),
    .chk_tracker(chk_tracker),
    .chk_presence(chk_presence),
    .chk_owned(chk_owned),
    .chk_way_code(chk_way_code),
    .chk_way_presence(chk_way_presence),
    .chk_way_live(chk_way_live),
    .chk_way_single(chk_way_single),
    .chk_way_corrected(chk_way_corrected),
    .chk_way_uncorrectable(chk_way_uncorrectable),
    .chk_way_parity_error(chk_way_parity_error),
    .chk_uncorrectable(chk_uncorrectable),
    .chk_plru(chk_plru),
    .chk_counter(chk_counter),
    .chk_lost(chk_lost),
    .chk_lost_stored(chk_lost_stored),
    .chk_meta_error(chk_meta_error),
    .chk_check_shared(chk_check_shared),
    .chk_check_owned(chk_check_owned),
    .chk_forward_one(chk_forward_one),
    .chk_forward_two(chk_forward_two),
    .chk_mt_discovery(chk_mt_discovery),
    .chk_mt_tracker(chk_mt_tracker),
    .chk_mt_pending(chk_mt_pending),
    .chk_window_discover(chk_window_discover),
    .chk_window_pending(chk_window_pending)
  );

  // COMPARE
  sf_bank_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .chk_valid(chk_valid),
    .chk_source(chk_source),
    .chk_op(chk_op),
    .chk_cluster(chk_cluster),
    .chk_id(chk_id),
    .chk_set(chk_set),
    .chk_tag(chk_tag),
    .chk_tracker(chk_tracker),
    .chk_presence(chk_presence),
    .chk_owned(chk_owned),
    .chk_way_code(chk_way_code),
    .chk_way_presence(chk_way_presence),
    .chk_way_live(chk_way_live),
    .chk_way_single(chk_way_single),
    .chk_way_corrected(chk_way_corrected),
    .chk_way_uncorrectable(chk_way_uncorrectable),
    .chk_way_parity_error(chk_way_parity_error),
    .chk_uncorrectable(chk_uncorrectable),
    .chk_plru(chk_plru),
    .chk_counter(chk_counter),
    .chk_lost(chk_lost),
    .chk_lost_stored(chk_lost_stored),
    .chk_meta_error(chk_meta_error),
    .chk_check_shared(chk_check_shared),
    .chk_check_owned(chk_check_owned),
    .chk_forward_one(chk_forward_one),
    .chk_forward_two(chk_forward_two),
    .chk_mt_discovery(chk_mt_discovery),
    .chk_mt_tracker(chk_mt_tracker),
    .chk_mt_pending(chk_mt_pending),
    .chk_window_discover(chk_window_discover),
    .chk_window_pending(chk_window_pending),
    .cpy_way_code(cpy_way_code),
    .cpy_way_presence(cpy_way_presence),
    .cpy_plru(cpy_plru),
    .cpy_counter(cpy_counter),
    .cpy_lost(cpy_lost),
    .two_notice(rs_notice),
    .two_notice_tag(rs_line[KEY_BITS-1-:TAG_BITS]),
    .two_targets(rs_targets),
    .upd_valid(upd_valid),
    .upd_source(upd_source),
    .upd_set(upd_set),
    .upd_way_code(upd_way_code),
    .upd_way_presence(upd_way_presence),
    .upd_plru(upd_plru),
    .upd_counter(upd_counter),
    .upd_lost(upd_lost),
    .upd_respond(upd_respond),
    .upd_notice(upd_notice),
    .upd_notice_tag(upd_notice_tag),
    .upd_targets(upd_targets),
    .upd_tracker(upd_tracker),
    .upd_op(upd_op),
    .upd_cluster(upd_cluster),
    .upd_id(upd_id),
    .upd_holders(upd_holders),
    .upd_hit(upd_hit),
    .upd_owned(upd_owned),
    .upd_discovered(upd_discovered),
    .upd_error(upd_error),
    .upd_corrected_count(upd_corrected_count),
    .upd_uncorrectable_count(upd_uncorrectable_count),
    .upd_parity_count(upd_parity_count),
    .upd_meta_error(upd_meta_error),
    .upd_saturation(upd_saturation),
    .upd_lost_rise(upd_lost_rise),
    .upd_log_error(upd_log_error),
    .upd_log_uncorrectable(upd_log_uncorrectable),
    .upd_log_way(upd_log_way)
  );

  // UPDATE
  sf_bank_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .bank_id(bank_id),
    .sweeping(sweeping),
    .upd_valid(upd_valid),
    .upd_source(upd_source),
    .upd_set(upd_set),
    .upd_way_code(upd_way_code),
    .upd_way_presence(upd_way_presence),
    .upd_plru(upd_plru),
    .upd_counter(upd_counter),
    .upd_lost(upd_lost),
    .upd_respond(upd_respond),
    .upd_notice(upd_notice),
    .upd_notice_tag(upd_notice_tag),
    .upd_targets(upd_targets),
    .upd_tracker(upd_tracker),
    .upd_op(upd_op),
    .upd_cluster(upd_cluster),
    .upd_id(upd_id),
    .upd_holders(upd_holders),
    .upd_hit(upd_hit),
    .upd_owned(upd_owned),
    .upd_discovered(upd_discovered),
    .upd_error(upd_error),
    .inject(inject),
    .inject_way(inject_way),
    .tag_data_low(tag_data_low),
    .tag_data_high(tag_data_high),
    .presence_data(presence_data),
    .meta_data(meta_data),
    .cpy_way_code(cpy_way_code),
    .cpy_way_presence(cpy_way_presence),
    .cpy_plru(cpy_plru),
    .cpy_counter(cpy_counter),
    .cpy_lost(cpy_lost),
    .rs_valid(rs_valid),
    .rs_respond(rs_respond),
    .rs_rsp(rs_rsp),
    .rs_notice(rs_notice),
    .rs_source(rs_source),
    .rs_line(rs_line),
    .rs_targets(rs_targets),
    .rs_tracker(rs_tracker),
    .rs_op(rs_op),
    .rs_cluster(rs_cluster),
    .rs_id(rs_id)
  );

  // REGISTERS
  sf_bank_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .rg_req(rg_req),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack),
    .rg_rdata(rg_rdata),
    .upd_valid(upd_valid),
    .upd_set(upd_set),
    .upd_corrected_count(upd_corrected_count),
    .upd_uncorrectable_count(upd_uncorrectable_count),
    .upd_parity_count(upd_parity_count),
    .upd_meta_error(upd_meta_error),
    .upd_saturation(upd_saturation),
    .upd_lost_rise(upd_lost_rise),
    .upd_log_error(upd_log_error),
    .upd_log_uncorrectable(upd_log_uncorrectable),
    .upd_log_way(upd_log_way),
    .inject(inject),
    .inject_way(inject_way)
  );

endmodule
