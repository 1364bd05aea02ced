// Joins the four planes' finished samples into egress beats and marks the block boundaries.
module egress_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,     // synchronizer output, low from the pin's fall; only the checks read it

  // finished top-left words
  input  logic        final_load,
  input  logic        final_first,
  input  logic        final_stripe,
  input  logic        final_band,
  input  logic [55:0] final_lanes,      // plane p in bits 14p+13..14p
  output logic        final_shift,
  output logic        final_busy,

  // egress FIFO write side
  output logic        fifo_valid,
  output logic [55:0] fifo_data,
  output logic        fifo_first,
  output logic        fifo_last,
  output logic        fifo_stripe,
  output logic        fifo_band,
  input  logic        fifo_ready
);

  logic [4:0] remaining;                // beats still in the final registers
  logic [5:0] beat;                     // beat of the block being written
  logic       stripe_flag;
  logic       band_flag;

  assign final_busy = remaining != 5'd0;
  assign final_shift = final_busy & fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 5'd0;
      beat <= 6'd0;
      stripe_flag <= 1'b0;
      band_flag <= 1'b0;
    end else begin
      if (final_load) begin
        remaining <= 5'd16;
      end else if (final_shift) begin
        remaining <= remaining - 5'd1;
      end
      if (final_shift) begin
        beat <= beat + 6'd1;
      end
      if (final_load & final_first) begin
        stripe_flag <= final_stripe;
        band_flag <= final_band;
      end
    end
  end

  // BEAT
  assign fifo_valid = final_busy;
  assign fifo_data = final_lanes;
  assign fifo_first = beat == 6'd0;
  assign fifo_last = beat == 6'd63;
  assign fifo_stripe = stripe_flag & fifo_first;
  assign fifo_band = band_flag & fifo_first;

  // ASSERTIONS
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((final_load == 1'b0) || ((final_busy == 1'b0))))
    else $error("egress_packer: final word loaded before the last one left");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_early_n !== 1'b1) ##1 ((final_load == 1'b0) || ((beat == 6'd0) == final_first)))
    else $error("egress_packer: block word order lost");

endmodule
