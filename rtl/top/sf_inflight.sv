// Count of lookups in flight against the trackers and hold slots discovery has free.
module sf_inflight
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    accepted,     // a request was taken at the last edge
  input  logic                    issue_any,
  input  logic                    replay_issue,

  input  logic [4:0]              free_trackers,
  input  logic [5:0]              free_holds,

  output logic [4:0]              headroom,
  output logic                    replay_in_flight,
  output logic [5:0]              in_flight
);

  // A lookup in the steer register from edge s has its notice in the merge register at s+6. Discovery
  // registers it at s+7, changes the tracker or hold slot at s+8 and shows it on free_* at s+9 (measured).
  // Our copy of free_* follows at s+10, which is exactly when the lookup retires here.
  localparam int RETIRE_EDGES = 10;

  logic [4:0]              trackers_q;
  logic [5:0]              holds_q;
  logic [RETIRE_EDGES-1:0] issued_q;
  logic [RETIRE_EDGES-1:0] replays_q;
  logic                    retire;
  logic [6:0]              needed;

  // CREDIT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trackers_q <= '0;
      holds_q <= '0;
    end else begin
      trackers_q <= free_trackers;
      holds_q <= free_holds;
    end
  end

  // RETIRE PIPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      replays_q <= '0;
    end else begin
      issued_q <= {issued_q[RETIRE_EDGES-2:0], issue_any};
      replays_q <= {replays_q[RETIRE_EDGES-2:0], replay_issue};
    end
  end

  assign retire = issued_q[RETIRE_EDGES-1];
  assign replay_in_flight = |replays_q;

  // IN-FLIGHT COUNT
  // Requests count from the edge after acceptance, to keep the pins out of the adder. Steering
  // reserves a credit for the request taken at the last edge and for the one at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {5'd0, accepted} + {5'd0, replay_issue} - {5'd0, retire};
    end
  end

  // HEADROOM
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      needed = {1'b0, in_flight} + 7'(k + 1);
      headroom[k] = ({2'b0, trackers_q} >= needed) & ({1'b0, holds_q} >= needed);
    end
  end

endmodule
