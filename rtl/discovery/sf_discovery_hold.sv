// Shared hold storage with one linked list of parked requests per tracker.
module sf_discovery_hold
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic                               append,
  input  logic [TRACKER_ENTRIES-1:0]         append_select,
  input  logic [2:0]                         append_op,
  input  logic [3:0]                         append_cluster,
  input  logic [ID_BITS-1:0]                 append_id,

  input  logic                               unlink,
  input  logic [TRACKER_ENTRIES-1:0]         head_select,
  output logic [4:0]                         head_entry,
  output logic [2:0]                         head_op,
  output logic [3:0]                         head_cluster,
  output logic [ID_BITS-1:0]                 head_id,

  input  logic                               release_valid,
  input  logic [4:0]                         release_entry,

  output logic [TRACKER_ENTRIES-1:0]         nonempty,
  output logic [5:0]                         free_holds
);

  localparam int REQUEST_BITS = 3 + 4 + ID_BITS;

  logic [HOLD_ENTRIES-1:0]                     entry_free;
  logic [HOLD_ENTRIES-1:0][REQUEST_BITS-1:0]   entry_request;
  logic [HOLD_ENTRIES-1:0][4:0]                entry_next;
  logic [TRACKER_ENTRIES-1:0][4:0]             list_head;
  logic [TRACKER_ENTRIES-1:0][4:0]             list_tail;

  // FREE ENTRY
  logic [HOLD_ENTRIES-1:0] new_select;
  logic [4:0]              new_entry;

  always_comb begin
    new_select = '0;
    new_entry = '0;
    for (int e = HOLD_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        new_select = '0;
        new_select[e] = 1'b1;
        new_entry = 5'(e);
      end
    end
  end

  // APPEND TARGET
  logic       append_nonempty;
  logic [4:0] append_tail;

  always_comb begin
    append_nonempty = 1'b0;
    append_tail = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      append_nonempty = append_nonempty | (append_select[i] & nonempty[i]);
      append_tail = append_tail | (append_select[i] ? list_tail[i] : '0);
    end
  end

  // HEAD READ
  logic [4:0]              head_next;
  logic [REQUEST_BITS-1:0] head_request;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      head_entry = head_entry | (head_select[i] ? list_head[i] : '0);
    end
  end

  assign head_next = entry_next[head_entry];
  assign head_request = entry_request[head_entry];
  assign head_op = head_request[REQUEST_BITS-1 -: 3];
  assign head_cluster = head_request[ID_BITS +: 4];
  assign head_id = head_request[ID_BITS-1:0];

  // ENTRIES
  for (genvar e = 0; e < HOLD_ENTRIES; e++) begin : g_entry
    logic store;
    logic link;
    logic request_clk;

    assign store = append & new_select[e];
    assign link = append & append_nonempty & (append_tail == 5'(e));

    sf_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (store),
      .test_enable(test_enable),
      .gated_clk  (request_clk)
    );

    logic [REQUEST_BITS-1:0] request_q;

    always_ff @(posedge request_clk) begin
      request_q <= {append_op, append_cluster, append_id};
    end

    assign entry_request[e] = request_q;

    always_ff @(posedge clk) begin
      if (link) begin
        entry_next[e] <= new_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_free[e] <= 1'b1;
      end else if (store) begin
        entry_free[e] <= 1'b0;
      end else if (release_valid && release_entry == 5'(e)) begin
        entry_free[e] <= 1'b1;
      end
    end
  end

  // LISTS
  // An append and an unlink of the last entry can meet in one cycle, so the new entry then becomes both head and tail.
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_list
    logic add;
    logic remove;
    logic last;

    assign add = append & append_select[i];
    assign remove = unlink & head_select[i];
    assign last = list_head[i] == list_tail[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty[i] <= 1'b0;
      end else if (add) begin
        nonempty[i] <= 1'b1;
      end else if (remove && last) begin
        nonempty[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (add && (!nonempty[i] || (remove && last))) begin
        list_head[i] <= new_entry;
      end else if (remove) begin
        list_head[i] <= head_next;
      end
    end

    always_ff @(posedge clk) begin
      if (add) begin
        list_tail[i] <= new_entry;
      end
    end
  end

  // CREDIT
  logic [5:0] free_count;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < HOLD_ENTRIES; e++) begin
      free_count = free_count + 6'(entry_free[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_holds <= '0;
    end else begin
      free_holds <= free_count;
    end
  end

endmodule
