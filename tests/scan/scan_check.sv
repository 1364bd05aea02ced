// Shifts a marker and a 0011 pattern through every scan chain and checks each scan output.
module scan_check #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARKER_BITS = 8;
  localparam logic [0:MARKER_BITS-1] MARKER = 8'b1111_0000;
  localparam int WINDOW = MARKER_BITS + 64;        // bits compared at each scan output
  localparam int SPARE = 256;                      // extra cycles to find a longer chain
  localparam int MATCH_BITS = MARKER_BITS + 8;     // bits that identify the marker

  int   length [CHAINS];
  int   invert [CHAINS];
  logic observed [CHAINS][MAX_CYCLES];

  function automatic logic pattern_bit(input int index);
    if (index < MARKER_BITS) begin
      return MARKER[index];
    end
    return 1'((index - MARKER_BITS) >> 1);
  endfunction

  // First cycle from which the output shows the pattern, in either polarity, or -1
  function automatic int find_marker(input int chain, input int cycles, output int polarity);
    for (int start = 0; start + MATCH_BITS <= cycles; start++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit found = 1;
        for (int bit_index = 0; bit_index < MATCH_BITS; bit_index++) begin
          if (observed[chain][start + bit_index] !== (pattern_bit(bit_index) ^ 1'(flip))) begin
            found = 0;
            break;
          end
        end
        if (found) begin
          polarity = flip;
          return start;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed_chains;

    // CHAIN DESCRIPTION
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no +chain%0d_length or +chain%0d_invert", chain, chain);
        $error("scan chain %0d not described", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + WINDOW + SPARE;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles needed, at most %0d kept", cycles, MAX_CYCLES);
      $error("scan chains too long for the check");
      $finish;
    end

    // SHIFT
    // The input changes and the output is sampled half a cycle away from the shift edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(cycle);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // CHECK EACH OUTPUT
    // After the shift edge of cycle k the last flop holds what was shifted in at cycle k - length + 1.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_mismatch;
      int first_known;
      int seen_start;
      int seen_polarity;

      mismatches = 0;
      first_mismatch = -1;
      for (int index = 0; index < WINDOW; index++) begin
        int cycle;
        cycle = length[chain] - 1 + index;
        if (observed[chain][cycle] !== (pattern_bit(index) ^ 1'(invert[chain]))) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(observed[chain][cycle])) begin
          first_known = cycle;
          break;
        end
      end
      seen_start = find_marker(chain, cycles, seen_polarity);

      if (mismatches == 0) begin
        $display("chain %0d: pass, length %0d, invert %0d, %0d bits compared",
                 chain, length[chain], invert[chain], WINDOW);
      end else begin
        failed_chains++;
        $display("chain %0d: FAIL, expected length %0d invert %0d, %0d of %0d bits wrong from cycle %0d",
                 chain, length[chain], invert[chain], mismatches, WINDOW, first_mismatch);
        if (seen_start < 0) begin
          $display("chain %0d: the pattern never appears at scan_out; first known value at cycle %0d",
                   chain, first_known);
        end else begin
          $display("chain %0d: the pattern appears as length %0d invert %0d",
                   chain, seen_start + 1, seen_polarity);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
