// Merge partition of one Bayer plane: window, 2-D FFT, weighting, accumulation, divide, inverse.
module merge_plane
  import merge_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        feed_valid,
  input  logic [15:0] feed_sample,
  input  logic        feed_tile_start,
  input  logic        feed_frame_start,
  input  logic        feed_last_tile,
  input  logic        feed_reject,
  output logic        feed_ready,
  input  logic [2:0]  cfg_frames,
  input  logic [3:0]  cfg_power,
  output logic        merged_valid,
  output logic [15:0] merged_sample,
  output logic        merged_tile_start,
  output logic        merged_last_tile,
  input  logic        merged_ready,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // PIPELINE LATENCIES
  // The q of a tile is written by its last forward pass and read by the inverse pass two
  // passes later, so a q write and the q read of the same slot are a fixed gap apart. The gap
  // must be a multiple of 16 above the largest reorder distance of a group (9), and its
  // lowest set bit then splits q between the two banks of a pair so that the write and the
  // read of one cycle never share a bank. Any remainder is taken up by a delay before the
  // q write.
  localparam int L_ROW = L_FFT;              // row input to transpose write
  localparam int L_TREAD = 2;                // transpose read, column read register
  localparam int L_ACC = 3;                  // read, compare, add, divider input register
  localparam int L_QREAD = 3;                // q read, q read register, row input register
  localparam int Q_SPAN = BINS - L_ROW - (L_TREAD + L_FFT + L_MAG + L_ACC + L_DIV) - L_QREAD;
  localparam int Q_PAD = Q_SPAN % 16;
  localparam int L_Q = L_TREAD + L_FFT + L_MAG + L_ACC + L_DIV + Q_PAD;
  localparam int Q_GAP = BINS - L_ROW - L_Q - L_QREAD;

  function automatic int lowest_set_bit(input int value);
    int found;
    found = 31;
    for (int i = 30; i >= 0; i--) begin
      if (value[i]) begin
        found = i;
      end
    end
    return found;
  endfunction

  localparam int QB = lowest_set_bit(Q_GAP);

  localparam bit Q_GAP_OK = (BINS + L_ROW + L_Q + L_QREAD + Q_GAP == 2 * BINS) && (Q_GAP % 16 == 0) && (Q_GAP > 9);

  if (!Q_GAP_OK) begin : g_q_gap_check
    $error("merge_plane: q gap %0d breaks 256 + L_ROW + L_Q + L_QREAD + G = 512", Q_GAP);
  end

  // The q read must come after the feed pop, where the sequencer decides the pass.
  if (L_QREAD >= L_WIN) begin : g_q_read_check
    $error("merge_plane: q read latency %0d is not below the window latency", L_QREAD);
  end

  // Advance cycles from the feed pop of a slot to each point of the pipeline.
  localparam int OFF_QREAD = L_WIN - L_QREAD;
  localparam int OFF_ROW = L_WIN;
  localparam int OFF_TWRITE = OFF_ROW + L_ROW;
  localparam int OFF_TREAD = OFF_TWRITE + BINS;
  localparam int OFF_COLUMN = OFF_TREAD + L_TREAD;
  localparam int OFF_WEIGHT = OFF_COLUMN + L_FFT;
  localparam int OFF_ACCUM = OFF_WEIGHT + L_MAG;
  localparam int OFF_QWRITE = OFF_TREAD + L_Q;

  // PIN REGISTERS
  logic        rst_n;
  logic        in_valid;
  logic [13:0] in_sample;
  logic        in_tile_start;
  logic        in_frame_start;
  logic        in_last_tile;
  logic        in_reject;
  logic [2:0]  in_frames;
  logic [3:0]  in_power;
  logic        in_merged_ready;
  logic        next_feed_ready;
  logic        next_merged_valid;
  logic [15:0] next_merged_sample;
  logic        next_merged_tile_start;
  logic        next_merged_last_tile;

  plane_pins u_pins (
    .clk                    (clk_core),
    .rst_core_n             (rst_core_n),
    .feed_valid             (feed_valid),
    .feed_sample            (feed_sample[13:0]),
    .feed_tile_start        (feed_tile_start),
    .feed_frame_start       (feed_frame_start),
    .feed_last_tile         (feed_last_tile),
    .feed_reject            (feed_reject),
    .cfg_frames             (cfg_frames),
    .cfg_power              (cfg_power),
    .merged_ready           (merged_ready),
    .feed_ready             (feed_ready),
    .merged_valid           (merged_valid),
    .merged_sample          (merged_sample),
    .merged_tile_start      (merged_tile_start),
    .merged_last_tile       (merged_last_tile),
    .rst_n                  (rst_n),
    .in_valid               (in_valid),
    .in_sample              (in_sample),
    .in_tile_start          (in_tile_start),
    .in_frame_start         (in_frame_start),
    .in_last_tile           (in_last_tile),
    .in_reject              (in_reject),
    .in_frames              (in_frames),
    .in_power               (in_power),
    .in_merged_ready        (in_merged_ready),
    .next_feed_ready        (next_feed_ready),
    .next_merged_valid      (next_merged_valid),
    .next_merged_sample     (next_merged_sample),
    .next_merged_tile_start (next_merged_tile_start),
    .next_merged_last_tile  (next_merged_last_tile)
  );

  assign scan_out = 4'd0;

  // FEED BUFFER
  logic [24:0] feed_entry;
  logic [24:0] head;
  logic        feed_empty;
  logic        pop;

  assign feed_entry = {in_sample, in_tile_start, in_frame_start, in_last_tile, in_reject, in_frames, in_power};

  plane_feed_fifo u_feed (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_entry (feed_entry),
    .pop        (pop),
    .head       (head),
    .empty      (feed_empty),
    .next_ready (next_feed_ready)
  );

  // SEQUENCER
  logic        advance;
  logic [3:0]  window_row;
  logic [3:0]  window_col;
  logic        q_read;
  logic        q_read_pair;
  logic [7:0]  q_read_bin;
  logic        row_forward;
  logic        row_inverse;
  logic [3:0]  row_pos;
  logic        t_write;
  logic        t_write_bank;
  logic [7:0]  t_write_addr;
  logic        t_read;
  logic        t_read_bank;
  logic [7:0]  t_read_addr;
  logic        col_inverse;
  logic [3:0]  col_pos;
  logic [3:0]  weight_power;
  logic        out_valid;
  logic        out_tile_start;
  logic        out_last_tile;
  logic        acc_from_banks;
  logic        acc_from_tail_a;
  logic        acc_from_tail_b;
  logic        acc_read_pair;
  logic [7:0]  acc_bin;
  logic        acc_write;
  logic        acc_write_pair;
  logic        acc_to_tail_a;
  logic        acc_to_tail_b;
  logic        acc_divide;
  logic        q_write;
  logic        q_write_pair;
  logic [7:0]  q_write_bin;
  logic        window_busy;
  logic        magpow_busy;
  logic        divider_busy;
  logic        weight_forward;

  plane_sequencer #(
    .OFF_QREAD  (OFF_QREAD),
    .OFF_ROW    (OFF_ROW),
    .OFF_TWRITE (OFF_TWRITE),
    .OFF_TREAD  (OFF_TREAD),
    .OFF_COLUMN (OFF_COLUMN),
    .OFF_WEIGHT (OFF_WEIGHT),
    .OFF_ACCUM  (OFF_ACCUM),
    .OFF_QWRITE (OFF_QWRITE)
  ) u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .merged_ready     (in_merged_ready),
    .feed_empty       (feed_empty),
    .feed_tile_start  (head[10]),
    .feed_frame_start (head[9]),
    .feed_last_tile   (head[8]),
    .feed_frames      (head[6:4]),
    .feed_power       (head[3:0]),
    .advance          (advance),
    .pop              (pop),
    .window_row       (window_row),
    .window_col       (window_col),
    .q_read           (q_read),
    .q_read_pair      (q_read_pair),
    .q_read_bin       (q_read_bin),
    .row_forward      (row_forward),
    .row_inverse      (row_inverse),
    .row_pos          (row_pos),
    .t_write          (t_write),
    .t_write_bank     (t_write_bank),
    .t_write_addr     (t_write_addr),
    .t_read           (t_read),
    .t_read_bank      (t_read_bank),
    .t_read_addr      (t_read_addr),
    .col_inverse      (col_inverse),
    .col_pos          (col_pos),
    .weight_power     (weight_power),
    .out_valid        (out_valid),
    .out_tile_start   (out_tile_start),
    .out_last_tile    (out_last_tile),
    .acc_from_banks   (acc_from_banks),
    .acc_from_tail_a  (acc_from_tail_a),
    .acc_from_tail_b  (acc_from_tail_b),
    .acc_read_pair    (acc_read_pair),
    .acc_bin          (acc_bin),
    .acc_write        (acc_write),
    .acc_write_pair   (acc_write_pair),
    .acc_to_tail_a    (acc_to_tail_a),
    .acc_to_tail_b    (acc_to_tail_b),
    .acc_divide       (acc_divide),
    .q_write          (q_write),
    .q_write_pair     (q_write_pair),
    .q_write_bin      (q_write_bin),
    .window_busy      (window_busy),
    .magpow_busy      (magpow_busy),
    .divider_busy     (divider_busy),
    .weight_forward   (weight_forward)
  );

  // PASS-TYPE CLOCK GATES
  // The window unit, the magnitude pipeline and the divider each clock their registers
  // through gates whose enable is the unit's advance input. Here that input is advance AND the
  // group's window, so a group is clocked only in the passes that use it: the window unit and
  // the magnitude pipeline in forward passes, the divider on the last frame's sums. Outside
  // its window a group holds its registers, and nothing reads its output there. scan_en
  // opens every gate inside the units.
  logic window_advance;
  logic magpow_advance;
  logic divider_advance;

  assign window_advance = advance && window_busy;
  assign magpow_advance = advance && magpow_busy;
  assign divider_advance = advance && divider_busy;

  // Every advance inside a window clocks its group. Each window is stated here from the
  // points of the pipeline that put data into the group and take it out, which change only
  // on advance, so an advance after a stall on a window's first or last slot is judged too.
  // Window unit: from the pop of a forward pass's sample to the row input that takes it.
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) ##1 (((pop || (advance && row_forward)) == 1'b0) || window_advance))
    else $error("merge_plane: an advance inside the window unit's window did not clock it");

  // Magnitude pipeline: from the weight point of a forward pass to the accumulator read point
  // whose contribution registers take its output.
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) ##1 (((advance && (weight_forward || acc_write || acc_to_tail_a || acc_to_tail_b || acc_divide)) == 1'b0) || magpow_advance))
    else $error("merge_plane: an advance inside the magnitude pipeline's window did not clock it");

  // Divider: from the accumulator read of the last frame's first bin to the q write of its
  // last bin.
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) ##1 (((advance && (acc_divide || q_write)) == 1'b0) || divider_advance))
    else $error("merge_plane: an advance inside the divider's window did not clock it");

  // WINDOW
  logic [15:0] window_y;

  plane_window u_window (
    .clk     (clk_core),
    .advance (window_advance),
    .scan_en (scan_en),
    .sample  (head[24:11]),
    .row     (window_row),
    .col     (window_col),
    .y       (window_y)
  );

  // ROW ENGINE INPUT
  // q crosses the partition from the accumulator banks through this register.
  logic        row_input_clk;
  logic [31:0] q_read_word;
  logic [31:0] q_row_word;
  logic [15:0] row_in_re;
  logic [15:0] row_in_im;

  clock_gate u_row_input_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (row_input_clk)
  );

  always_ff @(posedge row_input_clk) begin
    q_row_word <= q_read_word;
  end

  assign row_in_re = ({16{row_forward}} & window_y) | ({16{row_inverse}} & q_row_word[15:0]);
  assign row_in_im = {16{row_inverse}} & q_row_word[31:16];

  // ROW ENGINE
  logic [15:0] row_out_re;
  logic [15:0] row_out_im;

  fft16 #(
    .OUT_SHIFT (3),
    .OUT_W     (16)
  ) u_row (
    .clk     (clk_core),
    .advance (advance),
    .scan_en (scan_en),
    .in_re   (row_in_re),
    .in_im   (row_in_im),
    .in_pos  (row_pos),
    .inverse (row_inverse),
    .out_re  (row_out_re),
    .out_im  (row_out_im)
  );

  // TRANSPOSE BANKS
  logic [31:0] column_word;

  plane_transpose u_transpose (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .advance     (advance),
    .scan_en     (scan_en),
    .write       (t_write),
    .write_bank  (t_write_bank),
    .write_addr  (t_write_addr),
    .write_data  ({row_out_im, row_out_re}),
    .read        (t_read),
    .read_bank   (t_read_bank),
    .read_addr   (t_read_addr),
    .column_word (column_word)
  );

  // COLUMN ENGINE
  logic signed [20:0] col_out_re;
  logic signed [20:0] col_out_im;

  fft16 #(
    .OUT_SHIFT (0),
    .OUT_W     (21)
  ) u_col (
    .clk     (clk_core),
    .advance (advance),
    .scan_en (scan_en),
    .in_re   (column_word[15:0]),
    .in_im   (column_word[31:16]),
    .in_pos  (col_pos),
    .inverse (col_inverse),
    .out_re  (col_out_re),
    .out_im  (col_out_im)
  );

  // WEIGHT
  logic signed [23:0] c_re;
  logic signed [23:0] c_im;
  logic [27:0]        c_w;
  logic [7:0]         c_e;

  plane_magpow u_magpow (
    .clk     (clk_core),
    .advance (magpow_advance),
    .scan_en (scan_en),
    .x_re    (col_out_re),
    .x_im    (col_out_im),
    .power   (weight_power),
    .c_re    (c_re),
    .c_im    (c_im),
    .c_w     (c_w),
    .c_e     (c_e)
  );

  // ACCUMULATOR
  logic signed [26:0] div_s_re;
  logic signed [26:0] div_s_im;
  logic [31:0]        div_w;
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;

  plane_accumulator #(
    .QB    (QB),
    .Q_PAD (Q_PAD)
  ) u_accumulator (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .advance         (advance),
    .scan_en         (scan_en),
    .acc_from_banks  (acc_from_banks),
    .acc_from_tail_a (acc_from_tail_a),
    .acc_from_tail_b (acc_from_tail_b),
    .acc_read_pair   (acc_read_pair),
    .acc_bin         (acc_bin),
    .acc_write       (acc_write),
    .acc_write_pair  (acc_write_pair),
    .acc_to_tail_a   (acc_to_tail_a),
    .acc_to_tail_b   (acc_to_tail_b),
    .acc_divide      (acc_divide),
    .c_re            (c_re),
    .c_im            (c_im),
    .c_w             (c_w),
    .c_e             (c_e),
    .div_s_re        (div_s_re),
    .div_s_im        (div_s_im),
    .div_w           (div_w),
    .q_re            (q_re),
    .q_im            (q_im),
    .q_write         (q_write),
    .q_write_pair    (q_write_pair),
    .q_write_bin     (q_write_bin),
    .q_read          (q_read),
    .q_read_pair     (q_read_pair),
    .q_read_bin      (q_read_bin),
    .q_read_word     (q_read_word)
  );

  // DIVIDER
  plane_divider u_divider (
    .clk     (clk_core),
    .advance (divider_advance),
    .scan_en (scan_en),
    .s_re    (div_s_re),
    .s_im    (div_s_im),
    .w       (div_w),
    .q_re    (q_re),
    .q_im    (q_im)
  );

  // MERGED OUTPUT
  // Inverse passes only: the real part of the column engine, clamped to 16 bits.
  localparam logic signed [20:0] SAMPLE_MAX = 21'sd32767;
  localparam logic signed [20:0] SAMPLE_MIN = -21'sd32768;

  logic [15:0] clamped;

  always_comb begin
    if (col_out_re > SAMPLE_MAX) begin
      clamped = 16'h7fff;
    end else if (col_out_re < SAMPLE_MIN) begin
      clamped = 16'h8000;
    end else begin
      clamped = col_out_re[15:0];
    end
  end

  assign next_merged_valid = advance && out_valid;
  assign next_merged_sample = clamped;
  assign next_merged_tile_start = advance && out_tile_start;
  assign next_merged_last_tile = advance && out_last_tile;

endmodule
