// Four-state run of the slice that fails on any unknown control output once reset has acted.
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;     // synchronous reset reaches the partitions through two flops
  localparam int REQUESTS = 96;
  localparam int DRAIN_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [63:0] req_data = '0;
  logic        rsp_valid;
  logic [47:0] rsp_data;
  logic        snoop_valid;
  logic        snoop_ready = 1'b1;
  logic [63:0] snoop_data;
  logic        snoop_rsp_valid = 1'b0;
  logic [31:0] snoop_rsp_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [27:0] scan_out;

  logic checking = 1'b0;
  int   cycle = 0;
  int   unknown = 0;
  int   accepted = 0;
  int   responses = 0;
  int   acknowledged = 0;

  always #0.5 clk = ~clk;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_data(snoop_data),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_data(snoop_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  task automatic known(string label, logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("cycle %0d: %s is %h", cycle, label, value);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      known("req_ready", 64'(req_ready));
      known("rsp_valid", 64'(rsp_valid));
      known("snoop_valid", 64'(snoop_valid));
      known("reg_ack", 64'(reg_ack));
      known("bank rs_valid", 64'(dut.rs_valid));
      known("bank rs_respond", 64'(dut.rs_respond));
      known("bank rs_notice", 64'(dut.rs_notice));
      known("bank init_done", 64'(dut.bank_init_done));
      known("partition rg_ack", 64'(dut.rg_ack));
      known("discovery dq_valid", 64'(dut.dq_valid));
      known("discovery mt_discovery", 64'(dut.mt_discovery));
      known("discovery snoop_valid", 64'(dut.snoop_valid_q));
      known("discovery free_trackers", 64'(dut.free_trackers));
      known("discovery free_holds", 64'(dut.free_holds));
      if (rsp_valid === 1'b1) begin
        known("rsp_data", 64'(rsp_data));
      end
      if (snoop_valid === 1'b1) begin
        known("snoop_data", snoop_data);
      end
      if (reg_ack === 1'b1) begin
        known("reg_rdata", 64'(reg_rdata));
      end
    end
  end

  always @(posedge clk) begin
    accepted += int'(req_valid === 1'b1 && req_ready === 1'b1);
    responses += int'(rsp_valid === 1'b1);
    acknowledged += int'(reg_ack === 1'b1);
  end

  // REGISTER READ
  task automatic read_register(logic [11:0] address);
    reg_addr <= address;
    reg_req <= 1'b1;
    do @(posedge clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    @(posedge clk);
  endtask

  // STIMULUS
  // Lines step through the banks and reuse a few sets, so hits, misses and victims all occur.
  initial begin
    if (!$isunknown(dut.u_bank0.u_tag_low_ram.u_macro.memory[0]) ||
        !$isunknown(dut.u_bank3.u_meta_ram.u_macro.memory[255])) begin
      $error("the RAM models do not start unknown");
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking <= 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int unit = 0; unit < 6; unit++) begin
      read_register({unit[3:0], 8'h00});
    end

    for (int i = 0; i < REQUESTS; i++) begin
      logic [39:0] line;
      line = {25'(i % 5), 8'(i % 3), 2'(i), 5'd0};
      req_data <= {5'd0, 12'(i), 3'(i % 4), 4'(i % 16), line};
      req_valid <= 1'b1;
      do @(posedge clk); while (req_ready !== 1'b1);
      req_valid <= 1'b0;
    end

    repeat (DRAIN_CYCLES) @(posedge clk);
    read_register(12'h00C);

    $display("%0d cycles checked, %0d requests accepted, %0d responses, %0d register acknowledgements",
             cycle - SETTLE_CYCLES, accepted, responses, acknowledged);
    if (accepted != REQUESTS || responses == 0 || acknowledged != 7) begin
      $error("the run did not reach its traffic");
    end
    if (unknown != 0) begin
      $error("%0d unknown values on control outputs after reset", unknown);
    end
    $display("FOUR STATE %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog: the run stopped at cycle %0d", cycle);
    $finish;
  end

endmodule
