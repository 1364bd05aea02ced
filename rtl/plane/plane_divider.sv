// Merged spectrum q = S / W by a seeded reciprocal with one Newton step.
module plane_divider (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [26:0] s_re,
  input  logic signed [26:0] s_im,
  input  logic [31:0]        w,
  output logic signed [15:0] q_re,
  output logic signed [15:0] q_im
);

  // The arithmetic takes ten stages. The rest of the package latency is a delay at the
  // output, where the pipeline is narrowest.
  localparam int STAGES = 10;
  localparam int PAD = merge_pkg::L_DIV - STAGES;

  if (PAD < 1) begin : g_latency_check
    $error("plane_divider: merge_pkg::L_DIV %0d leaves no output delay", merge_pkg::L_DIV);
  end

  // CLOCK GATES
  logic front_clk;                       // input, reciprocal, sum lines
  logic back_clk;                        // quotient, output delay

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  // INPUT REGISTER AND SUM LINES
  // The sums wait in these lines while the reciprocal is formed; entry 6 is aligned with it.
  logic signed [26:0] sum_line_re [7];
  logic signed [26:0] sum_line_im [7];
  logic [31:0]        weight;

  always_ff @(posedge front_clk) begin
    sum_line_re[0] <= s_re;
    sum_line_im[0] <= s_im;
    weight <= w;
    for (int i = 1; i < 7; i++) begin
      sum_line_re[i] <= sum_line_re[i - 1];
      sum_line_im[i] <= sum_line_im[i - 1];
    end
  end

  // NORMALIZE
  // lead is z, the index of the leading one; unit is the top 16 bits of W after normalizing.
  logic [4:0]  lead;
  logic [31:0] aligned;
  logic [15:0] unit;
  logic [4:0]  lead_line [7];
  logic        empty_line [8];

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (weight[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign aligned = weight << (5'd31 - lead);

  always_ff @(posedge front_clk) begin
    unit <= aligned[31:16];
  end

  // Entry k is k cycles behind unit.
  always_ff @(posedge front_clk) begin
    lead_line[0] <= lead;
    empty_line[0] <= (weight == 32'd0);
    for (int i = 1; i < 7; i++) begin
      lead_line[i] <= lead_line[i - 1];
    end
    for (int i = 1; i < 8; i++) begin
      empty_line[i] <= empty_line[i - 1];
    end
  end

  // RECIPROCAL SEED
  logic [15:0] seed_value;
  logic [15:0] seed;
  logic [15:0] seed_unit;

  plane_recip_table u_recip_table (
    .index (unit[14:9]),
    .value (seed_value)
  );

  always_ff @(posedge front_clk) begin
    seed <= seed_value;
    seed_unit <= unit;
  end

  // CHECK PRODUCT U Y0
  logic [23:0] check_low;
  logic [23:0] check_high;
  logic [15:0] check_seed;

  always_ff @(posedge front_clk) begin
    check_low <= seed_unit * seed[7:0];
    check_high <= seed_unit * seed[15:8];
    check_seed <= seed;
  end

  // NEWTON ERROR
  // u y0 stays within 2^31 (1 +- 2^-7), so 2^32 - u y0 is 2^31 plus an error that fits in
  // 25 bits. Only that error is multiplied; the 2^31 part adds y0 itself to the product.
  logic [31:0]        error_sum;
  logic signed [24:0] error;
  logic [15:0]        error_seed;

  assign error_sum = 32'h8000_0000 - ({check_high, 8'b0} + {8'b0, check_low});

  always_ff @(posedge front_clk) begin
    error <= error_sum[24:0];
    error_seed <= check_seed;
  end

  // CORRECTION PRODUCT Y0 ERROR
  logic signed [8:0]  error_seed_low;
  logic signed [8:0]  error_seed_high;
  logic signed [32:0] correction_low;
  logic signed [32:0] correction_high;
  logic [15:0]        correction_seed;

  assign error_seed_low = $signed({1'b0, error_seed[7:0]});
  assign error_seed_high = $signed({1'b0, error_seed[15:8]});

  always_ff @(posedge front_clk) begin
    correction_low <= error * error_seed_low;
    correction_high <= error * error_seed_high;
    correction_seed <= error_seed;
  end

  // NEWTON STEP
  // y1 = rnd(y0 (2^31 + error), 31). Over all 2^15 values of u it peaks at 65532, so the
  // limit to 16 bits never acts and is left out.
  logic signed [48:0] newton_sum;
  logic [15:0]        recip;

  assign newton_sum = $signed({2'b0, correction_seed, 1'b1, 30'b0})
                    + $signed({correction_high, 8'b0})
                    + correction_low;

  always_ff @(posedge front_clk) begin
    recip <= newton_sum[46:31];
  end

  // QUOTIENT PRODUCTS
  logic signed [26:0] quotient_in_re;
  logic signed [26:0] quotient_in_im;
  logic signed [8:0]  recip_low;
  logic signed [8:0]  recip_high;
  logic signed [34:0] quotient_re_low;
  logic signed [34:0] quotient_re_high;
  logic signed [34:0] quotient_im_low;
  logic signed [34:0] quotient_im_high;

  assign quotient_in_re = sum_line_re[6];
  assign quotient_in_im = sum_line_im[6];
  assign recip_low = $signed({1'b0, recip[7:0]});
  assign recip_high = $signed({1'b0, recip[15:8]});

  always_ff @(posedge back_clk) begin
    quotient_re_low <= quotient_in_re * recip_low;
    quotient_re_high <= quotient_in_re * recip_high;
    quotient_im_low <= quotient_in_im * recip_low;
    quotient_im_high <= quotient_in_im * recip_high;
  end

  // QUOTIENT SCALING
  // q = rnd(S y1, z - 7), a left shift for z <= 7. Both cases are ((S y1 2^8 >>> z) + 1) >>> 1,
  // so the shift comes first and only 18 bits and an overflow flag are kept.
  logic signed [42:0] product_re;
  logic signed [42:0] product_im;
  logic signed [50:0] shifted_re;
  logic signed [50:0] shifted_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic               large_re;
  logic               large_im;
  logic               negative_re;
  logic               negative_im;

  assign product_re = $signed({quotient_re_high, 8'b0}) + quotient_re_low;
  assign product_im = $signed({quotient_im_high, 8'b0}) + quotient_im_low;
  assign shifted_re = $signed({product_re, 8'b0}) >>> lead_line[6];
  assign shifted_im = $signed({product_im, 8'b0}) >>> lead_line[6];

  always_ff @(posedge back_clk) begin
    scaled_re <= shifted_re[17:0];
    scaled_im <= shifted_im[17:0];
    large_re <= (shifted_re[50:17] != {34{shifted_re[50]}});
    large_im <= (shifted_im[50:17] != {34{shifted_im[50]}});
    negative_re <= shifted_re[50];
    negative_im <= shifted_im[50];
  end

  // ROUND AND SATURATE
  localparam logic signed [18:0] Q_MAX = 19'sd32767;
  localparam logic signed [18:0] Q_MIN = -19'sd32767;

  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic signed [15:0] quotient_re;
  logic signed [15:0] quotient_im;

  assign rounded_re = (scaled_re + 19'sd1) >>> 1;
  assign rounded_im = (scaled_im + 19'sd1) >>> 1;

  always_ff @(posedge back_clk) begin
    if (empty_line[7]) begin
      quotient_re <= 16'sd0;
    end else if (large_re) begin
      quotient_re <= negative_re ? Q_MIN[15:0] : Q_MAX[15:0];
    end else if (rounded_re > Q_MAX) begin
      quotient_re <= Q_MAX[15:0];
    end else if (rounded_re < Q_MIN) begin
      quotient_re <= Q_MIN[15:0];
    end else begin
      quotient_re <= rounded_re[15:0];
    end
    if (empty_line[7]) begin
      quotient_im <= 16'sd0;
    end else if (large_im) begin
      quotient_im <= negative_im ? Q_MIN[15:0] : Q_MAX[15:0];
    end else if (rounded_im > Q_MAX) begin
      quotient_im <= Q_MAX[15:0];
    end else if (rounded_im < Q_MIN) begin
      quotient_im <= Q_MIN[15:0];
    end else begin
      quotient_im <= rounded_im[15:0];
    end
  end

  // OUTPUT DELAY
  logic signed [15:0] output_line_re [PAD];
  logic signed [15:0] output_line_im [PAD];

  always_ff @(posedge back_clk) begin
    output_line_re[0] <= quotient_re;
    output_line_im[0] <= quotient_im;
    for (int i = 1; i < PAD; i++) begin
      output_line_re[i] <= output_line_re[i - 1];
      output_line_im[i] <= output_line_im[i - 1];
    end
  end

  assign q_re = output_line_re[PAD - 1];
  assign q_im = output_line_im[PAD - 1];

endmodule
