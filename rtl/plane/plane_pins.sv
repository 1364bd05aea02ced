// Registers next to every pin of the partition.
module plane_pins (
  input  logic        clk,

  // PINS
  input  logic        rst_core_n,
  input  logic        feed_valid,
  input  logic [13:0] feed_sample,
  input  logic        feed_tile_start,
  input  logic        feed_frame_start,
  input  logic        feed_last_tile,
  input  logic        feed_reject,
  input  logic [2:0]  cfg_frames,
  input  logic [3:0]  cfg_power,
  input  logic        merged_ready,
  output logic        feed_ready,
  output logic        merged_valid,
  output logic [15:0] merged_sample,
  output logic        merged_tile_start,
  output logic        merged_last_tile,

  // INSIDE
  output logic        rst_n,
  output logic        in_valid,
  output logic [13:0] in_sample,
  output logic        in_tile_start,
  output logic        in_frame_start,
  output logic        in_last_tile,
  output logic        in_reject,
  output logic [2:0]  in_frames,
  output logic [3:0]  in_power,
  output logic        in_merged_ready,
  input  logic        next_feed_ready,
  input  logic        next_merged_valid,
  input  logic [15:0] next_merged_sample,
  input  logic        next_merged_tile_start,
  input  logic        next_merged_last_tile
);

  // RESET
  // The top drives this pin from its reset synchronizer, which falls with the reset pin. The
  // two stages here fall with it too and release in step with the clock, so every register
  // of the partition is held from the moment the pin falls and the reset tree gets whole
  // cycles.
  reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (rst_core_n),
    .rst_n_sync  (rst_n)
  );

  // FEED AND CONFIGURATION
  // The reject bit has no reader yet. It is kept so that the later revision finds it here.
  (* keep *) logic reject_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= feed_sample;
    in_tile_start <= feed_tile_start;
    in_frame_start <= feed_frame_start;
    in_last_tile <= feed_last_tile;
    reject_pin <= feed_reject;
    in_frames <= cfg_frames;
    in_power <= cfg_power;
  end

  assign in_reject = reject_pin;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_merged_ready <= 1'b0;
      feed_ready <= 1'b0;
    end else begin
      in_merged_ready <= merged_ready;
      feed_ready <= next_feed_ready;
    end
  end

  // MERGED SAMPLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_tile_start <= 1'b0;
      merged_last_tile <= 1'b0;
    end else begin
      merged_valid <= next_merged_valid;
      merged_tile_start <= next_merged_tile_start;
      merged_last_tile <= next_merged_last_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (next_merged_valid) begin
      merged_sample <= next_merged_sample;
    end
  end

endmodule
