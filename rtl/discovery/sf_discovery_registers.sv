// Discovery counters and status on the register fabric.
module sf_discovery_registers
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rg_req,
  // Every register here is read-only, so the write strobe, data and byte offset go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rg_write,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  input  logic        event_discovery,
  input  logic        event_back_invalidation,
  input  logic        event_dropped,
  input  logic        event_cancelled,
  input  logic        event_replay,
  input  logic [4:0]  free_trackers,
  input  logic [5:0]  free_holds
);

  // ENTRY REGISTER
  logic       request;
  logic [5:0] word;
  logic       served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rg_req;
    end
  end

  always_ff @(posedge clk) begin
    word <= rg_addr[7:2];
  end

  // EVENTS
  localparam int EVENTS = 5;

  logic [EVENTS-1:0]       event_seen;
  logic [EVENTS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {event_replay, event_cancelled, event_dropped, event_back_invalidation, event_discovery};
    end
  end

  // COUNTERS
  for (genvar c = 0; c < EVENTS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (event_seen[c] && counter[c] != 32'hFFFF_FFFF) begin
        counter[c] <= counter[c] + 32'd1;
      end
    end
  end

  // STATUS
  logic [4:0] busy_trackers;
  logic [5:0] held_requests;

  assign busy_trackers = 5'(TRACKER_ENTRIES) - free_trackers;
  assign held_requests = 6'(HOLD_ENTRIES) - free_holds;

  // READ
  logic [31:0] read_data;

  always_comb begin
    case (word)
      6'h00:   read_data = counter[0];
      6'h01:   read_data = counter[1];
      6'h02:   read_data = counter[2];
      6'h03:   read_data = {18'd0, held_requests, 3'd0, busy_trackers};
      6'h04:   read_data = counter[3];
      6'h05:   read_data = counter[4];
      default: read_data = '0;
    endcase
  end

  // ACKNOWLEDGE
  // The request stays high for a cycle or two after the acknowledge, so a served flag stops a second one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_ack <= 1'b0;
      served <= 1'b0;
    end else begin
      rg_ack <= request & ~served;
      served <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !served) begin
      rg_rdata <= read_data;
    end
  end

endmodule
