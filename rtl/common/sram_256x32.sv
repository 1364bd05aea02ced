// Single-port 256 x 32 SRAM with separate read and write requests and a read holding register.
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,         // the check waits for it; the RAM itself has no reset
  input  logic        test_enable,   // scan shift: RAM and holding register clocks on
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,       // valid in the cycle after rd_req only
  output logic [31:0] rd_hold        // rd_data captured, kept until the next read returns
);

  logic        read_done;
  logic [7:0]  addr;

  assign addr = wr_req ? wr_addr : rd_addr;

  // RAM CLOCK
  // The RAM's clock pin draws its energy on every edge, enabled or not, so its clock runs only
  // in cycles with a request. Read data then stays on rd_data through idle cycles.
  logic ram_clk;

  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (rd_req | wr_req),
    .test_enable (test_enable),
    .gclk        (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (rd_req | wr_req),
    .we_in   (wr_req),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // HOLDING REGISTER
  // Clock gated by the returned read, so that its clock runs only in cycles that load it.
  always_ff @(posedge clk) begin
    read_done <= rd_req;
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rd_hold <= rd_data;
  end

  // ONE REQUEST PER CYCLE
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 ((rd_req && wr_req) == 1'b0))
    else $error("sram_256x32: read and write requested in one cycle");

endmodule
