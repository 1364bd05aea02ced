// Weight |X|^p of one spectrum bin as exponent and mantissa, and the weighted bin.
module plane_magpow (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [20:0] x_re,
  input  logic signed [20:0] x_im,
  input  logic [3:0]         power,
  output logic signed [23:0] c_re,
  output logic signed [23:0] c_im,
  output logic [27:0]        c_w,
  output logic [7:0]         c_e
);

  // The arithmetic takes eight stages. The rest of the package latency is a delay at the
  // input, where the pipeline is narrowest.
  localparam int STAGES = 8;
  localparam int PAD = merge_pkg::L_MAG - STAGES;

  if (PAD < 1) begin : g_latency_check
    $error("plane_magpow: merge_pkg::L_MAG %0d leaves no input delay", merge_pkg::L_MAG);
  end

  // CLOCK GATES
  logic line_clk;                        // input delay and operand lines
  logic stage_clk;                       // arithmetic stages

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // OPERAND LINES
  // Entry k holds the input of k + 1 cycles ago. The squares read entry PAD - 1, and
  // arithmetic stage s reads entry PAD + s - 2.
  logic signed [20:0] x_line_re [PAD + 6];
  logic signed [20:0] x_line_im [PAD + 6];
  logic [3:0]         power_line [PAD + 5];

  always_ff @(posedge line_clk) begin
    x_line_re[0] <= x_re;
    x_line_im[0] <= x_im;
    power_line[0] <= power;
    for (int i = 1; i < PAD + 6; i++) begin
      x_line_re[i] <= x_line_re[i - 1];
      x_line_im[i] <= x_line_im[i - 1];
    end
    for (int i = 1; i < PAD + 5; i++) begin
      power_line[i] <= power_line[i - 1];
    end
  end

  // SQUARES
  // Each part is split at bit 11 into a signed high and an unsigned low half.
  logic signed [20:0] square_in_re;
  logic signed [20:0] square_in_im;
  logic signed [9:0]  re_high;
  logic signed [11:0] re_low;
  logic signed [9:0]  im_high;
  logic signed [11:0] im_low;
  logic [18:0]        square_re_high;
  logic signed [20:0] square_re_cross;
  logic [21:0]        square_re_low;
  logic [18:0]        square_im_high;
  logic signed [20:0] square_im_cross;
  logic [21:0]        square_im_low;

  assign square_in_re = x_line_re[PAD - 1];
  assign square_in_im = x_line_im[PAD - 1];
  assign re_high = square_in_re[20:11];
  assign re_low = $signed({1'b0, square_in_re[10:0]});
  assign im_high = square_in_im[20:11];
  assign im_low = $signed({1'b0, square_in_im[10:0]});

  always_ff @(posedge stage_clk) begin
    square_re_high <= re_high * re_high;
    square_re_cross <= re_high * re_low;
    square_re_low <= square_in_re[10:0] * square_in_re[10:0];
    square_im_high <= im_high * im_high;
    square_im_cross <= im_high * im_low;
    square_im_low <= square_in_im[10:0] * square_in_im[10:0];
  end

  // MAGNITUDE
  // Two most negative parts give exactly 2^41, one more bit than any column engine output.
  logic signed [42:0] magnitude_sum;
  logic [41:0]        magnitude;

  assign magnitude_sum = $signed({1'b0, square_re_high, 22'b0})
                       + $signed({1'b0, square_im_high, 22'b0})
                       + $signed({square_re_cross, 12'b0})
                       + $signed({square_im_cross, 12'b0})
                       + $signed({1'b0, square_re_low})
                       + $signed({1'b0, square_im_low});

  always_ff @(posedge stage_clk) begin
    magnitude <= magnitude_sum[41:0];
  end

  // NORMALIZE
  logic [5:0]  lead;
  logic [41:0] aligned;
  logic [5:0]  lead_index;
  logic [5:0]  fraction;

  always_comb begin
    lead = 6'd0;
    for (int i = 1; i < 42; i++) begin
      if (magnitude[i]) begin
        lead = 6'(i);
      end
    end
  end

  assign aligned = magnitude << (6'd41 - lead);

  always_ff @(posedge stage_clk) begin
    lead_index <= lead;
    fraction <= aligned[40:35];
  end

  // LOG2 OF THE MAGNITUDE
  logic [7:0]  log_mantissa;
  logic [13:0] log_magnitude;

  plane_log_table u_log_table (
    .index (fraction),
    .value (log_mantissa)
  );

  always_ff @(posedge stage_clk) begin
    log_magnitude <= {lead_index, log_mantissa};
  end

  // LOG2 OF THE WEIGHT
  // |X|^p = M^(p/2), so the weight's log is p L / 2, in 1/256 units.
  logic [17:0] weight_log;

  always_ff @(posedge stage_clk) begin
    weight_log <= power_line[PAD + 3] * log_magnitude;
  end

  // WEIGHT MANTISSA
  // A zero bin weighs nothing when p > 0; with p = 0 the weight log is 0 and every bin weighs 1.
  logic        zero_bin;
  logic        no_weight;
  logic [15:0] exp_mantissa;
  logic [15:0] mantissa;
  logic [7:0]  exponent;

  assign zero_bin = (x_line_re[PAD + 4] == 21'sd0) && (x_line_im[PAD + 4] == 21'sd0);
  assign no_weight = zero_bin && (power_line[PAD + 4] != 4'd0);

  plane_exp_table u_exp_table (
    .index (weight_log[8:1]),
    .value (exp_mantissa)
  );

  always_ff @(posedge stage_clk) begin
    mantissa <= no_weight ? 16'd0 : exp_mantissa;
    exponent <= no_weight ? 8'd0 : weight_log[16:9];
  end

  // WEIGHTED BIN PRODUCTS
  logic signed [20:0] product_in_re;
  logic signed [20:0] product_in_im;
  logic signed [8:0]  mantissa_low;
  logic signed [8:0]  mantissa_high;
  logic signed [28:0] product_re_low;
  logic signed [28:0] product_re_high;
  logic signed [28:0] product_im_low;
  logic signed [28:0] product_im_high;
  logic [15:0]        product_mantissa;
  logic [7:0]         product_exponent;

  assign product_in_re = x_line_re[PAD + 5];
  assign product_in_im = x_line_im[PAD + 5];
  assign mantissa_low = $signed({1'b0, mantissa[7:0]});
  assign mantissa_high = $signed({1'b0, mantissa[15:8]});

  always_ff @(posedge stage_clk) begin
    product_re_low <= product_in_re * mantissa_low;
    product_re_high <= product_in_re * mantissa_high;
    product_im_low <= product_in_im * mantissa_low;
    product_im_high <= product_in_im * mantissa_high;
    product_mantissa <= mantissa;
    product_exponent <= exponent;
  end

  // WEIGHTED BIN ROUNDING
  logic signed [37:0] weighted_re;
  logic signed [37:0] weighted_im;

  assign weighted_re = $signed({product_re_high, 8'b0}) + product_re_low + 38'sd4096;
  assign weighted_im = $signed({product_im_high, 8'b0}) + product_im_low + 38'sd4096;

  always_ff @(posedge stage_clk) begin
    c_re <= weighted_re[36:13];
    c_im <= weighted_im[36:13];
    c_w <= {product_mantissa, 12'b0};
    c_e <= product_exponent;
  end

endmodule
