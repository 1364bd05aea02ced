// Unit testbench of the window against the reference model.
module plane_window_tb;

  localparam int LATENCY = merge_pkg::L_WIN;
  localparam int MAX_VECTORS = 8192;
  localparam int WATCHDOG = 4 * MAX_VECTORS;

  // VECTORS
  // From bit 0: y 16, col 4, row 4, sample 14.
  logic [39:0] vectors [MAX_VECTORS + 1];
  int          count;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic scan_en = 1'b0;
  logic [13:0] sample;
  logic [3:0]  row;
  logic [3:0]  col;
  logic [15:0] y;

  plane_window u_window (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .sample  (sample),
    .row     (row),
    .col     (col),
    .y       (y)
  );

  always #1 clk = ~clk;

  // STIMULUS
  int taken = 0;
  int cycles = 0;
  int errors = 0;
  int checked = 0;
  logic        held_advance = 1'b1;
  logic [15:0] held_y;

  always @(negedge clk) begin
    advance = ($urandom_range(0, 3) != 0);
    if (taken < count) begin
      sample = vectors[taken + 1][37:24];
      row = vectors[taken + 1][23:20];
      col = vectors[taken + 1][19:16];
    end else begin
      sample = 14'd0;
      row = 4'd0;
      col = 4'd0;
    end
  end

  // CHECK
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!held_advance && y != held_y) begin
      errors <= errors + 1;
      $display("output moved while advance was low, cycle %0d", cycles);
    end
    held_advance <= advance;
    held_y <= y;
    if (advance) begin
      if (taken >= LATENCY) begin
        check(taken - LATENCY);
      end
      taken <= taken + 1;
    end
  end

  task automatic check(input int index);
    logic [39:0] vector;
    vector = vectors[index + 1];
    checked++;
    if (y !== vector[15:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at %0d: sample %0d row %0d col %0d gives %0d, expected %0d",
                 index, vector[37:24], vector[23:20], vector[19:16], y, vector[15:0]);
      end
    end
  endtask

  // RUN
  initial begin
    $readmemh("tests/cases/units/plane_window.mem", vectors);
    count = int'(vectors[0]);
    wait (taken == count + LATENCY || cycles == WATCHDOG);
    @(negedge clk);
    $display("plane_window: %0d outputs checked in %0d cycles, %0d errors", checked, cycles, errors);
    if (checked == count && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
