// Simulation model of the kit's fakeram7_256x32 macro with a plain write.
module fakeram7_256x32 (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [31:0]     wd_in,
  output reg [31:0]     rd_out
);

  reg [31:0] mem [0:255];

  // A cycle without chip enable leaves the read data unknown, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
