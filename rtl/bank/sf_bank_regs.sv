// Error counters, error injection and the error log of one bank on the register fabric.
module sf_bank_regs
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register fabric
  input  logic rg_req,
  input  logic rg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] rg_addr,    // word aligned
  input  logic [31:0] rg_wdata,  // only INJECT is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rg_ack,
  output logic [31:0] rg_rdata,

  // events of the lookup in the update register
  input  logic upd_valid,
  input  logic [SET_BITS-1:0] upd_set,
  input  logic [3:0] upd_corrected_count,
  input  logic [3:0] upd_uncorrectable_count,
  input  logic [3:0] upd_parity_count,
  input  logic upd_meta_error,
  input  logic upd_saturation,
  input  logic upd_lost_rise,
  input  logic upd_log_error,
  input  logic upd_log_uncorrectable,
  input  logic [2:0] upd_log_way,

  // error injection into the next written row
  output logic [4:0] inject,
  output logic [2:0] inject_way
);

  localparam logic [5:0] REG_CORRECTED = 6'h00;
  localparam logic [5:0] REG_UNCORRECTABLE = 6'h01;
  localparam logic [5:0] REG_PARITY = 6'h02;
  localparam logic [5:0] REG_META_ERRORS = 6'h03;
  localparam logic [5:0] REG_SATURATIONS = 6'h04;
  localparam logic [5:0] REG_INJECT = 6'h05;
  localparam logic [5:0] REG_LAST_ERROR = 6'h06;
  localparam logic [5:0] REG_LOST_SETS = 6'h07;

  logic served;
  logic access;
  logic [5:0] offset;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] parity;
  logic [31:0] meta_errors;
  logic [31:0] saturations;
  logic [31:0] lost_sets;
  logic [SET_BITS-1:0] last_set;
  logic [2:0] last_way;
  logic last_uncorrectable;
  logic [31:0] read_value;

  // HANDSHAKE
  // served blocks a second acknowledge while the master still holds rg_req after the first.
  assign access = rg_req && !rg_ack && !served;
  assign offset = rg_addr[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_ack <= 1'b0;
      served <= 1'b0;
    end else begin
      rg_ack <= access;
      served <= rg_req && (served || rg_ack);
    end
  end

  // COUNTERS
  sf_event_counter #(.STEP_BITS(4)) u_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid ? upd_corrected_count : 4'd0),
    .count(corrected)
  );

  sf_event_counter #(.STEP_BITS(4)) u_uncorrectable (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid ? upd_uncorrectable_count : 4'd0),
    .count(uncorrectable)
  );

  sf_event_counter #(.STEP_BITS(4)) u_parity (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid ? upd_parity_count : 4'd0),
    .count(parity)
  );

  sf_event_counter u_meta_errors (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid && upd_meta_error),
    .count(meta_errors)
  );

  sf_event_counter u_saturations (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid && upd_saturation),
    .count(saturations)
  );

  sf_event_counter u_lost_sets (
    .clk(clk),
    .rst_n(rst_n),
    .step(upd_valid && upd_lost_rise),
    .count(lost_sets)
  );

  // INJECT AND LAST ERROR
  // A register write wins over the clear by the row write in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
      inject_way <= '0;
      last_set <= '0;
      last_way <= '0;
      last_uncorrectable <= 1'b0;
    end else begin
      if (access && rg_write && offset == REG_INJECT) begin
        inject <= rg_wdata[4:0];
        inject_way <= rg_wdata[10:8];
      end else if (upd_valid) begin
        inject <= '0;
      end
      if (upd_valid && upd_log_error) begin
        last_set <= upd_set;
        last_way <= upd_log_way;
        last_uncorrectable <= upd_log_uncorrectable;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (offset)
      REG_CORRECTED: read_value = corrected;
      REG_UNCORRECTABLE: read_value = uncorrectable;
      REG_PARITY: read_value = parity;
      REG_META_ERRORS: read_value = meta_errors;
      REG_SATURATIONS: read_value = saturations;
      REG_INJECT: read_value = {21'd0, inject_way, 3'd0, inject};
      REG_LAST_ERROR: read_value = {19'd0, last_uncorrectable, 1'b0, last_way, last_set};
      REG_LOST_SETS: read_value = lost_sets;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rg_rdata <= read_value;
    end
  end

endmodule
