// Scan shift of the top netlist, partitions included, with scan_en held high.
`timescale 1ns/1ps
module top_scan_tb;

  localparam int CHAINS = 5;

  logic              clk_core = 1'b0;
  logic              clk_isp;
  logic              rst_core_n = 1'b1;
  logic              rst_isp_n = 1'b1;
  logic [63:0]       ingress_tdata = '0;
  logic              ingress_tvalid = 1'b0;
  logic              ingress_tlast = 1'b0;
  logic [3:0]        ingress_tuser = '0;
  logic              ingress_tready;
  logic [63:0]       egress_tdata;
  logic              egress_tvalid;
  logic              egress_tlast;
  logic [2:0]        egress_tuser;
  logic              egress_tready = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift at 100 MHz. Each chain stays in one clock domain, so one waveform serves both.
  always #5 clk_core = ~clk_core;
  assign clk_isp = clk_core;

  merge_engine dut (.*);

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clock    (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
