// Two-entry skid buffer that gives the ingress port a registered ready.
module ingress_skid #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,      // straight from a flop
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_load;
  logic             spare_load;
  logic             spare_valid_next;

  // The spare register takes the bus in every cycle in which it is empty, so that no data
  // enable waits for in_valid; only the valid bits do.
  assign in_ready = ~spare_valid;
  assign accept = in_valid & in_ready;
  assign head_load = ~out_valid | out_ready;
  assign spare_load = ~spare_valid;
  assign spare_valid_next = head_load ? 1'b0 : (spare_valid | accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
