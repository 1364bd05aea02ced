bind merge_plane plane_gate_monitor u_gate_monitor (
  .clk              (clk_core),
  .rst_n            (rst_n),
  .advance          (advance),
  .pop              (pop),
  .merged_ready     (in_merged_ready),
  .feed_empty       (feed_empty),
  .head_tile_start  (head[10]),
  .head_frame_start (head[9]),
  .head_frames      (head[6:4])
);
