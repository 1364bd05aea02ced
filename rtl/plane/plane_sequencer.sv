// Pass schedule, advance enable and per-slot controls of the partition pipeline.
module plane_sequencer #(
  // Advance cycles from the feed pop to each point of the pipeline, for the same slot.
  parameter int OFF_QREAD = 1,               // q read request
  parameter int OFF_ROW = 4,                 // row engine input
  parameter int OFF_TWRITE = 28,             // transpose write
  parameter int OFF_TREAD = 284,             // transpose read request
  parameter int OFF_COLUMN = 286,            // column engine input
  parameter int OFF_WEIGHT = 310,            // column engine output, weight unit input
  parameter int OFF_ACCUM = 322,             // accumulator read request
  parameter int OFF_QWRITE = 337             // q write
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       merged_ready,
  input  logic       feed_empty,
  input  logic       feed_tile_start,        // head of the feed buffer
  input  logic       feed_frame_start,
  input  logic       feed_last_tile,
  input  logic [2:0] feed_frames,
  input  logic [3:0] feed_power,
  output logic       advance,
  output logic       pop,

  // Controls below are those of the slot at each point; requests still need advance.
  output logic [3:0] window_row,
  output logic [3:0] window_col,
  output logic       q_read,
  output logic       q_read_pair,
  output logic [7:0] q_read_bin,
  output logic       row_forward,
  output logic       row_inverse,
  output logic [3:0] row_pos,
  output logic       t_write,
  output logic       t_write_bank,
  output logic [7:0] t_write_addr,
  output logic       t_read,
  output logic       t_read_bank,
  output logic [7:0] t_read_addr,
  output logic       col_inverse,
  output logic [3:0] col_pos,
  output logic [3:0] weight_power,
  output logic       out_valid,
  output logic       out_tile_start,
  output logic       out_last_tile,
  output logic       acc_from_banks,
  output logic       acc_from_tail_a,
  output logic       acc_from_tail_b,
  output logic       acc_read_pair,
  output logic [7:0] acc_bin,
  output logic       acc_write,
  output logic       acc_write_pair,
  output logic       acc_to_tail_a,
  output logic       acc_to_tail_b,
  output logic       acc_divide,
  output logic       q_write,
  output logic       q_write_pair,
  output logic [7:0] q_write_bin,

  // Pass-type clock windows, each at its own group's point; the gates still need advance.
  output logic       window_busy,            // window unit: the feed pop to the row input
  output logic       magpow_busy,            // magnitude pipeline: weight input to accumulator read
  output logic       divider_busy,           // divider: FN's accumulator read to its last q write
  output logic       weight_forward          // the weight point is in a forward pass (checks)
);

  // PASS TAG
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_FRAME = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;

  typedef struct packed {
    logic       last_tile;                   // inverse pass of a stripe's last tile
    logic [3:0] power;
    logic       parity;                      // transpose bank
    logic       pair;                        // accumulator pair written, or that holds q
    logic       mid;                         // last two bins go to the tail registers
    logic       tail_read;                   // last two bins come from the tail registers
    logic       last;
    logic       first;
    logic [1:0] kind;
  } pass_tag_t;

  localparam int TAG_W = $bits(pass_tag_t);

  typedef enum logic [2:0] {
    PASS_FRAME,                              // forward pass of one frame
    PASS_INVERSE,                            // inverse pass of the previous tile
    PASS_NO_INVERSE,                         // first tile of a run: no previous tile
    PASS_STRIPE_GAP,                         // in place of the next tile's first frame
    PASS_STRIPE_INVERSE,                     // inverse pass of a stripe's last tile
    PASS_WAIT                                // between runs
  } pass_t;

  // SEQUENCER STATE
  pass_t      pass;
  pass_t      next_pass;
  logic [2:0] frame;                         // k - 1 of frame k
  logic [2:0] next_frame;
  logic [7:0] slot;
  logic       run_first;                     // the tile is the first of its run
  logic       wait_done;                     // one wait pass has let the column engine finish
  logic       write_pair;
  logic       q_pair;
  logic       inverse_last_tile;
  logic [2:0] tile_frames;
  logic [3:0] tile_power;
  logic       tile_last;
  pass_tag_t  current_tag;
  pass_tag_t  previous_tag;
  pass_tag_t  next_tag;
  logic       need_beat;
  logic       wrap;
  logic       tile_head;

  // ADVANCE
  // A forward pass takes a beat in every slot. Between runs the sequencer waits for a tile
  // at the last slot of a pass, but only after one whole wait pass, which lets the column
  // engine finish the inverse pass of a stripe's last tile.
  assign need_beat = (pass == PASS_FRAME) || (pass == PASS_WAIT && slot == 8'd255 && wait_done);
  assign advance = merged_ready && !(need_beat && feed_empty);
  assign pop = advance && (pass == PASS_FRAME);
  assign wrap = advance && (slot == 8'd255);
  assign tile_head = pop && (frame == 3'd0) && (slot == 8'd0);

  assign window_row = slot[7:4];
  assign window_col = slot[3:0];

  // NEXT PASS
  always_comb begin
    next_pass = pass;
    next_frame = frame;
    case (pass)
      PASS_FRAME: begin
        if (frame == 3'd0) begin
          next_pass = run_first ? PASS_NO_INVERSE : PASS_INVERSE;
        end else if (frame != tile_frames) begin
          next_frame = frame + 3'd1;
        end else if (tile_last) begin
          next_pass = PASS_STRIPE_GAP;
        end else begin
          next_frame = 3'd0;
        end
      end
      PASS_INVERSE, PASS_NO_INVERSE: begin
        next_pass = PASS_FRAME;
        next_frame = 3'd1;
      end
      PASS_STRIPE_GAP: begin
        next_pass = PASS_STRIPE_INVERSE;
      end
      PASS_STRIPE_INVERSE: begin
        next_pass = PASS_WAIT;
      end
      default: begin
        if (!feed_empty) begin
          next_pass = PASS_FRAME;
          next_frame = 3'd0;
        end
      end
    endcase
  end

  always_comb begin
    next_tag = '0;
    next_tag.parity = !current_tag.parity;
    case (next_pass)
      PASS_FRAME: begin
        next_tag.kind = KIND_FRAME;
        next_tag.first = (next_frame == 3'd0);
        next_tag.last = (next_frame != 3'd0) && (next_frame == tile_frames);
        next_tag.tail_read = (next_frame >= 3'd2);
        next_tag.mid = (next_frame != 3'd0) && (next_frame != tile_frames);
        next_tag.pair = !write_pair;
        next_tag.power = tile_power;
      end
      PASS_INVERSE, PASS_STRIPE_INVERSE: begin
        next_tag.kind = KIND_INVERSE;
        next_tag.pair = q_pair;
        next_tag.last_tile = inverse_last_tile;
      end
      default: begin
        next_tag.kind = KIND_IDLE;
      end
    endcase
  end

  // The sequencer leaves reset at the last slot of a wait pass, so a waiting tile starts at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= PASS_WAIT;
      frame <= 3'd0;
      slot <= 8'd255;
      run_first <= 1'b1;
      wait_done <= 1'b1;
      write_pair <= 1'b0;
      q_pair <= 1'b0;
      inverse_last_tile <= 1'b0;
      current_tag <= '0;
      previous_tag <= '0;
    end else begin
      if (advance) begin
        slot <= slot + 8'd1;
      end
      if (wrap) begin
        pass <= next_pass;
        frame <= next_frame;
        previous_tag <= current_tag;
        current_tag <= next_tag;
        if (pass == PASS_STRIPE_INVERSE) begin
          wait_done <= 1'b0;
        end else if (pass == PASS_WAIT) begin
          wait_done <= 1'b1;
        end
        if (next_pass == PASS_FRAME) begin
          write_pair <= !write_pair;
        end
        if (next_pass == PASS_FRAME && next_frame == 3'd0) begin
          run_first <= (pass == PASS_WAIT);
        end
        if (next_tag.last) begin
          q_pair <= !write_pair;
          inverse_last_tile <= tile_last;
        end
      end else if (tile_head) begin
        current_tag.power <= feed_power;
      end
    end
  end

  // TILE CONFIGURATION
  // Taken from the tile's first beat; the passes carry it on in their tags.
  always_ff @(posedge clk) begin
    if (tile_head) begin
      tile_frames <= feed_frames;
      tile_power <= feed_power;
      tile_last <= feed_last_tile;
    end
  end

  // PIPELINE POINTS
  logic [7:0] qread_slot;
  logic [7:0] row_slot;
  logic [7:0] twrite_slot;
  logic [7:0] tread_slot;
  logic [7:0] column_slot;
  logic [7:0] weight_slot;
  logic [7:0] accum_slot;
  logic [7:0] qwrite_slot;
  pass_tag_t  qread_tag;
  pass_tag_t  row_tag;
  pass_tag_t  twrite_tag;
  pass_tag_t  tread_tag;
  pass_tag_t  column_tag;
  pass_tag_t  weight_tag;
  pass_tag_t  accum_tag;
  pass_tag_t  qwrite_tag;

  plane_pass_stage #(.OFFSET(OFF_QREAD), .TAG_W(TAG_W)) u_qread_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (qread_slot),
    .tag          (qread_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_ROW), .TAG_W(TAG_W)) u_row_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (row_slot),
    .tag          (row_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_TWRITE), .TAG_W(TAG_W)) u_twrite_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (twrite_slot),
    .tag          (twrite_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_TREAD), .TAG_W(TAG_W)) u_tread_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (tread_slot),
    .tag          (tread_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_COLUMN), .TAG_W(TAG_W)) u_column_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (column_slot),
    .tag          (column_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_WEIGHT), .TAG_W(TAG_W)) u_weight_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (weight_slot),
    .tag          (weight_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_ACCUM), .TAG_W(TAG_W)) u_accum_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (accum_slot),
    .tag          (accum_tag)
  );

  plane_pass_stage #(.OFFSET(OFF_QWRITE), .TAG_W(TAG_W)) u_qwrite_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .current_tag  (current_tag),
    .previous_tag (previous_tag),
    .slot         (qwrite_slot),
    .tag          (qwrite_tag)
  );

  // Q READ
  // Inverse passes read q in natural bin order.
  assign q_read = (qread_tag.kind == KIND_INVERSE);
  assign q_read_pair = qread_tag.pair;
  assign q_read_bin = qread_slot;

  // ROW ENGINE
  assign row_forward = (row_tag.kind == KIND_FRAME);
  assign row_inverse = (row_tag.kind == KIND_INVERSE);
  assign row_pos = row_slot[3:0];

  // TRANSPOSE BANKS
  // Row output position j of group g goes to address 16 bitrev(j) + g; the column engine
  // reads each group of 16 in address order.
  assign t_write = (twrite_tag.kind != KIND_IDLE);
  assign t_write_bank = twrite_tag.parity;
  assign t_write_addr = {twrite_slot[0], twrite_slot[1], twrite_slot[2], twrite_slot[3],
                         twrite_slot[7:4]};
  assign t_read = (tread_tag.kind != KIND_IDLE);
  assign t_read_bank = tread_tag.parity;
  assign t_read_addr = tread_slot;

  // COLUMN ENGINE
  assign col_inverse = (column_tag.kind == KIND_INVERSE);
  assign col_pos = column_slot[3:0];

  // WEIGHT UNIT AND MERGED OUTPUT
  assign weight_power = weight_tag.power;
  assign out_valid = (weight_tag.kind == KIND_INVERSE);
  assign out_tile_start = (weight_tag.kind == KIND_INVERSE) && (weight_slot == 8'd0);
  assign out_last_tile = (weight_tag.kind == KIND_INVERSE) && weight_tag.last_tile;

  // ACCUMULATOR
  // Column output position j of group g is bin 16 g + bitrev(j), so the last two slots of a
  // pass hold bins 247 and 255 and the first two bins 0 and 8.
  logic accum_frame;
  logic accum_tail_slot;
  logic accum_tail_read;

  assign accum_frame = (accum_tag.kind == KIND_FRAME);
  assign accum_tail_slot = (accum_slot[7:1] == 7'd127);
  assign accum_tail_read = accum_tag.tail_read && accum_tail_slot;
  assign acc_from_banks = accum_frame && !accum_tag.first && !accum_tail_read;
  assign acc_from_tail_a = accum_frame && accum_tag.tail_read && (accum_slot == 8'd254);
  assign acc_from_tail_b = accum_frame && accum_tag.tail_read && (accum_slot == 8'd255);
  assign acc_read_pair = !accum_tag.pair;
  assign acc_bin = {accum_slot[7:4], accum_slot[0], accum_slot[1], accum_slot[2], accum_slot[3]};
  assign acc_write = accum_frame && !accum_tag.last && !(accum_tag.mid && accum_tail_slot);
  assign acc_write_pair = accum_tag.pair;
  assign acc_to_tail_a = accum_frame && accum_tag.mid && (accum_slot == 8'd254);
  assign acc_to_tail_b = accum_frame && accum_tag.mid && (accum_slot == 8'd255);
  assign acc_divide = accum_frame && accum_tag.last;

  // Q WRITE
  assign q_write = (qwrite_tag.kind == KIND_FRAME) && qwrite_tag.last;
  assign q_write_pair = qwrite_tag.pair;
  assign q_write_bin = {qwrite_slot[7:4],
                        qwrite_slot[0], qwrite_slot[1], qwrite_slot[2], qwrite_slot[3]};

  // CLOCK WINDOWS
  // Each window is decoded from pass stages and the pass register, which change only on
  // advance, so a stall never closes a window before the advance that it waits for. A window
  // spans a forward pass at the group's input point and the same pass at the point that
  // takes the group's output, which overlap, so it has no gap inside a pass.
  // Window unit: samples enter at the pop (the sequencer's slot) and leave at the row input.
  assign window_busy = (pass == PASS_FRAME) || (row_tag.kind == KIND_FRAME);
  // Magnitude pipeline: the column output enters at the weight point and the contribution
  // leaves at the accumulator's read point, where the contribution registers take it.
  assign magpow_busy = (weight_tag.kind == KIND_FRAME) || accum_frame;
  // Divider: from the accumulator read of the last frame's first bin, which is a pass behind
  // the sequencer and so takes the previous pass's tag, to the q write of its last bin.
  assign divider_busy = acc_divide || q_write;
  assign weight_forward = (weight_tag.kind == KIND_FRAME);

  // CHECKS
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 ((pop == 1'b0) || ((feed_frame_start == (slot == 8'd0)))))
    else $error("plane_sequencer: frame start beat out of place");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 ((pop == 1'b0) || ((feed_tile_start == tile_head))))
    else $error("plane_sequencer: tile start beat out of place");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 ((tile_head == 1'b0) || ((feed_frames != 3'd0))))
    else $error("plane_sequencer: a tile needs two frames at least");

endmodule
