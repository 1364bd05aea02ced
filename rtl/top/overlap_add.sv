// Overlap-add of one plane: gather registers, line buffer read-add-write and the final word.
module overlap_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_early_n,     // synchronizer output; only the line buffer's check reads it

  input  logic [15:0] merged_sample,    // straight from the partition pin

  input  logic [31:0] gather_enable,
  input  logic        op_read,
  input  logic        op_sum,
  input  logic        op_right,
  input  logic        op_old,
  input  logic        write_req,
  input  logic [7:0]  line_addr,

  input  logic        final_load,
  input  logic        final_shift,
  output logic [13:0] final_sample     // next beat of the finished top-left word
);

  // PIN REGISTER
  logic [15:0] sample;

  always_ff @(posedge clk) begin
    sample <= merged_sample;
  end

  // GATHER REGISTERS
  // Lanes 0 to 15 hold the left block's two rows, lanes 16 to 31 the right block's.
  logic [15:0] gather [32];

  for (genvar lane = 0; lane < 32; lane++) begin : g_gather
    logic lane_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gather_enable[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    logic [15:0] value;

    always_ff @(posedge lane_clk) begin
      value <= sample;
    end

    assign gather[lane] = value;
  end

  // LINE BUFFER
  logic [255:0] old_word;
  logic [255:0] sum_word;
  logic [255:0] write_word;

  sram_256x256 u_line_buffer (
    .clk         (clk),
    .test_enable (scan_en),
    .rst_n       (rst_early_n),
    .rd_req  (op_read),
    .rd_addr (line_addr),
    .wr_req  (write_req),
    .wr_addr (line_addr),
    .wr_data (write_word),
    .rd_data (),
    .rd_hold (old_word)
  );

  // READ-ADD-WRITE
  // Each lane saturates to signed 16 bits.

  for (genvar lane = 0; lane < 16; lane++) begin : g_add
    logic signed [15:0] addend;
    logic signed [15:0] old_value;
    logic signed [16:0] total;
    logic        [15:0] sum;

    assign addend = op_right ? gather[16 + lane] : gather[lane];
    assign old_value = op_old ? old_word[16 * lane +: 16] : 16'sd0;
    assign total = old_value + addend;

    always_comb begin
      if (total[16] != total[15]) begin
        sum = total[16] ? 16'h8000 : 16'h7fff;
      end else begin
        sum = total[15:0];
      end
    end

    assign sum_word[16 * lane +: 16] = sum;
  end

  // SUM REGISTER
  // Feeds the line buffer write and the final word one cycle after the add.
  logic        sum_clk;
  logic [15:0] sum_lane [16];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (op_sum),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    write_word <= sum_word;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_sum_lane
    assign sum_lane[lane] = write_word[16 * lane +: 16];
  end

  // FINAL WORD
  // Loaded with the sixteen finished sums in raster order and shifted out one per beat.
  // The clamp to the 14-bit output range is applied after the register, to one lane only.
  logic [15:0] final_lane [16];
  logic        final_clk;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load | final_shift),
    .test_enable (scan_en),
    .gclk        (final_clk)
  );

  always_ff @(posedge final_clk) begin
    for (int lane = 0; lane < 15; lane++) begin
      final_lane[lane] <= final_load ? sum_lane[lane] : final_lane[lane + 1];
    end
    final_lane[15] <= sum_lane[15];
  end

  always_comb begin
    if (final_lane[0][15]) begin
      final_sample = 14'd0;
    end else if (final_lane[0][14]) begin
      final_sample = 14'h3fff;
    end else begin
      final_sample = final_lane[0][13:0];
    end
  end

endmodule
