// Reset and idle run of the partition in four states: every control output must be known.
`timescale 1ns/1ps
module plane_xprop_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        feed_valid = 1'b0;
  logic [15:0] feed_sample = '0;
  logic        feed_tile_start = 1'b0;
  logic        feed_frame_start = 1'b0;
  logic        feed_last_tile = 1'b0;
  logic        feed_reject = 1'b0;
  logic        feed_ready;
  logic [2:0]  cfg_frames = 3'd1;
  logic [3:0]  cfg_power = 4'd2;
  logic        merged_valid;
  logic [15:0] merged_sample;
  logic        merged_tile_start;
  logic        merged_last_tile;
  logic        merged_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic checking = 1'b0;
  int   reset_cycles = 16;
  int   check_from = 8;                  // rising edge with reset low from which outputs are judged
  int   run_cycles = 512;

  always #0.4715 clk_core = ~clk_core;

  merge_plane dut (.*);

  xprop_watch #(.NAME("feed_ready")) u_feed_ready (clk_core, checking, feed_ready);
  xprop_watch #(.NAME("merged_valid")) u_merged_valid (clk_core, checking, merged_valid);
  xprop_watch #(.NAME("merged_tile_start")) u_merged_tile_start (clk_core, checking, merged_tile_start);
  xprop_watch #(.NAME("merged_last_tile")) u_merged_last_tile (clk_core, checking, merged_last_tile);

  initial begin
    bit passed;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // RESET
    // The partition's reset is synchronous, so it is held and released away from the edges.
    rst_core_n = 1'b0;
    for (int edge_count = 1; edge_count <= reset_cycles; edge_count++) begin
      @(posedge clk_core);
      if (edge_count == check_from) begin
        checking = 1'b1;
      end
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // IDLE RUN
    repeat (run_cycles) @(posedge clk_core);
    @(negedge clk_core);
    @(posedge clk_core);

    passed = 1;
    passed &= u_feed_ready.report();
    passed &= u_merged_valid.report();
    passed &= u_merged_tile_start.report();
    passed &= u_merged_last_tile.report();
    if (passed) begin
      $display("XPROP PASS: control outputs known from reset edge %0d through %0d cycles after release",
               check_from, run_cycles);
    end else begin
      $display("XPROP FAIL");
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
