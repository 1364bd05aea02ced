// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Both stages are kit flops with an asynchronous clear, because no scan flop has one.
  // The cell has only an inverting output, so stage 1 is cleared to QN = 1 and stage 2 is
  // set to QN = 0, which needs no inverter between the stages.
  logic stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (rst_n_sync)
  );

endmodule
