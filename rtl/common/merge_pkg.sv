// Shared sizes and pipeline latencies of the burst merge engine.
package merge_pkg;

  // TILE GEOMETRY
  localparam int TILE = 16;                  // samples per tile edge; the pass schedule holds only at 16
  localparam int BINS = TILE * TILE;         // bins per pass

  // UNIT LATENCIES IN ADVANCE CYCLES
  localparam int L_WIN = 4;                  // sample in to windowed sample out
  localparam int L_FFT = 24;                 // group position 0 in to group position 0 out
  localparam int L_MAG = 12;                 // column spectrum in to contribution out
  localparam int L_DIV = 12;                 // new sums in to q out

  // WORD FORMATS
  localparam int SAMPLE_W = 14;
  localparam int SPEC_W = 21;                // column engine output
  localparam int CONTRIB_W = 24;             // weighted spectrum contribution
  localparam int WEIGHT_W = 28;              // weight contribution
  localparam int SUM_W = 27;                 // stored sums
  localparam int TOTAL_W = 32;               // stored weight total
  localparam int EXP_W = 8;                  // shared exponent
  localparam int Q_W = 16;                   // merged spectrum

endpackage
