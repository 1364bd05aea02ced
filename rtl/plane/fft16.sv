// Radix-2^2 single-path delay feedback FFT of 16 points, one sample per cycle.
module fft16 #(
  parameter int OUT_SHIFT = 0,
  parameter int OUT_W = 21
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic                    scan_en,
  input  logic signed [15:0]      in_re,
  input  logic signed [15:0]      in_im,
  input  logic [3:0]              in_pos,
  input  logic                    inverse,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  // Nine pipeline registers, and the 8 + 4 + 2 + 1 samples that the feedback lines hold.
  localparam int LATENCY = 9 + 15;

  if (LATENCY != merge_pkg::L_FFT) begin : g_latency_check
    $error("fft16: latency %0d differs from merge_pkg::L_FFT", LATENCY);
  end

  // round(16384 cos(2 pi m / 16)) and round(16384 sin(2 pi m / 16)); twiddle m is cos - j sin
  localparam logic signed [15:0] COS_TABLE [16] = '{
    16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
    -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137
  };
  localparam logic signed [15:0] SIN_TABLE [16] = '{
    0, 6270, 11585, 15137, 16384, 15137, 11585, 6270,
    0, -6270, -11585, -15137, -16384, -15137, -11585, -6270
  };

  // CLOCK GATES
  logic front_clk;                       // input, conjugate, stage A
  logic middle_clk;                      // stage B, twiddle
  logic back_clk;                        // stages C and D, output

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  // INPUT REGISTER
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic [3:0]         input_index;
  logic               input_inverse;

  always_ff @(posedge front_clk) begin
    input_re <= in_re;
    input_im <= in_im;
    input_index <= in_pos;
    input_inverse <= inverse;
  end

  // INPUT CONJUGATE
  logic signed [16:0] wide_im;
  logic signed [15:0] conj_re;
  logic signed [16:0] conj_im;
  logic [3:0]         conj_index;
  logic               conj_inverse;

  assign wide_im = input_im;

  always_ff @(posedge front_clk) begin
    conj_re <= input_re;
    conj_im <= input_inverse ? -wide_im : wide_im;
    conj_index <= input_index;
    conj_inverse <= input_inverse;
  end

  // STAGE A, SPAN 8
  // Each stage is one butterfly and a feedback line as long as its span. Its output stream
  // runs one span behind its input, so the stream index drops by the span at every stage.
  // The inverse flag is stored in the lines with each sample, so the output conjugate follows
  // the group that the sample belongs to.
  logic signed [17:0] a_line_re [8];
  logic signed [17:0] a_line_im [8];
  logic               a_line_inverse [8];
  logic signed [17:0] a_in_re;
  logic signed [17:0] a_in_im;
  logic signed [17:0] a_sum_re;
  logic signed [17:0] a_sum_im;
  logic signed [17:0] a_diff_re;
  logic signed [17:0] a_diff_im;
  logic               a_butterfly;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic [3:0]         a_index;
  logic               a_inverse;

  assign a_in_re = conj_re;
  assign a_in_im = conj_im;
  assign a_butterfly = conj_index[3];
  assign a_sum_re = a_line_re[7] + a_in_re;
  assign a_sum_im = a_line_im[7] + a_in_im;
  assign a_diff_re = a_line_re[7] - a_in_re;
  assign a_diff_im = a_line_im[7] - a_in_im;

  always_ff @(posedge front_clk) begin
    a_line_re[0] <= a_butterfly ? a_diff_re : a_in_re;
    a_line_im[0] <= a_butterfly ? a_diff_im : a_in_im;
    a_line_inverse[0] <= conj_inverse;
    for (int i = 1; i < 8; i++) begin
      a_line_re[i] <= a_line_re[i - 1];
      a_line_im[i] <= a_line_im[i - 1];
      a_line_inverse[i] <= a_line_inverse[i - 1];
    end
    a_re <= a_butterfly ? a_sum_re : a_line_re[7];
    a_im <= a_butterfly ? a_sum_im : a_line_im[7];
    a_inverse <= a_butterfly ? conj_inverse : a_line_inverse[7];
    a_index <= conj_index - 4'd8;
  end

  // STAGE B, SPAN 4
  // In the second half of a group the lower input is taken times -j, which swaps its parts
  // and turns the imaginary add into a subtract, so no negation is needed.
  logic signed [18:0] b_line_re [4];
  logic signed [18:0] b_line_im [4];
  logic               b_line_inverse [4];
  logic signed [18:0] b_cross_re;
  logic signed [18:0] b_cross_im;
  logic signed [18:0] b_sum_re;
  logic signed [18:0] b_sum_im;
  logic signed [18:0] b_diff_re;
  logic signed [18:0] b_diff_im;
  logic               b_butterfly;
  logic               b_rotate;
  logic [3:0]         b_next_index;
  logic signed [18:0] b_re;
  logic signed [18:0] b_im;
  logic [3:0]         b_index;
  logic               b_inverse;
  logic [3:0]         b_twiddle;
  logic signed [15:0] b_cos;
  logic signed [15:0] b_sin;

  assign b_butterfly = a_index[2];
  assign b_rotate = a_index[3] & a_index[2];
  assign b_cross_re = b_rotate ? a_im : a_re;
  assign b_cross_im = b_rotate ? a_re : a_im;
  assign b_sum_re = b_line_re[3] + b_cross_re;
  assign b_diff_re = b_line_re[3] - b_cross_re;
  assign b_sum_im = b_rotate ? b_line_im[3] - b_cross_im : b_line_im[3] + b_cross_im;
  assign b_diff_im = b_rotate ? b_line_im[3] + b_cross_im : b_line_im[3] - b_cross_im;
  assign b_next_index = a_index - 4'd4;
  assign b_twiddle = b_next_index[1:0] * {b_next_index[2], b_next_index[3]};

  always_ff @(posedge middle_clk) begin
    b_line_re[0] <= b_butterfly ? b_diff_re : a_re;
    b_line_im[0] <= b_butterfly ? b_diff_im : a_im;
    b_line_inverse[0] <= a_inverse;
    for (int i = 1; i < 4; i++) begin
      b_line_re[i] <= b_line_re[i - 1];
      b_line_im[i] <= b_line_im[i - 1];
      b_line_inverse[i] <= b_line_inverse[i - 1];
    end
    b_re <= b_butterfly ? b_sum_re : b_line_re[3];
    b_im <= b_butterfly ? b_sum_im : b_line_im[3];
    b_inverse <= b_butterfly ? a_inverse : b_line_inverse[3];
    b_index <= b_next_index;
    b_cos <= COS_TABLE[b_twiddle];
    b_sin <= SIN_TABLE[b_twiddle];
  end

  // TWIDDLE PRODUCTS
  // Coefficients split into a signed high byte and an unsigned low byte; both halves of each
  // product pair are summed here and joined with the rounding in the next cycle.
  logic signed [8:0]  cos_low;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  sin_high;
  logic signed [28:0] product_re_low;
  logic signed [27:0] product_re_high;
  logic signed [28:0] product_im_low;
  logic signed [27:0] product_im_high;
  logic [3:0]         product_index;
  logic               product_inverse;

  assign cos_low = $signed({1'b0, b_cos[7:0]});
  assign cos_high = b_cos[15:8];
  assign sin_low = $signed({1'b0, b_sin[7:0]});
  assign sin_high = b_sin[15:8];

  always_ff @(posedge middle_clk) begin
    product_re_low <= b_re * cos_low + b_im * sin_low;
    product_re_high <= b_re * cos_high + b_im * sin_high;
    product_im_low <= b_im * cos_low - b_re * sin_low;
    product_im_high <= b_im * cos_high - b_re * sin_high;
    product_index <= b_index;
    product_inverse <= b_inverse;
  end

  // TWIDDLE ROUNDING
  // Twiddle 0 is 16384 + j0, which this rounding returns unchanged, so it needs no bypass.
  logic signed [36:0] twiddle_re;
  logic signed [36:0] twiddle_im;
  logic signed [18:0] d_re;
  logic signed [18:0] d_im;
  logic [3:0]         d_index;
  logic               d_inverse;

  assign twiddle_re = $signed({product_re_high, 8'b0}) + product_re_low + 37'sd8192;
  assign twiddle_im = $signed({product_im_high, 8'b0}) + product_im_low + 37'sd8192;

  always_ff @(posedge middle_clk) begin
    d_re <= twiddle_re[32:14];
    d_im <= twiddle_im[32:14];
    d_index <= product_index;
    d_inverse <= product_inverse;
  end

  // STAGE C, SPAN 2
  logic signed [19:0] c_line_re [2];
  logic signed [19:0] c_line_im [2];
  logic               c_line_inverse [2];
  logic signed [19:0] c_sum_re;
  logic signed [19:0] c_sum_im;
  logic signed [19:0] c_diff_re;
  logic signed [19:0] c_diff_im;
  logic               c_butterfly;
  logic signed [19:0] e_re;
  logic signed [19:0] e_im;
  logic [3:0]         e_index;
  logic               e_inverse;

  assign c_butterfly = d_index[1];
  assign c_sum_re = c_line_re[1] + d_re;
  assign c_sum_im = c_line_im[1] + d_im;
  assign c_diff_re = c_line_re[1] - d_re;
  assign c_diff_im = c_line_im[1] - d_im;

  always_ff @(posedge back_clk) begin
    c_line_re[0] <= c_butterfly ? c_diff_re : d_re;
    c_line_im[0] <= c_butterfly ? c_diff_im : d_im;
    c_line_inverse[0] <= d_inverse;
    c_line_re[1] <= c_line_re[0];
    c_line_im[1] <= c_line_im[0];
    c_line_inverse[1] <= c_line_inverse[0];
    e_re <= c_butterfly ? c_sum_re : c_line_re[1];
    e_im <= c_butterfly ? c_sum_im : c_line_im[1];
    e_inverse <= c_butterfly ? d_inverse : c_line_inverse[1];
    e_index <= d_index - 4'd2;
  end

  // STAGE D, SPAN 1
  logic signed [20:0] d_line_re;
  logic signed [20:0] d_line_im;
  logic               d_line_inverse;
  logic signed [20:0] d_cross_re;
  logic signed [20:0] d_cross_im;
  logic signed [20:0] d_sum_re;
  logic signed [20:0] d_sum_im;
  logic signed [20:0] d_diff_re;
  logic signed [20:0] d_diff_im;
  logic               d_butterfly;
  logic               d_rotate;
  logic signed [20:0] f_re;
  logic signed [20:0] f_im;
  logic               f_inverse;

  assign d_butterfly = e_index[0];
  assign d_rotate = e_index[1] & e_index[0];
  assign d_cross_re = d_rotate ? e_im : e_re;
  assign d_cross_im = d_rotate ? e_re : e_im;
  assign d_sum_re = d_line_re + d_cross_re;
  assign d_diff_re = d_line_re - d_cross_re;
  assign d_sum_im = d_rotate ? d_line_im - d_cross_im : d_line_im + d_cross_im;
  assign d_diff_im = d_rotate ? d_line_im + d_cross_im : d_line_im - d_cross_im;

  always_ff @(posedge back_clk) begin
    d_line_re <= d_butterfly ? d_diff_re : e_re;
    d_line_im <= d_butterfly ? d_diff_im : e_im;
    d_line_inverse <= e_inverse;
    f_re <= d_butterfly ? d_sum_re : d_line_re;
    f_im <= d_butterfly ? d_sum_im : d_line_im;
    f_inverse <= d_butterfly ? e_inverse : d_line_inverse;
  end

  // OUTPUT CONJUGATE AND ROUNDING
  // The negation of an inverse pass is folded into the rounding add as ~f + 1.
  localparam logic signed [22:0] HALF = 23'((1 << OUT_SHIFT) >> 1);

  logic signed [22:0] f_wide_re;
  logic signed [22:0] f_wide_im;
  logic signed [22:0] round_re;
  logic signed [22:0] round_im;
  logic signed [22:0] scaled_re;
  logic signed [22:0] scaled_im;

  assign f_wide_re = f_re;
  assign f_wide_im = f_im;
  assign round_re = f_wide_re + HALF;
  assign round_im = (f_inverse ? ~f_wide_im : f_wide_im) + (f_inverse ? HALF + 23'sd1 : HALF);
  assign scaled_re = round_re >>> OUT_SHIFT;
  assign scaled_im = round_im >>> OUT_SHIFT;

  // OUTPUT REGISTER
  if (OUT_SHIFT > 0) begin : g_saturate
    localparam logic signed [22:0] OUT_MAX = (23'sd1 <<< (OUT_W - 1)) - 23'sd1;
    localparam logic signed [22:0] OUT_MIN = -(23'sd1 <<< (OUT_W - 1));

    always_ff @(posedge back_clk) begin
      if (scaled_re > OUT_MAX) begin
        out_re <= OUT_MAX[OUT_W-1:0];
      end else if (scaled_re < OUT_MIN) begin
        out_re <= OUT_MIN[OUT_W-1:0];
      end else begin
        out_re <= scaled_re[OUT_W-1:0];
      end
      if (scaled_im > OUT_MAX) begin
        out_im <= OUT_MAX[OUT_W-1:0];
      end else if (scaled_im < OUT_MIN) begin
        out_im <= OUT_MIN[OUT_W-1:0];
      end else begin
        out_im <= scaled_im[OUT_W-1:0];
      end
    end
  end else begin : g_full_width
    // The column engine's sums stay below 2^20 in magnitude, so nothing is cut here.
    always_ff @(posedge back_clk) begin
      out_re <= scaled_re[OUT_W-1:0];
      out_im <= scaled_im[OUT_W-1:0];
    end
  end

endmodule
