// Partition testbench that stalls merged_ready at the edges of the pass-type clock windows.
module merge_plane_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_SAMPLES = 2048;
  localparam int WATCHDOG = 400000;
  localparam int DRAIN = 1200;
  localparam int GROUPS = 5;

  // VECTORS
  // The partition bench's own files; their formats are given by their generator.
  logic [24:0] feed_words [MAX_BEATS + 2];
  logic [20:0] expect_words [MAX_SAMPLES + 2];
  int          total_beats;
  int          total_samples;

  // SETTINGS
  // edges picks the stalled slots: all, first, last or one group's edge (divider_last, say).
  real   period_ns = 1.0;
  int    hold = 1;                           // cycles that advance stays low at each edge
  int    lead = 0;                           // slots before each edge that are stalled too
  string edges = "all";
  string test = "edges";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("edges=%s", edges));
    void'($value$plusargs("test=%s", test));
    $readmemh("tests/cases/units/merge_plane_feed.mem", feed_words);
    $readmemh("tests/cases/units/merge_plane_expect.mem", expect_words);
    total_beats = int'(feed_words[1]);
    total_samples = int'(expect_words[1]);
    $display("merge_plane_gates_tb: %s, edges %s, hold %0d, lead %0d, %0d beats, %0d samples", test, edges,
             hold, lead, total_beats, total_samples);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (8) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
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

  // FEED
  // A beat every cycle that the registered feed_ready allows, as the top sends them, so that
  // the feed buffer never runs empty inside a forward pass.
  logic ready_seen = 1'b0;
  int   sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      ready_seen <= feed_ready;
      if (ready_seen && sent < total_beats) begin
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

  // TARGET SLOTS
  // The monitor bound into the partition gives each window's slots and the slot of the next
  // advance. Every pass is stalled at the chosen slots, whatever its kind, and the monitor
  // counts the stalls that fell on a window in use.
  bit target_slot [256];

  function automatic bit chosen(input int group, input bit last);
    string name;
    name = {dut.u_gate_monitor.group_name(group), last ? "_last" : "_first"};
    return edges == "all" || (edges == "first" && !last) || (edges == "last" && last) || edges == name;
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int step = 0; step <= lead; step++) begin
        if (chosen(group, 1'b0)) begin
          target_slot[(dut.u_gate_monitor.OPENS[group] - step + 256) % 256] = 1'b1;
        end
        if (chosen(group, 1'b1)) begin
          target_slot[(dut.u_gate_monitor.CLOSES[group] - step + 256) % 256] = 1'b1;
        end
      end
    end
  end

  // MERGED SIDE
  // merged_ready reaches advance through the pin register, a cycle late. So the slot that
  // advance will wait at is the next advance's slot now, plus this cycle's advance, plus the
  // one that the registered merged_ready still allows in the next cycle.
  int stall_left = 0;
  int last_target = -2;
  int coming;

  assign coming = dut.u_gate_monitor.position + int'(dut.u_gate_monitor.advance === 1'b1)
                  + int'(merged_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      merged_ready <= 1'b0;
      stall_left <= 0;
      last_target <= -2;
    end else if (stall_left > 0) begin
      merged_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (coming >= 0 && coming != last_target && target_slot[coming % 256]) begin
      merged_ready <= 1'b0;
      stall_left <= hold - 1;
      last_target <= coming;
    end else begin
      merged_ready <= 1'b1;
    end
  end

  // CHECK
  int received = 0;
  int errors = 0;
  int low_cycles = 0;
  int since_reset = 0;

  always @(posedge clk) begin
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (since_reset >= 2 && $isunknown({feed_ready, merged_valid, merged_tile_start, merged_last_tile})) begin
      errors <= errors + 1;
      $display("cycle %0d: control output unknown", cycle);
    end
    if (merged_valid === 1'b1 && $isunknown(merged_sample)) begin
      errors <= errors + 1;
      $display("cycle %0d: merged sample unknown", cycle);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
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
        $display("cycle %0d: sample %0d (tile %0d, row %0d) is %h start %b last %b,", cycle, index,
                 index / 256, (index % 256) / 16, merged_sample, merged_tile_start, merged_last_tile);
        $display("  expected %h start %b last %b", want[15:0], want[16], want[17]);
      end
    end
  endtask

  // END
  // Each chosen edge must have been met by a merged_ready stall in a pass that uses it, or
  // the run has not tested what it is for.
  task automatic check_edges(inout int missed);
    string edge_name;
    for (int group = 0; group < GROUPS; group++) begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        edge_name = (edge_index == 1) ? "last" : "first";
        if (chosen(group, edge_index == 1)) begin
          $display("%s %s: %0d stalls by merged_ready", dut.u_gate_monitor.group_name(group), edge_name,
                   dut.u_gate_monitor.ready_episodes[group][edge_index]);
          if (dut.u_gate_monitor.ready_episodes[group][edge_index] == 0) begin
            missed += 1;
          end
        end
      end
    end
  endtask

  initial begin
    int missed;
    missed = 0;
    wait (rst_n && received == total_samples);
    repeat (DRAIN) @(posedge clk);
    check_edges(missed);
    $display("merge_plane_gates_tb: %0d samples in %0d cycles, %0d errors, %0d edges not met", received,
             cycle, errors, missed);
    if (errors == 0 && missed == 0 && dut.u_gate_monitor.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("merge_plane_gates_tb: watchdog, %0d of %0d samples, %0d beats sent", received, total_samples,
             sent);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
