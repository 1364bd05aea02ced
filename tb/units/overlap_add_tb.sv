// Unit testbench of the overlap-add path: control, four planes' line buffers and the packer.
`timescale 1ns/1ps
module overlap_add_tb;

  // CLOCK AND RESET
  real  period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DUT
  logic        merged_valid = 1'b0;
  logic [15:0] merged_sample [4];
  logic        merged_tile_start = 1'b0;
  logic        merged_last_tile = 1'b0;
  logic        merged_ready;
  logic        stripe_push = 1'b0;
  logic [5:0]  stripe_width_m1 = '0;

  logic [31:0] gather_enable;
  logic        op_read;
  logic        op_sum;
  logic        op_right;
  logic        op_old;
  logic        write_req;
  logic [7:0]  line_addr;
  logic        final_load;
  logic        final_first;
  logic        final_stripe;
  logic        final_band;
  logic        final_shift;
  logic        final_busy;
  logic [55:0] final_lanes;

  logic        fifo_valid;
  logic [55:0] fifo_data;
  logic        fifo_first;
  logic        fifo_last;
  logic        fifo_stripe;
  logic        fifo_band;
  logic        fifo_ready = 1'b0;

  overlap_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_early_n       (rst_n),
    .merged_valid      (merged_valid),
    .merged_tile_start (merged_tile_start),
    .merged_last_tile  (merged_last_tile),
    .merged_ready      (merged_ready),
    .stripe_push       (stripe_push),
    .stripe_width_m1   (stripe_width_m1),
    .gather_enable     (gather_enable),
    .op_read           (op_read),
    .op_sum            (op_sum),
    .op_right          (op_right),
    .op_old            (op_old),
    .write_req         (write_req),
    .line_addr         (line_addr),
    .final_load        (final_load),
    .final_first       (final_first),
    .final_stripe      (final_stripe),
    .final_band        (final_band),
    .final_busy        (final_busy)
  );

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    overlap_add u_overlap_add (
      .clk           (clk),
      .scan_en       (scan_en),
      .rst_early_n   (rst_n),
      .merged_sample (merged_sample[plane]),
      .gather_enable (gather_enable),
      .op_read       (op_read),
      .op_sum        (op_sum),
      .op_right      (op_right),
      .op_old        (op_old),
      .write_req     (write_req),
      .line_addr     (line_addr),
      .final_load    (final_load),
      .final_shift   (final_shift),
      .final_sample  (final_lanes[14 * plane +: 14])
    );
  end

  egress_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_early_n  (rst_n),
    .final_load   (final_load),
    .final_first  (final_first),
    .final_stripe (final_stripe),
    .final_band   (final_band),
    .final_lanes  (final_lanes),
    .final_shift  (final_shift),
    .final_busy   (final_busy),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_first   (fifo_first),
    .fifo_last    (fifo_last),
    .fifo_stripe  (fifo_stripe),
    .fifo_band    (fifo_band),
    .fifo_ready   (fifo_ready)
  );

  // SETTINGS
  int lag = 4;                     // merged samples after merged_ready falls, 1 to 4
  int bubble_percent = 10;         // idle cycles of the merged stream
  int ready_percent = 70;          // FIFO space
  int ready_low_max = 0;           // longest stretch with no FIFO space

  // RANDOM SOURCES
  int unsigned sample_state = 32'h2545_f491;
  int unsigned timing_state = 32'h1f12_3bb5;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // VECTORS
  localparam int MAX_BEATS = 8192;
  logic [15:0] plan [16];
  logic [71:0] expected [MAX_BEATS];
  int          stripe_count;
  int          expected_count;

  // PARTITION STAND-IN
  // Samples are offered in merged order. merged_valid follows merged_ready through a pin
  // register and (lag - 1) more cycles, the most that the partition may take.
  logic [15:0] tile_value [4][256];
  logic [15:0] queue_sample [$];
  logic [1:0]  queue_mark [$];      // {last tile, tile start}
  logic        ready_pin;
  logic [7:0]  ready_history;

  function automatic int bitrev4(int i);
    return ((i & 1) << 3) | ((i & 2) << 1) | ((i & 4) >> 1) | ((i & 8) >> 3);
  endfunction

  task automatic make_tile(bit last);
    int unsigned kind;
    int unsigned x;
    int          value;
    sample_state = next_random(sample_state);
    kind = sample_state % 5;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 256; i++) begin
        sample_state = next_random(sample_state);
        x = sample_state;
        case (kind)
          2: value = int'(x & 32'hffff) - int'((x & 32'h8000) << 1);
          3: value = 12000 + int'(x % 20768);
          4: value = -32768 + int'(x % 20768);
          default: value = -2048 + int'(x % 14048);
        endcase
        tile_value[p][i] = 16'(value);
      end
    end
    for (int r = 0; r < 16; r++) begin
      for (int j = 0; j < 16; j++) begin
        queue_sample.push_back(16'(r * 16 + bitrev4(j)));
        queue_mark.push_back({last, r == 0 && j == 0});
      end
    end
  endtask

  always @(posedge clk) begin
    ready_pin <= merged_ready;
    ready_history <= {ready_history[6:0], ready_pin};
  end

  logic allow;
  assign allow = (lag <= 1) ? ready_pin : ready_history[lag - 2];

  int samples_offered = 0;
  logic [15:0] stored [$];          // four values per sample, raster order within each tile

  always @(posedge clk) begin
    int position;
    int tile_index;
    timing_state = next_random(timing_state);
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (allow && queue_sample.size() > 0 && (timing_state % 100) >= bubble_percent) begin
      position = queue_sample.pop_front();
      merged_valid <= 1'b1;
      {merged_last_tile, merged_tile_start} <= queue_mark.pop_front();
      tile_index = samples_offered / 256;
      for (int p = 0; p < 4; p++) begin
        merged_sample[p] <= stored[4 * (256 * tile_index + position) + p];
      end
      samples_offered++;
    end else begin
      merged_valid <= 1'b0;
      merged_tile_start <= 1'b0;
      merged_last_tile <= 1'b0;
    end
  end

  // FIFO SPACE
  int low_left = 0;

  always @(posedge clk) begin
    timing_state = next_random(timing_state);
    if (low_left > 0) begin
      low_left--;
      fifo_ready <= 1'b0;
    end else if (ready_low_max > 0 && (timing_state % 1000) < 5) begin
      low_left = int'((timing_state >> 10) % ready_low_max);
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= ((timing_state >> 4) % 100) < ready_percent;
    end
  end

  // CHECKER
  int received = 0;

  always @(posedge clk) begin
    logic [63:0] data;
    logic [2:0]  user;
    if (rst_n && fifo_valid && fifo_ready) begin
      for (int p = 0; p < 4; p++) begin
        data[16 * p +: 16] = {2'b00, fifo_data[14 * p +: 14]};
      end
      user = {1'b0, fifo_band, fifo_stripe};
      if (received >= expected_count) begin
        fail("beat beyond the expected stream");
      end else if ({user, fifo_last, data} !== expected[received][67:0]) begin
        fail($sformatf("beat %0d: user %b last %b data %h, expected user %b last %b data %h",
                       received, user, fifo_last, data,
                       expected[received][67:65], expected[received][64], expected[received][63:0]));
      end
      if (fifo_first != (received % 64 == 0)) begin
        fail("first-of-block mark misplaced");
      end
      received++;
    end
  end

  // STIMULUS
  initial begin
    int width;
    int height;
    string folder = "tests/cases/units/";
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("bubbles=%d", bubble_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("ready_low_max=%d", ready_low_max));
    $readmemh({folder, "overlap_add_plan.mem"}, plan);
    $readmemh({folder, "overlap_add_out.mem"}, expected);
    stripe_count = 0;
    while (plan[stripe_count] !== 16'hffff) begin
      stripe_count++;
    end
    expected_count = 0;
    while (expected[expected_count] !== '1) begin
      expected_count++;
    end
    $display("lag %0d, bubbles %0d%%, FIFO ready %0d%%, stalls up to %0d cycles: %0d stripes, %0d beats expected",
             lag, bubble_percent, ready_percent, ready_low_max, stripe_count, expected_count);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    for (int s = 0; s < stripe_count; s++) begin
      width = int'(plan[s][7:0]);
      height = int'(plan[s][15:8]);
      if (s == 0) begin
        push_width(width);
      end
      for (int t = 0; t < height; t++) begin
        for (int g = 0; g < width; g++) begin
          bit last;
          last = t == height - 1 && g == width - 1;
          // the next stripe opens at the ingress while this one is still being output
          if (last && s + 1 < stripe_count) begin
            push_width(int'(plan[s + 1][7:0]));
          end
          // keep about two tiles queued, as a partition would
          while (queue_sample.size() > 256) begin
            @(posedge clk);
          end
          make_tile(last);
          for (int i = 0; i < 256; i++) begin
            for (int p = 0; p < 4; p++) begin
              stored.push_back(tile_value[p][i]);
            end
          end
        end
      end
    end

    fork
      begin
        wait (received == expected_count && queue_sample.size() == 0);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (2_000_000) @(posedge clk);
        fail("watchdog");
      end
    join_any

    $display("%0d of %0d beats checked", received, expected_count);
    if (errors == 0 && received == expected_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic push_width(int width);
    @(negedge clk);
    stripe_push = 1'b1;
    stripe_width_m1 = 6'(width - 1);
    @(negedge clk);
    stripe_push = 1'b0;
  endtask

endmodule
