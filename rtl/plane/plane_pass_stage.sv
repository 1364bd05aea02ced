// Slot count and pass tag of one pipeline point, a fixed number of cycles behind the sequencer.
module plane_pass_stage #(
  parameter int OFFSET = 1,                  // advance cycles behind the sequencer's slot
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [TAG_W-1:0] current_tag,      // pass that the sequencer runs now
  input  logic [TAG_W-1:0] previous_tag,     // the pass before it
  output logic [7:0]       slot,
  output logic [TAG_W-1:0] tag
);

  // A point takes its tag when its own pass begins. Up to one pass behind, that is the
  // sequencer's current pass; up to two passes behind, the one before. At a whole number of
  // passes both would change on the same edge, so such offsets are refused.
  if (OFFSET < 1 || OFFSET >= 512 || OFFSET % 256 == 0) begin : g_offset_check
    $error("plane_pass_stage: offset %0d is outside 1 to 511 or a whole pass", OFFSET);
  end

  // The sequencer leaves reset at slot 255, so this point starts OFFSET slots earlier.
  localparam logic [7:0] SLOT_AT_RESET = 8'((255 - OFFSET) & 255);

  logic [TAG_W-1:0] source_tag;

  assign source_tag = (OFFSET < 256) ? current_tag : previous_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_AT_RESET;
      tag <= '0;
    end else if (advance) begin
      slot <= slot + 8'd1;
      if (slot == 8'd255) begin
        tag <= source_tag;
      end
    end
  end

endmodule
