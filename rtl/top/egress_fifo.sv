// Sixteen-beat asynchronous egress FIFO with whole-block delivery across resets of either domain.
module egress_fifo #(
  parameter int DATA_W = 56
) (
  // WRITE SIDE (clk_core)
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_rst_early_n,   // synchronizer output, low from the pin's fall; only the checks read it
  input  logic              scan_en,
  input  logic              wr_valid,
  input  logic [DATA_W-1:0] wr_data,
  input  logic              wr_first,   // first beat of a block
  input  logic              wr_last,
  input  logic              wr_stripe,
  input  logic              wr_band,
  output logic              wr_ready,

  // READ SIDE (clk_isp)
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_rst_early_n,   // the same for the read side
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic              out_last,
  output logic [2:0]        out_user,   // filler, band start, stripe start
  input  logic              out_ready
);

  localparam int ENTRY_W = DATA_W + 4;

  // POINTERS
  // Five-bit pointers; only the Gray copies cross. A reset of one domain alone never
  // clears a pointer, so every Gray change seen by the other side is a single step.
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;

  // WRITE SIDE
  logic [4:0] rd_gray_seen;
  logic       rd_rst_n_seen;
  logic       full;
  logic       write;
  logic       wr_clear;
  logic [4:0] wr_bin_next;
  logic [3:0] wr_wait;                  // cycles left before the first write after a reset
  logic       wr_open;

  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_rd_reset_sync (
    .clk      (wr_clk),
    .async_in (rd_rst_n),
    .sync_out (rd_rst_n_seen)
  );

  assign full = wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
  assign wr_ready = ~full & wr_rst_n & wr_open;
  assign write = wr_valid & wr_ready;
  assign wr_clear = ~wr_rst_n & ~rd_rst_n_seen;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The write side stays idle for 16 cycles after its reset, so that the read side sees the
  // write pointer of the reset settle before any new entry moves it.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_wait <= 4'd15;
      wr_open <= 1'b0;
    end else begin
      if (wr_wait != 4'd0) begin
        wr_wait <= wr_wait - 4'd1;
      end
      wr_open <= wr_wait == 4'd0;
    end
  end

  // STORAGE
  logic [ENTRY_W-1:0] entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write & (wr_bin[3:0] == i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {wr_band, wr_stripe, wr_last, wr_first, wr_data};
    end

    assign entry[i] = value;
  end

  // READ SIDE
  logic [4:0]         wr_gray_seen;
  logic               wr_rst_n_seen;
  logic               empty;
  logic [DATA_W-1:0]  head_data;
  logic               head_first;
  logic               head_last;
  logic               head_stripe;
  logic               head_band;

  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_wr_reset_sync (
    .clk      (rd_clk),
    .async_in (wr_rst_n),
    .sync_out (wr_rst_n_seen)
  );

  assign empty = rd_gray == wr_gray_seen;
  assign head_data = entry[rd_bin[3:0]][DATA_W-1:0];

  // HEAD MARKS
  // The marks of the head entry are registered, taken each cycle from the entry that will
  // be the head, so that the read decisions start from flops and not from the entry mux.
  // An entry is written at least two cycles before the synchronized write pointer shows
  // it, so the copy is settled whenever the FIFO is not empty.
  logic [3:0] head_marks;               // band, stripe, last, first
  logic [3:0] marks_here;
  logic [3:0] marks_next;
  logic [4:0] rd_bin_after;

  assign rd_bin_after = rd_bin + 5'd1;
  assign marks_here = entry[rd_bin[3:0]][DATA_W +: 4];
  assign marks_next = entry[rd_bin_after[3:0]][DATA_W +: 4];

  assign head_first = head_marks[0];
  assign head_last = head_marks[1];
  assign head_stripe = head_marks[2];
  assign head_band = head_marks[3];

  // CUT BLOCKS
  // A core reset seen for four cycles has stopped the write side, so the write pointer
  // seen then ends the beats written before it. A block still open when the read pointer
  // gets there, or when a new block reaches the head, is completed with filler.
  logic [1:0] core_seen_count;
  logic       core_gone;
  logic       cut_armed;
  logic [4:0] cut_end;
  logic       at_cut_end;
  logic [5:0] beat;                     // beats of the current block already sent
  logic       in_block;
  logic       fill;
  logic       discard;                  // after an ISP reset, drop beats up to a block start
  logic       drop;
  logic [2:0] settle_count;             // cycles since the ISP reset ended
  logic       settled;
  logic       purge;                    // drop every beat up to the write pointer of the core reset
  logic [4:0] purge_end;
  logic       purge_done;
  logic       wr_rst_n_seen_q;
  logic       core_back;
  logic       out_free;
  logic       take;
  logic       rd_advance;
  logic       rd_clear;

  assign core_gone = ~wr_rst_n_seen & (core_seen_count == 2'd3);
  assign at_cut_end = cut_armed & (rd_gray == cut_end);
  assign in_block = beat != 6'd0;
  assign fill = in_block & ((~empty & head_first) | at_cut_end);
  assign drop = discard & ~empty & (~head_first | (purge & ~purge_done));
  assign settled = settle_count == 3'd7;
  assign core_back = wr_rst_n_seen & wr_rst_n_seen_q;
  assign purge_done = core_back & (rd_gray == purge_end);
  assign out_free = ~out_valid | out_ready;
  assign take = out_free & ~discard & ~empty & ~fill;

  // While its own reset holds, the read side follows the write pointer one entry per cycle,
  // which empties the FIFO without a multi-bit Gray step. Both resets together clear it.
  assign rd_advance = rd_rst_n ? (take | drop) : ~empty;
  assign rd_clear = ~rd_rst_n & ~wr_rst_n_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= 5'd0;
      rd_gray <= 5'd0;
    end else if (rd_advance) begin
      rd_bin <= rd_bin_after;
      rd_gray <= rd_bin_after ^ (rd_bin_after >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    head_marks <= rd_advance ? marks_next : marks_here;
    wr_rst_n_seen_q <= wr_rst_n_seen;
  end

  // RESETS THAT OVERLAP
  // Resets of the two domains that fall close together can let one side clear its pointer
  // while the other side, just out of its own reset, keeps its pointer. The read side then
  // purges: it drops every entry up to the write pointer that the core reset left, which
  // is the pointer seen once the core reset has been seen released for two cycles, because
  // the write side stays idle for longer than that. The read side purges after a reset in
  // which it saw the core reset, unless following the write pointer during that reset
  // already emptied the FIFO, and when it sees the core reset within 8 cycles after its own
  // reset. It leaves the discard state only after those 8 cycles.
  always_ff @(posedge rd_clk) begin
    if (~core_back) begin
      purge_end <= wr_gray_seen;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      if (~wr_rst_n_seen) begin
        purge <= 1'b1;
      end else if (core_back & empty) begin
        purge <= 1'b0;
      end
      settle_count <= 3'd0;
      core_seen_count <= 2'd0;
      cut_armed <= 1'b0;
      discard <= 1'b1;
      beat <= 6'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_user <= 3'b000;
    end else begin
      if (wr_rst_n_seen) begin
        core_seen_count <= 2'd0;
      end else if (core_seen_count != 2'd3) begin
        core_seen_count <= core_seen_count + 2'd1;
      end

      if (core_gone) begin
        cut_armed <= 1'b1;
      end else if (at_cut_end & ~in_block) begin
        cut_armed <= 1'b0;
      end

      if (~settled) begin
        settle_count <= settle_count + 3'd1;
      end

      if (discard & ~settled & ~wr_rst_n_seen) begin
        purge <= 1'b1;
      end else if (purge_done) begin
        purge <= 1'b0;
      end

      if (discard & settled & ~purge & ~empty & head_first) begin
        discard <= 1'b0;
      end

      if (out_free) begin
        out_valid <= fill | take;
        if (fill) begin
          out_last <= beat == 6'd63;
          out_user <= 3'b100;
          beat <= beat + 6'd1;
        end else if (take) begin
          out_last <= head_last;
          out_user <= {1'b0, head_band, head_stripe};
          beat <= beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (core_gone) begin
      cut_end <= wr_gray_seen;
    end
  end

  // The data register follows the head whenever it may change, so its enable stays off
  // the path through the head's marks. Its value matters only while out_valid is set.
  always_ff @(posedge rd_clk) begin
    if (out_free) begin
      out_data <= fill ? '0 : head_data;
    end
  end

  // ASSERTIONS
  logic [4:0] fill_level;

  assign fill_level = wr_bin - rd_bin;

  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || rd_rst_n !== 1'b1 || wr_rst_early_n !== 1'b1 || rd_rst_early_n !== 1'b1 || purge !== 1'b0) ##1 (fill_level <= 5'd16))
    else $error("egress_fifo: overflow or underflow, %0d entries", fill_level);

  assert property (@(posedge wr_clk) write |-> !full)
    else $error("egress_fifo: write while full");

  assert property (@(posedge rd_clk) rd_rst_n && rd_advance |-> !empty)
    else $error("egress_fifo: read while empty");

  assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1 || rd_rst_early_n !== 1'b1) ##1 ((take == 1'b0) || (head_last == (beat == 6'd63))))
    else $error("egress_fifo: block length lost");

endmodule
