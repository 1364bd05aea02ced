// Unit testbench of the row and column FFT engines against the reference model.
module fft16_tb;

  localparam int LATENCY = merge_pkg::L_FFT;
  localparam int MAX_VECTORS = 8192;
  localparam int WATCHDOG = 4 * MAX_VECTORS;

  // VECTORS
  // From bit 0: column im 21, column re 21, row im 16, row re 16, in im 16, in re 16, inverse 1.
  logic [107:0] vectors [MAX_VECTORS + 1];
  int           count;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic scan_en = 1'b0;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic [3:0]         in_pos;
  logic               inverse;
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic signed [20:0] column_re;
  logic signed [20:0] column_im;

  fft16 #(
    .OUT_SHIFT (3),
    .OUT_W     (16)
  ) u_row (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .in_re   (in_re),
    .in_im   (in_im),
    .in_pos  (in_pos),
    .inverse (inverse),
    .out_re  (row_re),
    .out_im  (row_im)
  );

  fft16 #(
    .OUT_SHIFT (0),
    .OUT_W     (21)
  ) u_column (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .in_re   (in_re),
    .in_im   (in_im),
    .in_pos  (in_pos),
    .inverse (inverse),
    .out_re  (column_re),
    .out_im  (column_im)
  );

  always #1 clk = ~clk;

  // STIMULUS
  // Inputs change on the falling edge; the next rising edge with advance high takes vector
  // `taken`. Positions run on past the last vector so that the stream stays group aligned.
  int taken = 0;
  int cycles = 0;
  int errors = 0;
  int checked = 0;
  logic               held_advance = 1'b1;
  logic signed [15:0] held_row_re;
  logic signed [20:0] held_column_re;

  always @(negedge clk) begin
    advance = ($urandom_range(0, 3) != 0);
    if (taken < count) begin
      inverse = vectors[taken + 1][106];
      in_re = vectors[taken + 1][105:90];
      in_im = vectors[taken + 1][89:74];
    end else begin
      inverse = 1'b0;
      in_re = 16'sd0;
      in_im = 16'sd0;
    end
    in_pos = 4'(taken);
  end

  // CHECK
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!held_advance && (row_re != held_row_re || column_re != held_column_re)) begin
      errors <= errors + 1;
      $display("output moved while advance was low, cycle %0d", cycles);
    end
    held_advance <= advance;
    held_row_re <= row_re;
    held_column_re <= column_re;
    if (advance) begin
      if (taken >= LATENCY) begin
        check(taken - LATENCY);
      end
      taken <= taken + 1;
    end
  end

  task automatic check(input int index);
    logic [107:0] vector;
    vector = vectors[index + 1];
    checked++;
    if (row_re !== vector[73:58] || row_im !== vector[57:42]
        || column_re !== vector[41:21] || column_im !== vector[20:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at stream %0d (group %0d position %0d): row %0d %0d, expected %0d %0d; column %0d %0d, expected %0d %0d",
                 index, index / 16, index % 16, row_re, row_im,
                 $signed(vector[73:58]), $signed(vector[57:42]),
                 column_re, column_im, $signed(vector[41:21]), $signed(vector[20:0]));
      end
    end
  endtask

  // RUN
  initial begin
    $readmemh("tests/cases/units/fft16.mem", vectors);
    count = int'(vectors[0]);
    wait (taken == count + LATENCY || cycles == WATCHDOG);
    @(negedge clk);
    $display("fft16: %0d outputs checked in %0d cycles, %0d errors", checked, cycles, errors);
    if (checked == count && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
