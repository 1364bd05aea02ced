// Schedule of the four overlap-add line buffers, the output width queue and merged_ready.
module overlap_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,     // synchronizer output, low from the pin's fall; only the checks read it

  // merged stream of plane 0; the four planes run in lock-step
  input  logic        merged_valid,
  input  logic        merged_tile_start,
  input  logic        merged_last_tile,
  output logic        merged_ready,     // registered

  // width of each stripe as it opens at the ingress
  input  logic        stripe_push,
  input  logic [5:0]  stripe_width_m1,

  // controls shared by the four planes
  output logic [31:0] gather_enable,    // lane {right half, odd row, column 2:0}
  output logic        op_read,
  output logic        op_sum,           // capture a sum this cycle
  output logic        op_right,         // operand is the right-hand gather word
  output logic        op_old,           // add the line buffer word read before
  output logic        write_req,        // write the sum captured in the cycle before
  output logic [7:0]  line_addr,        // word of this cycle's read or write

  // finished top-left words
  output logic        final_load,
  output logic        final_first,      // first word of its block
  output logic        final_stripe,     // block (1, 1)
  output logic        final_band,       // block (b, 1)
  input  logic        final_busy
);

  // PIN REGISTERS
  logic in_valid;
  logic in_tile_start;
  logic in_last_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tile_start <= merged_tile_start;
    in_last_tile <= merged_last_tile;
  end

  // SAMPLE POSITION
  // index is the raster position of the sample in the input register: tile row in 7:4,
  // output position j in 3:0 (column bitrev4(j)). Bits 6:5 pick the line buffer word.
  logic [7:0] index;
  logic       bottom;
  logic [1:0] word;
  logic       early;
  logic       left_done;
  logic       right_done;
  logic       tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 8'd0;
    end else if (in_valid) begin
      index <= index + 8'd1;
    end
  end

  assign bottom = index[7];
  assign word = index[6:5];
  assign early = in_valid & ~index[4] & (index[3:0] == 4'd2);
  assign left_done = in_valid & index[4] & (index[3:0] == 4'd14);
  assign right_done = in_valid & index[4] & (index[3:0] == 4'd15);
  assign tile_done = right_done & (index[7:5] == 3'b111);

  // GATHER LANE ENABLES
  logic [4:0] lane;

  assign lane = {index[0], index[4], index[1], index[2], index[3]};

  always_comb begin
    gather_enable = 32'd0;
    gather_enable[lane] = in_valid;
  end

  // OUTPUT WIDTH QUEUE
  logic [1:0] queue_count;
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic       queue_pop;

  assign queue_pop = tile_done & in_last_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, stripe_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : stripe_width_m1;
    end else if (stripe_push & (queue_count == 2'd0)) begin
      queue_head <= stripe_width_m1;
    end
    if (stripe_push) begin
      queue_tail <= stripe_width_m1;
    end
  end

  // TILE POSITION ON THE OUTPUT SIDE
  // slot is (g - t) mod 64 for the current tile, row_slot the same at g = 0.
  logic [5:0] column;
  logic       row_started;              // t >= 1
  logic       row_one;                  // t == 1
  logic [5:0] slot;
  logic [5:0] row_slot;
  logic       column_started;
  logic       column_one;
  logic       sent;

  assign column_started = column != 6'd0;
  assign column_one = column == 6'd1;
  assign sent = row_started & column_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 6'd0;
      row_started <= 1'b0;
      row_one <= 1'b0;
      slot <= 6'd0;
      row_slot <= 6'd0;
    end else if (tile_done) begin
      if (in_last_tile) begin
        column <= 6'd0;
        row_started <= 1'b0;
        row_one <= 1'b0;
        slot <= 6'd0;
        row_slot <= 6'd0;
      end else if (column == queue_head) begin
        column <= 6'd0;
        row_started <= 1'b1;
        row_one <= ~row_started;
        slot <= row_slot - 6'd1;
        row_slot <= row_slot - 6'd1;
      end else begin
        column <= column + 6'd1;
        slot <= slot + 6'd1;
      end
    end
  end

  // LINE BUFFER OPERATIONS
  // Per pair of tile rows: the left word's old value is read early, the left word is added
  // in the cycle after its last sample, and the right word after its own last sample. In
  // the top half the right word (block TR) is read once the left word has used the holding
  // register, so its sum waits one cycle when the right word completes right away. Each
  // sum is registered and written one cycle after it is formed, so the adders do not drive
  // the SRAM pins. The early read at position 2 stays clear of the last such write.
  logic       early_read;
  logic       final_now;
  logic       right_read;
  logic       left_write;
  logic       right_wait;
  logic       right_write;
  logic       right_defer;
  logic       read_pending;             // the TR read is in flight
  logic       issue_read;
  logic       issue_write;
  logic       issue_addr;
  logic       sum_write;                // the sum being formed is written next cycle
  logic       final_sum;                // the sum being formed is a finished word
  logic [7:0] op_addr;                  // word of the operation in this cycle
  logic [7:0] op_addr_next;
  logic [5:0] slot_next;
  logic [5:0] slot_prev;
  logic [5:0] addr_slot;

  assign slot_next = slot + 6'd1;
  assign slot_prev = slot - 6'd1;

  assign early_read = early & (bottom ? column_started : sent);
  assign final_now = left_done & ~bottom & sent;
  assign right_read = left_done & ~bottom & row_started;
  assign left_write = left_done & bottom;
  assign right_wait = right_done & ~bottom & read_pending;
  assign right_write = (right_done & ~right_wait) | right_defer;

  assign issue_read = early_read | right_read;
  assign issue_write = left_write | right_write;

  // A deferred sum keeps the address of the TR read issued before it.
  assign issue_addr = early | left_done | (right_done & ~right_wait);

  always_comb begin
    if (early) begin
      addr_slot = bottom ? slot_prev : slot;
    end else if (left_done) begin
      addr_slot = bottom ? slot_prev : slot_next;
    end else begin
      addr_slot = bottom ? slot : slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_read <= 1'b0;
      op_sum <= 1'b0;
      sum_write <= 1'b0;
      final_sum <= 1'b0;
      write_req <= 1'b0;
      final_load <= 1'b0;
      read_pending <= 1'b0;
      right_defer <= 1'b0;
    end else begin
      op_read <= issue_read;
      op_sum <= issue_write | final_now;
      sum_write <= issue_write;
      final_sum <= final_now;
      write_req <= sum_write;
      final_load <= final_sum;
      read_pending <= right_read;
      right_defer <= right_wait;
    end
  end

  // Reads and writes never share a cycle, so one address register serves both and the
  // wrapper's address select folds away.
  assign op_addr_next = issue_addr ? {addr_slot, word} : op_addr;

  always_ff @(posedge clk) begin
    line_addr <= sum_write ? op_addr : op_addr_next;
  end

  always_ff @(posedge clk) begin
    op_addr <= op_addr_next;
    op_right <= right_done | right_defer;
    op_old <= left_done ? (~bottom | column_started) : (right_defer | (~bottom & row_started));
  end

  // BLOCK FLAGS OF A FINISHED WORD
  always_ff @(posedge clk) begin
    if (final_now) begin
      final_first <= word == 2'd0;
      final_stripe <= row_one & column_one;
      final_band <= column_one;
    end
  end

  // MERGED READY
  // A top-left word completes at position 30 of a pair of tile rows and needs the final
  // registers empty. After merged_ready is decided low, six more samples can still reach
  // the input register (two register stages and the four the partition may send), and the
  // sample in it now is not yet counted in index. Position 23 is therefore the last safe
  // start of the window; it starts at 21 to keep two samples of margin.
  logic near_final;
  logic hold;

  assign near_final = ~bottom & (index[4:0] >= 5'd21) & (index[4:0] <= 5'd30);
  assign hold = final_busy & sent & near_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_ready <= 1'b0;
    end else begin
      merged_ready <= ~hold;
    end
  end

  // ASSERTIONS
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((in_valid == 1'b0) || ((in_tile_start == (index == 8'd0)))))
    else $error("overlap_control: merged_tile_start does not match the sample count");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((stripe_push == 1'b0) || ((queue_count != 2'd2) || queue_pop)))
    else $error("overlap_control: width queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((in_valid == 1'b0) || (queue_count != 2'd0)))
    else $error("overlap_control: merged sample with no stripe width queued");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((final_load == 1'b0) || ((final_busy == 1'b0))))
    else $error("overlap_control: top-left word finished while the final registers are full");

  // A gather word is used in the cycle after its last lane is written, or one cycle later
  // for a deferred TR write, and no lane of it is written in between.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) left_done |=> gather_enable[15:0] == 16'd0)
    else $error("overlap_control: left gather word overwritten before use");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((right_defer == 1'b0) || (gather_enable[31:16] == 16'd0)))
    else $error("overlap_control: right gather word overwritten before use");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) right_done && !right_wait |=> op_sum && op_right)
    else $error("overlap_control: right gather word not added");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) right_defer |=> op_sum && op_right)
    else $error("overlap_control: deferred right gather word not added");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((write_req && op_read) == 1'b0))
    else $error("overlap_control: line buffer write and read in one cycle");

endmodule
