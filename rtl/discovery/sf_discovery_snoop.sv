// Snoop queue of tracker numbers in front of the snoop output register.
module sf_discovery_snoop
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,

  input  logic                                       push,
  input  logic [TRACKER_BITS-1:0]                    push_tracker,

  input  logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0]   table_line,
  input  logic [TRACKER_ENTRIES-1:0][CLUSTERS-1:0]   table_targets,
  input  logic [TRACKER_ENTRIES-1:0]                 table_kind,
  input  logic [4:0]                                 slice_id,

  output logic                                       snoop_valid,
  input  logic                                       snoop_ready,
  output logic [63:0]                                snoop_data
);

  // SLICE NUMBER
  logic [4:0] slice_number;

  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  // QUEUE
  // A tracker queues at most one message at a time, so a queue as deep as the tracker table never overflows.
  localparam int DEPTH = TRACKER_ENTRIES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][TRACKER_BITS-1:0] queue;
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [COUNT_BITS-1:0]              count;
  logic                               pop;

  assign pop = (count != '0) & (~snoop_valid | snoop_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_tracker;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // MESSAGE
  logic [TRACKER_BITS-1:0] head_tracker;
  logic [KEY_BITS-1:0]     head_line;
  logic [CLUSTERS-1:0]     head_targets;
  logic                    head_kind;

  // The pointer range is wider than the queue, so the read is a mux over real entries only.
  always_comb begin
    head_tracker = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_tracker = head_tracker | queue[i];
      end
    end
  end

  always_comb begin
    head_line = '0;
    head_targets = '0;
    head_kind = 1'b0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (head_tracker == TRACKER_BITS'(i)) begin
        head_line = head_line | table_line[i];
        head_targets = head_targets | table_targets[i];
        head_kind = head_kind | table_kind[i];
      end
    end
  end

  // OUTPUT REGISTER
  logic data_clk;

  sf_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    snoop_data <= {2'b00, head_tracker, head_kind, head_targets, head_line, slice_number};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= pop | (snoop_valid & ~snoop_ready);
    end
  end

endmodule
