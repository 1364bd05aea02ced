// Scan shift of the partition netlist with scan_en held high.
`timescale 1ns/1ps
module plane_scan_tb;

  localparam int CHAINS = 4;

  logic              clk_core = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              feed_valid = 1'b0;
  logic [15:0]       feed_sample = '0;
  logic              feed_tile_start = 1'b0;
  logic              feed_frame_start = 1'b0;
  logic              feed_last_tile = 1'b0;
  logic              feed_reject = 1'b0;
  logic              feed_ready;
  logic [2:0]        cfg_frames = 3'd1;
  logic [3:0]        cfg_power = 4'd2;
  logic              merged_valid;
  logic [15:0]       merged_sample;
  logic              merged_tile_start;
  logic              merged_last_tile;
  logic              merged_ready = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // 100 MHz shift clock
  always #5 clk_core = ~clk_core;

  merge_plane dut (.*);

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clock    (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
