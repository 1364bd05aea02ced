// Counts the samples in which a group of outputs holds an unknown bit.
module xprop_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "output"
) (
  input logic             clock,
  input logic             checking,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown_samples = 0;
  int first_unknown = -1;
  int cycle = 0;
  logic [WIDTH-1:0] first_value;

  // Sampled half a cycle after the edge, once the outputs have settled
  always @(negedge clock) begin
    cycle <= cycle + 1;
    if (checking) begin
      samples <= samples + 1;
      if ($isunknown(value)) begin
        unknown_samples <= unknown_samples + 1;
        if (first_unknown < 0) begin
          first_unknown <= cycle;
          first_value <= value;
        end
      end
    end
  end

  function automatic bit report();
    if (samples == 0) begin
      $display("%s: FAIL, never sampled", NAME);
      return 0;
    end
    if (unknown_samples == 0) begin
      $display("%s: pass, known in all %0d samples", NAME, samples);
      return 1;
    end
    $display("%s: FAIL, unknown in %0d of %0d samples, first at cycle %0d (%b)",
             NAME, unknown_samples, samples, first_unknown, first_value);
    return 0;
  endfunction

endmodule
