// Two transpose banks between the row and column engines, written and read in turn.
module plane_transpose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,      // imaginary in the upper half
  input  logic        read,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,
  output logic [31:0] column_word      // two cycles after its read, zero if none
);

  logic        rd_req [2];
  logic        wr_req [2];
  logic [31:0] rd_data [2];
  logic [31:0] rd_hold [2];

  assign wr_req[0] = advance && write && !write_bank;
  assign wr_req[1] = advance && write && write_bank;
  assign rd_req[0] = advance && read && !read_bank;
  assign rd_req[1] = advance && read && read_bank;

  sram_256x32 u_tbank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (rd_req[0]),
    .rd_addr     (read_addr),
    .wr_req      (wr_req[0]),
    .wr_addr     (write_addr),
    .wr_data     (write_data),
    .rd_data     (rd_data[0]),
    .rd_hold     (rd_hold[0])
  );

  sram_256x32 u_tbank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (rd_req[1]),
    .rd_addr     (read_addr),
    .wr_req      (wr_req[1]),
    .wr_addr     (write_addr),
    .wr_data     (write_data),
    .rd_data     (rd_data[1]),
    .rd_hold     (rd_hold[1])
  );

  // READ CONTROL
  // Read data is on the macro outputs only in the cycle after the read. After a stall it is
  // taken from the wrapper's holding register instead.
  logic fresh;
  logic read_from [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      read_from[0] <= 1'b0;
      read_from[1] <= 1'b0;
    end else begin
      fresh <= advance;
      if (advance) begin
        read_from[0] <= read && !read_bank;
        read_from[1] <= read && read_bank;
      end
    end
  end

  // COLUMN READ REGISTER
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    column_word <= ({32{read_from[0] && fresh}} & rd_data[0])
                 | ({32{read_from[1] && fresh}} & rd_data[1])
                 | ({32{read_from[0] && !fresh}} & rd_hold[0])
                 | ({32{read_from[1] && !fresh}} & rd_hold[1]);
  end

endmodule
