// Separable raised-cosine window of one tile sample.
module plane_window (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [13:0] sample,
  input  logic [3:0]  row,
  input  logic [3:0]  col,
  output logic signed [15:0] y
);

  // Two multiplies by a 16-bit coefficient, each as a product cycle and a rounding cycle.
  localparam int LATENCY = 4;

  if (LATENCY != merge_pkg::L_WIN) begin : g_latency_check
    $error("plane_window: latency %0d differs from merge_pkg::L_WIN", LATENCY);
  end

  // round(65536 sin^2(pi (n + 0.5) / 16))
  localparam logic [15:0] WINDOW_TABLE [16] = '{
    630, 5522, 14563, 26375, 39161, 50973, 60014, 64906,
    64906, 60014, 50973, 39161, 26375, 14563, 5522, 630
  };

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // COLUMN PRODUCT
  logic [15:0] col_weight;
  logic [21:0] col_product_low;
  logic [21:0] col_product_high;
  logic [3:0]  product_row;

  assign col_weight = WINDOW_TABLE[col];

  always_ff @(posedge gclk) begin
    col_product_low <= sample * col_weight[7:0];
    col_product_high <= sample * col_weight[15:8];
    product_row <= row;
  end

  // COLUMN ROUNDING
  logic [29:0] col_sum;
  logic [13:0] tapered;
  logic [3:0]  tapered_row;

  assign col_sum = {col_product_high, 8'b0} + col_product_low + 30'd32768;

  always_ff @(posedge gclk) begin
    tapered <= col_sum[29:16];
    tapered_row <= product_row;
  end

  // ROW PRODUCT
  logic [15:0] row_weight;
  logic [21:0] row_product_low;
  logic [21:0] row_product_high;

  assign row_weight = WINDOW_TABLE[tapered_row];

  always_ff @(posedge gclk) begin
    row_product_low <= tapered * row_weight[7:0];
    row_product_high <= tapered * row_weight[15:8];
  end

  // ROW ROUNDING
  logic [29:0] row_sum;
  logic [13:0] windowed;

  assign row_sum = {row_product_high, 8'b0} + row_product_low + 30'd32768;

  always_ff @(posedge gclk) begin
    windowed <= row_sum[29:16];
  end

  assign y = {2'b00, windowed};

endmodule
