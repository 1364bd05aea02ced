// Eight-entry buffer for the feed beats that are in flight when the partition stops.
module plane_feed_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [24:0] push_entry,      // {sample, tile, frame, last tile, reject, frames, power}
  input  logic        pop,
  output logic [24:0] head,
  output logic        empty,
  output logic        next_ready       // at least 4 entries free after this cycle
);

  localparam int DEPTH = 8;
  localparam int READY_FREE = 4;

  // POINTERS AND COUNT
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] read_next;                  // read_ptr + 1
  logic [3:0] count;
  logic [3:0] next_count;

  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 4'd1;
    end else if (pop && !push) begin
      next_count = count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      read_next <= 3'd1;
      count <= 4'd0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_next;
        read_next <= read_next + 3'd1;
      end
      count <= next_count;
      empty <= (next_count == 4'd0);
    end
  end

  assign next_ready = (next_count <= 4'(DEPTH - READY_FREE));

  // ENTRIES
  // The reject bits have no reader in this revision. They are kept so that the later
  // revision can read them at the head without a new register.
  localparam int REJECT = 7;

  logic [23:0] entry [DEPTH];
  logic        reject [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [23:0]      stored;
    (* keep *) logic  stored_reject;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_entry[24:REJECT+1], push_entry[REJECT-1:0]};
      stored_reject <= push_entry[REJECT];
    end

    assign entry[i] = stored;
    assign reject[i] = stored_reject;
  end

  // HEAD REGISTER
  // The head is a copy of the oldest entry in a register of its own, so that the window's
  // first multiply starts from a register and not from the entry choice. An empty buffer,
  // or one that is losing its last entry, takes the beat being pushed.
  logic             head_clk;
  logic             head_from_push;
  logic [23:0]      head_entry;
  (* keep *) logic  head_reject;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (empty || pop),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  assign head_from_push = empty || (count == 4'd1);

  always_ff @(posedge head_clk) begin
    if (head_from_push) begin
      head_entry <= {push_entry[24:REJECT+1], push_entry[REJECT-1:0]};
      head_reject <= push_entry[REJECT];
    end else begin
      head_entry <= entry[read_next];
      head_reject <= reject[read_next];
    end
  end

  assign head = {head_entry[23:REJECT], head_reject, head_entry[REJECT-1:0]};

  // CHECKS
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 (((push && (pop == 1'b0) && count == 4'(DEPTH)) == 1'b0)))
    else $error("plane_feed_fifo: push into a full buffer");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 (((pop && count == 4'd0) == 1'b0)))
    else $error("plane_feed_fifo: pop from an empty buffer");

endmodule
