// Unit testbench of the weight unit against the reference model.
module plane_magpow_tb;

  localparam int LATENCY = merge_pkg::L_MAG;
  localparam int MAX_VECTORS = 8192;
  localparam int WATCHDOG = 4 * MAX_VECTORS;

  // VECTORS
  // From bit 0: c_e 8, c_w 28, c_im 24, c_re 24, power 4, x_im 21, x_re 21.
  logic [131:0] vectors [MAX_VECTORS + 1];
  int           count;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic scan_en = 1'b0;
  logic signed [20:0] x_re;
  logic signed [20:0] x_im;
  logic [3:0]         power;
  logic signed [23:0] c_re;
  logic signed [23:0] c_im;
  logic [27:0]        c_w;
  logic [7:0]         c_e;

  plane_magpow u_magpow (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .x_re    (x_re),
    .x_im    (x_im),
    .power   (power),
    .c_re    (c_re),
    .c_im    (c_im),
    .c_w     (c_w),
    .c_e     (c_e)
  );

  always #1 clk = ~clk;

  // STIMULUS
  int taken = 0;
  int cycles = 0;
  int errors = 0;
  int checked = 0;
  logic               held_advance = 1'b1;
  logic signed [23:0] held_c_re;
  logic [27:0]        held_c_w;

  always @(negedge clk) begin
    advance = ($urandom_range(0, 3) != 0);
    if (taken < count) begin
      x_re = vectors[taken + 1][129:109];
      x_im = vectors[taken + 1][108:88];
      power = vectors[taken + 1][87:84];
    end else begin
      x_re = 21'sd0;
      x_im = 21'sd0;
      power = 4'd0;
    end
  end

  // CHECK
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!held_advance && (c_re != held_c_re || c_w != held_c_w)) begin
      errors <= errors + 1;
      $display("output moved while advance was low, cycle %0d", cycles);
    end
    held_advance <= advance;
    held_c_re <= c_re;
    held_c_w <= c_w;
    if (advance) begin
      if (taken >= LATENCY) begin
        check(taken - LATENCY);
      end
      taken <= taken + 1;
    end
  end

  task automatic check(input int index);
    logic [131:0] vector;
    vector = vectors[index + 1];
    checked++;
    if (c_re !== vector[83:60] || c_im !== vector[59:36] || c_w !== vector[35:8]
        || c_e !== vector[7:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at %0d: x %0d %0d p %0d gives %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                 index, $signed(vector[129:109]), $signed(vector[108:88]), vector[87:84],
                 c_re, c_im, c_w, c_e,
                 $signed(vector[83:60]), $signed(vector[59:36]), vector[35:8], vector[7:0]);
      end
    end
  endtask

  // RUN
  initial begin
    $readmemh("tests/cases/units/plane_magpow.mem", vectors);
    count = int'(vectors[0]);
    wait (taken == count + LATENCY || cycles == WATCHDOG);
    @(negedge clk);
    $display("plane_magpow: %0d outputs checked in %0d cycles, %0d errors", checked, cycles, errors);
    if (checked == count && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
