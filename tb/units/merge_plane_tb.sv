// Partition testbench: tiles through merge_plane, every merged sample against the model.
module merge_plane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_SAMPLES = 2048;
  localparam int WATCHDOG = 500000;
  localparam int DRAIN = 1200;
  localparam int RESET_AT_BEAT = 2600;       // reset run: inside the first stripe's second tile

  // VECTORS
  // Feed beat from bit 0: sample 14, tile start, frame start, last tile, reject, frames 3,
  // power 4. Merged sample from bit 0: sample 16, tile start, last tile, N - 1 of its tile 3.
  // Word 0 of each file counts the first stripe, word 1 the whole file.
  logic [24:0] feed_words [MAX_BEATS + 2];
  logic [20:0] expect_words [MAX_SAMPLES + 2];
  int          first_beats;
  int          total_beats;
  int          first_samples;
  int          total_samples;

  // SETTINGS
  real   period_ns = 1.0;
  int    seed = 1;
  int    stall_pct = 10;                     // chance that merged_ready starts a stall
  int    gap_pct = 10;                       // chance that the feed skips a cycle
  string test = "stream";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    $readmemh("tests/cases/units/merge_plane_feed.mem", feed_words);
    $readmemh("tests/cases/units/merge_plane_expect.mem", expect_words);
    first_beats = int'(feed_words[0]);
    total_beats = int'(feed_words[1]);
    first_samples = int'(expect_words[0]);
    total_samples = int'(expect_words[1]);
    $display("merge_plane_tb: %s, seed %0d, stall %0d%%, gap %0d%%, %0d beats, %0d samples",
             test, seed, stall_pct, gap_pct, total_beats, total_samples);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        feed_valid = 1'b0;
  logic [15:0] feed_sample = 16'd0;
  logic        feed_tile_start = 1'b0;
  logic        feed_frame_start = 1'b0;
  logic        feed_last_tile = 1'b0;
  logic        feed_reject = 1'b0;
  logic        feed_ready;
  logic [2:0]  cfg_frames = 3'd0;
  logic [3:0]  cfg_power = 4'd0;
  logic        merged_valid;
  logic [15:0] merged_sample;
  logic        merged_tile_start;
  logic        merged_last_tile;
  logic        merged_ready = 1'b0;
  logic [3:0]  scan_out;

  merge_plane dut (
    .clk_core          (clk),
    .rst_core_n        (rst_n),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_sample),
    .feed_tile_start   (feed_tile_start),
    .feed_frame_start  (feed_frame_start),
    .feed_last_tile    (feed_last_tile),
    .feed_reject       (feed_reject),
    .feed_ready        (feed_ready),
    .cfg_frames        (cfg_frames),
    .cfg_power         (cfg_power),
    .merged_valid      (merged_valid),
    .merged_sample     (merged_sample),
    .merged_tile_start (merged_tile_start),
    .merged_last_tile  (merged_last_tile),
    .merged_ready      (merged_ready),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // RESET SEQUENCE
  // The reset run cuts the first stripe in mid-tile and then sends the second stripe alone.
  logic reset_done = 1'b0;
  int   sent = 0;

  // The pin moves a quarter cycle after an edge, as it does behind the top's synchronizer.
  // A change at the edge itself would race the partition's own synchronizer.
  initial begin
    repeat (8) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    if (test == "reset") begin
      wait (sent >= RESET_AT_BEAT);
      @(posedge clk);
      #(period_ns / 4.0) rst_n = 1'b0;
      repeat (10) @(posedge clk);
      #(period_ns / 4.0) rst_n = 1'b1;
      reset_done = 1'b1;
    end
  end

  // FEED SIDE OF THE TOP
  // Like the top, the bench registers feed_ready at its pins and sends a beat only while that
  // register is high. Configuration changes only with a tile's first beat.
  logic ready_seen = 1'b0;
  int   feed_end;

  assign feed_end = (test == "reset" && !reset_done) ? first_beats : total_beats;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      feed_valid <= 1'b0;
      if (test == "reset" && sent > 0) begin
        sent <= first_beats;
      end
    end else begin
      ready_seen <= feed_ready;
      if (ready_seen && sent < feed_end && $urandom_range(99) >= gap_pct) begin
        feed_valid <= 1'b1;
        feed_sample <= {2'b00, feed_words[sent + 2][13:0]};
        feed_tile_start <= feed_words[sent + 2][14];
        feed_frame_start <= feed_words[sent + 2][15];
        feed_last_tile <= feed_words[sent + 2][16];
        feed_reject <= feed_words[sent + 2][17];
        if (feed_words[sent + 2][14]) begin
          cfg_frames <= feed_words[sent + 2][20:18];
          cfg_power <= feed_words[sent + 2][24:21];
        end
        sent <= sent + 1;
      end else begin
        feed_valid <= 1'b0;
        feed_tile_start <= 1'b0;
        feed_frame_start <= 1'b0;
        feed_last_tile <= 1'b0;
        feed_reject <= 1'b0;
      end
    end
  end

  // MERGED SIDE OF THE TOP
  // Stalls of 1 to 24 cycles start at random, at any offset within a pass.
  int stall_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      merged_ready <= 1'b0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      merged_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < stall_pct) begin
      merged_ready <= 1'b0;
      stall_left <= $urandom_range(23);
    end else begin
      merged_ready <= 1'b1;
    end
  end

  // CHECK
  int received = 0;
  int errors = 0;
  int low_cycles = 0;
  int last_start = -1;
  int tiles = 0;

  // No control output may be unknown once the reset has acted.
  int since_reset = 0;

  always @(posedge clk) begin
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (since_reset >= 2 && $isunknown({feed_ready, merged_valid, merged_tile_start,
                                        merged_last_tile, scan_out})) begin
      errors <= errors + 1;
      $display("cycle %0d: control output unknown", cycle);
    end
    if (merged_valid === 1'b1 && $isunknown(merged_sample)) begin
      errors <= errors + 1;
      $display("cycle %0d: merged sample unknown", cycle);
    end
  end

  // PIN RULES
  // At the n-th edge after rst_core_n rises, since_reset holds n - 1. feed_ready is 0 at
  // edges 1 to 3 and 1 at edge 4, and the merged marks are 0 without merged_valid.
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    reset_acted <= reset_acted | !rst_n;
    if (rst_n && since_reset <= 3 && feed_ready !== (since_reset == 3)) begin
      errors <= errors + 1;
      $display("cycle %0d: feed_ready is %b at edge %0d after rst_core_n rose", cycle, feed_ready,
               since_reset + 1);
    end
    if (reset_acted && merged_valid === 1'b0 && (merged_tile_start !== 1'b0 || merged_last_tile !== 1'b0)) begin
      errors <= errors + 1;
      $display("cycle %0d: merged_tile_start %b merged_last_tile %b without merged_valid", cycle,
               merged_tile_start, merged_last_tile);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= 0;
      last_start <= -1;
      if (test == "reset" && received > 0 && received < first_samples) begin
        received <= first_samples;
      end
    end else begin
      low_cycles <= merged_ready ? 0 : low_cycles + 1;
      if (merged_valid && low_cycles >= 4) begin
        errors <= errors + 1;
        $display("cycle %0d: merged sample %0d cycles after merged_ready fell", cycle, low_cycles);
      end
      if (merged_valid) begin
        if (received >= total_samples) begin
          errors <= errors + 1;
          $display("cycle %0d: merged sample beyond the %0d expected", cycle, total_samples);
        end else begin
          check_sample(received);
          received <= received + 1;
        end
      end
    end
  end

  task automatic check_sample(input int index);
    logic [20:0] want;
    want = expect_words[index + 2];
    if (merged_sample !== want[15:0] || merged_tile_start !== want[16]
        || merged_last_tile !== want[17]) begin
      errors <= errors + 1;
      if (errors < 20) begin
        $display("cycle %0d: sample %0d (tile %0d, row %0d) is %h start %b last %b,",
                 cycle, index, index / 256, (index % 256) / 16, merged_sample, merged_tile_start,
                 merged_last_tile);
        $display("  expected %h start %b last %b", want[15:0], want[16], want[17]);
      end
    end
    if (want[16]) begin
      tiles <= tiles + 1;
      last_start <= cycle;
      // Between two tiles of one run the partition takes N + 1 passes of the later tile.
      if (stall_pct == 0 && gap_pct == 0 && last_start >= 0 && index != first_samples) begin
        if (cycle - last_start != 256 * (int'(want[20:18]) + 2)) begin
          errors <= errors + 1;
          $display("cycle %0d: tile %0d took %0d cycles, expected %0d", cycle, index / 256,
                   cycle - last_start, 256 * (int'(want[20:18]) + 2));
        end else begin
          $display("FIGURE tile_cycles_n%0d %0d", int'(want[20:18]) + 1, cycle - last_start);
        end
      end
    end
  endtask

  // END
  initial begin
    wait (rst_n && received == total_samples);
    repeat (DRAIN) @(posedge clk);
    $display("merge_plane_tb: %0d samples in %0d cycles, %0d errors", received, cycle, errors);
    if (errors == 0 && received == total_samples) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("merge_plane_tb: watchdog, %0d of %0d samples, %0d beats sent",
             received, total_samples, sent);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
