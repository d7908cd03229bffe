// Register port: unit decode, the registered fabric to each partition and the top's own registers.
module sf_register_port
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      reg_addr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // fabric: banks 0..3, then discovery
  output logic [4:0]       rg_req,
  output logic             rg_write,
  output logic [7:0]       rg_addr,
  output logic [31:0]      rg_wdata,
  input  logic [4:0]       rg_ack,
  input  logic [4:0][31:0] rg_rdata,

  // top registers
  input  logic             accepted,     // a request was taken at the last edge
  input  logic             rsp_valid,
  input  logic             init_done,
  input  logic [5:0]       in_flight,
  output logic [4:0]       slice_id
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } port_state_t;

  port_state_t state;
  logic        req_q;
  logic        write_q;
  logic [3:0]  unit_q;
  logic [5:0]  word_q;
  logic [31:0] wdata_q;
  logic        start;
  logic        partition;
  logic [4:0]  partition_select;
  logic        fabric_clk;
  logic        answer_valid;
  logic [31:0] answered;
  logic [31:0] answer;
  logic        answer_clk;
  logic [31:0] top_rdata;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        rdata_clk;
  logic [31:0] requests;
  logic [31:0] responses;

  // PORT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    unit_q <= reg_addr[11:8];
    word_q <= reg_addr[7:2];
    wdata_q <= reg_wdata;
  end

  // UNIT DECODE
  assign start = (state == IDLE) & req_q;
  assign partition = (unit_q >= UNIT_BANK0) & (unit_q <= UNIT_DISCOVERY);

  always_comb begin
    partition_select = '0;
    for (int p = 0; p < 5; p++) begin
      partition_select[p] = unit_q == UNIT_BANK0 + 4'(p);
    end
  end

  // SEQUENCE
  // the master drops reg_req for a cycle after reg_ack, and DONE waits to see that in req_q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_q) begin
            state <= partition ? BUSY : DONE;
          end
        end
        BUSY: begin
          if (answer_valid) begin
            state <= DONE;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // FABRIC REQUEST
  // rg_req drops in the cycle after the partition's rg_ack, as the port rule asks of a master
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_req <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (start && partition_select[p]) begin
          rg_req[p] <= 1'b1;
        end else if (rg_ack[p]) begin
          rg_req[p] <= 1'b0;
        end
      end
    end
  end

  sf_clock_gate u_fabric_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(fabric_clk)
  );

  always_ff @(posedge fabric_clk) begin
    rg_write <= write_q;
    rg_addr <= {word_q, 2'b00};
    rg_wdata <= wdata_q;
  end

  // FABRIC ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= |rg_ack;
    end
  end

  sf_clock_gate u_answer_gate (
    .clk(clk),
    .enable(|rg_ack),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_comb begin
    answered = '0;
    for (int p = 0; p < 5; p++) begin
      answered = answered | (rg_rdata[p] & {32{rg_ack[p]}});
    end
  end

  always_ff @(posedge answer_clk) begin
    answer <= answered;
  end

  // TOP REGISTERS
  always_comb begin
    top_rdata = '0;
    if (unit_q == UNIT_TOP) begin
      case (word_q)
        6'h00: top_rdata = SLICE_ID_CODE;
        6'h01: top_rdata = {27'd0, slice_id};
        6'h02: top_rdata = {16'd0, 2'd0, in_flight, 7'd0, init_done};
        6'h03: top_rdata = requests;
        6'h04: top_rdata = responses;
        default: top_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_id <= '0;
    end else if (start && write_q && unit_q == UNIT_TOP && word_q == 6'h01) begin
      slice_id <= wdata_q[4:0];
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= '0;
      responses <= '0;
    end else begin
      if (accepted && requests != 32'hFFFF_FFFF) begin
        requests <= requests + 32'd1;
      end
      if (rsp_valid && responses != 32'hFFFF_FFFF) begin
        responses <= responses + 32'd1;
      end
    end
  end

  // ACKNOWLEDGE
  assign finish = (start & ~partition) | ((state == BUSY) & answer_valid);
  assign finish_rdata = (state == BUSY) ? answer : top_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

  sf_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= finish_rdata;
  end

endmodule
