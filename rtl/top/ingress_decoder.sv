// Ingress beat decoder: configuration, stripe and tile tracking, and the feed to the partitions.
module ingress_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // beats from the skid buffer
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_tile_start,
  input  logic        beat_config,
  input  logic        beat_reject,

  // partition feed, registered
  input  logic [3:0]  feed_ready,       // one per partition, straight from its pin
  output logic        feed_valid,
  output logic [63:0] feed_data,        // plane p in bits 16p+15..16p
  output logic        feed_tile_start,
  output logic        feed_frame_start,
  output logic        feed_last_tile,
  output logic        feed_reject,
  output logic [2:0]  cfg_frames,
  output logic [3:0]  cfg_power,

  // stripe width for the output side, registered
  output logic        stripe_push,
  output logic [5:0]  stripe_width_m1
);

  // FEED READY PIN REGISTERS
  logic [3:0] feed_ready_q;
  logic       feed_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ready_q <= 4'b0000;
    end else begin
      feed_ready_q <= feed_ready;
    end
  end

  assign feed_open = &feed_ready_q;

  // STATE
  logic        stripe_open;
  logic        in_tile;
  logic [7:0]  frame_beat;              // beat within the frame
  logic [2:0]  frame_index;             // frame within the tile
  logic [2:0]  tile_frames;             // N - 1 of the tile in progress
  logic [2:0]  next_frames;             // N - 1 for the next tile
  logic [3:0]  next_power;
  logic [5:0]  width_m1;
  logic [7:0]  height_m1;
  logic [5:0]  tile_col;
  logic [7:0]  tile_row;

  // CONFIGURATION FIELDS
  logic [2:0]  field_frames;
  logic [3:0]  field_power;
  logic [5:0]  field_width;
  logic        field_stripe;
  logic [7:0]  field_height;
  logic        rate_ok;
  logic        stripe_ok;

  assign field_frames = beat_data[2:0];
  assign field_power = beat_data[7:4];
  assign field_width = beat_data[13:8];
  assign field_stripe = beat_data[15];
  assign field_height = beat_data[23:16];

  // p above 11 has both upper bits set
  assign rate_ok = (field_frames != 3'd0) & ~(field_power[3] & field_power[2]);
  assign stripe_ok = rate_ok & ~stripe_open & (field_width[5:1] != 5'd0) & (field_height[7:1] != 7'd0);

  // BEAT CLASSES
  // A configuration beat is decoded wherever it appears and is never counted as a tile beat.
  logic is_start;
  logic is_feed;
  logic take;
  logic fed;
  logic configure;
  logic apply_rate;
  logic open_stripe;

  assign is_start = ~beat_config & ~in_tile & stripe_open & beat_tile_start;
  assign is_feed = ~beat_config & (in_tile | is_start);
  assign beat_ready = ~is_feed | feed_open;
  assign take = beat_valid & beat_ready;
  assign fed = take & is_feed;
  assign configure = take & beat_config;
  assign apply_rate = configure & (field_stripe ? stripe_ok : rate_ok);
  assign open_stripe = configure & field_stripe & stripe_ok;

  // TILE POSITION
  logic frame_first;
  logic frame_end;
  logic last_tile;
  logic row_end;
  logic tile_end;

  assign frame_first = frame_beat == 8'd0;
  assign last_tile = (tile_col == width_m1) & (tile_row == height_m1);
  assign row_end = tile_col == width_m1;
  assign frame_end = frame_beat == 8'hff;
  assign tile_end = fed & in_tile & frame_end & (frame_index == tile_frames);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      in_tile <= 1'b0;
      frame_beat <= 8'd0;
      frame_index <= 3'd0;
      tile_frames <= 3'd1;
      next_frames <= 3'd1;
      next_power <= 4'd0;
      width_m1 <= 6'd1;
      height_m1 <= 8'd1;
      tile_col <= 6'd0;
      tile_row <= 8'd0;
    end else begin
      if (apply_rate) begin
        next_frames <= field_frames;
        next_power <= field_power;
      end

      if (open_stripe) begin
        stripe_open <= 1'b1;
        width_m1 <= field_width - 6'd1;
        height_m1 <= field_height - 8'd1;
        tile_col <= 6'd0;
        tile_row <= 8'd0;
      end

      if (fed & is_start) begin
        in_tile <= 1'b1;
        tile_frames <= next_frames;
      end

      if (tile_end) begin
        in_tile <= 1'b0;
      end

      if (fed) begin
        frame_beat <= frame_beat + 8'd1;
      end
      if (tile_end) begin
        frame_index <= 3'd0;
      end else if (fed & frame_end) begin
        frame_index <= frame_index + 3'd1;
      end

      if (tile_end) begin
        if (last_tile) begin
          stripe_open <= 1'b0;
        end else if (row_end) begin
          tile_col <= 6'd0;
          tile_row <= tile_row + 8'd1;
        end else begin
          tile_col <= tile_col + 6'd1;
        end
      end
    end
  end

  // FEED REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_tile_start <= 1'b0;
      feed_frame_start <= 1'b0;
      feed_last_tile <= 1'b0;
      feed_reject <= 1'b0;
      cfg_frames <= 3'd1;
      cfg_power <= 4'd0;
    end else begin
      feed_valid <= fed;
      feed_tile_start <= fed & is_start;
      feed_frame_start <= fed & frame_first;
      feed_last_tile <= fed & is_start & last_tile;
      feed_reject <= fed & frame_first & beat_reject;
      if (fed & is_start) begin
        cfg_frames <= next_frames;
        cfg_power <= next_power;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fed) begin
      feed_data <= beat_data;
    end
  end

  // WIDTH QUEUE PUSH
  // Registered, because the output side needs the width only hundreds of cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_push <= 1'b0;
    end else begin
      stripe_push <= open_stripe;
    end
  end

  always_ff @(posedge clk) begin
    stripe_width_m1 <= field_width - 6'd1;
  end

endmodule
