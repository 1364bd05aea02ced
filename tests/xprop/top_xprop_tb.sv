// Reset and idle run of the top, partitions included, in four states: every control output must be known.
`timescale 1ns/1ps
module top_xprop_tb;

  logic        clk_core = 1'b0;
  logic        clk_isp = 1'b0;
  logic        rst_core_n;
  logic        rst_isp_n;
  logic [63:0] ingress_tdata = '0;
  logic        ingress_tvalid = 1'b0;
  logic        ingress_tlast = 1'b0;
  logic [3:0]  ingress_tuser = '0;
  logic        ingress_tready;
  logic [63:0] egress_tdata;
  logic        egress_tvalid;
  logic        egress_tlast;
  logic [2:0]  egress_tuser;
  logic        egress_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  logic core_checking = 1'b0;
  logic isp_checking = 1'b0;
  int   reset_cycles = 16;               // clk_isp cycles, the slower clock
  int   check_from = 8;                  // rising edge of each clock with reset low from which outputs are judged
  int   run_cycles = 512;

  // 1.06 GHz and 800 MHz, asynchronous
  always #0.4715 clk_core = ~clk_core;
  initial begin
    #0.2;
    forever #0.625 clk_isp = ~clk_isp;
  end

  merge_engine dut (.*);

  xprop_watch #(.NAME("ingress_tready")) u_ingress_tready (clk_core, core_checking, ingress_tready);
  xprop_watch #(.NAME("egress_tvalid")) u_egress_tvalid (clk_isp, isp_checking, egress_tvalid);
  xprop_watch #(.NAME("egress_tlast")) u_egress_tlast (clk_isp, isp_checking, egress_tlast);
  xprop_watch #(.WIDTH(3), .NAME("egress_tuser")) u_egress_tuser (clk_isp, isp_checking, egress_tuser);

  initial begin
    repeat (check_from) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    repeat (check_from) @(posedge clk_isp);
    isp_checking = 1'b1;
  end

  initial begin
    bit passed;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // RESET
    // Both resets are asynchronous pins, asserted together from the start and released apart.
    rst_core_n = 1'b0;
    rst_isp_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_isp);
    #0.3;
    rst_core_n = 1'b1;
    @(posedge clk_isp);
    #0.3;
    rst_isp_n = 1'b1;

    // IDLE RUN
    repeat (run_cycles) @(posedge clk_core);
    @(posedge clk_isp);
    @(posedge clk_isp);

    passed = 1;
    passed &= u_ingress_tready.report();
    passed &= u_egress_tvalid.report();
    passed &= u_egress_tlast.report();
    passed &= u_egress_tuser.report();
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
