// Unit testbench of the divider against the reference model.
module plane_divider_tb;

  localparam int LATENCY = merge_pkg::L_DIV;
  localparam int MAX_VECTORS = 8192;
  localparam int WATCHDOG = 4 * MAX_VECTORS;

  // VECTORS
  // From bit 0: q_im 16, q_re 16, w 32, s_im 27, s_re 27.
  logic [119:0] vectors [MAX_VECTORS + 1];
  int           count;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic scan_en = 1'b0;
  logic signed [26:0] s_re;
  logic signed [26:0] s_im;
  logic [31:0]        w;
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;

  plane_divider u_divider (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .s_re    (s_re),
    .s_im    (s_im),
    .w       (w),
    .q_re    (q_re),
    .q_im    (q_im)
  );

  always #1 clk = ~clk;

  // STIMULUS
  int taken = 0;
  int cycles = 0;
  int errors = 0;
  int checked = 0;
  logic               held_advance = 1'b1;
  logic signed [15:0] held_q_re;

  always @(negedge clk) begin
    advance = ($urandom_range(0, 3) != 0);
    if (taken < count) begin
      s_re = vectors[taken + 1][117:91];
      s_im = vectors[taken + 1][90:64];
      w = vectors[taken + 1][63:32];
    end else begin
      s_re = 27'sd0;
      s_im = 27'sd0;
      w = 32'd0;
    end
  end

  // CHECK
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!held_advance && q_re != held_q_re) begin
      errors <= errors + 1;
      $display("output moved while advance was low, cycle %0d", cycles);
    end
    held_advance <= advance;
    held_q_re <= q_re;
    if (advance) begin
      if (taken >= LATENCY) begin
        check(taken - LATENCY);
      end
      taken <= taken + 1;
    end
  end

  task automatic check(input int index);
    logic [119:0] vector;
    vector = vectors[index + 1];
    checked++;
    if (q_re !== vector[31:16] || q_im !== vector[15:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at %0d: s %0d %0d w %0d gives %0d %0d, expected %0d %0d",
                 index, $signed(vector[117:91]), $signed(vector[90:64]), vector[63:32],
                 q_re, q_im, $signed(vector[31:16]), $signed(vector[15:0]));
      end
    end
  endtask

  // RUN
  initial begin
    $readmemh("tests/cases/units/plane_divider.mem", vectors);
    count = int'(vectors[0]);
    wait (taken == count + LATENCY || cycles == WATCHDOG);
    @(negedge clk);
    $display("plane_divider: %0d outputs checked in %0d cycles, %0d errors", checked, cycles, errors);
    if (checked == count && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
