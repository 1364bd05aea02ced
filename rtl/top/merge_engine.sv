// Burst merge engine: ingress decoder, four merge planes, overlap-add and the egress FIFO.
module merge_engine (
  input  logic        clk_core,
  input  logic        clk_isp,
  input  logic        rst_core_n,
  input  logic        rst_isp_n,

  // INGRESS FROM THE ALIGNER
  input  logic [63:0] ingress_tdata,
  input  logic        ingress_tvalid,
  input  logic        ingress_tlast,
  input  logic [3:0]  ingress_tuser,
  output logic        ingress_tready,

  // EGRESS TO THE ISP
  output logic [63:0] egress_tdata,
  output logic        egress_tvalid,
  output logic        egress_tlast,
  output logic [2:0]  egress_tuser,
  input  logic        egress_tready,

  // SCAN
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESETS
  // The synchronizer outputs fall with the pins and gate the two handshakes at once. The
  // skid buffer takes the core one directly, so that a beat offered in the cycle of the
  // release is taken. The rest of the logic takes them one register later: the fall then
  // reaches every flop of a domain at the same clock edge, and the FIFO pointers and the
  // packer never see a reset that arrived part way through a cycle. The partitions take the
  // core one directly as well: their own two-stage reset register asserts with it, so every
  // partition register is held from the moment the pin falls, and nothing in a partition
  // outlives a reset.
  logic core_sync_n;
  logic isp_sync_n;
  logic core_reset_n;
  logic isp_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n_sync  (core_sync_n)
  );

  reset_sync u_isp_reset (
    .clk         (clk_isp),
    .rst_n_async (rst_isp_n),
    .rst_n_sync  (isp_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_n <= core_sync_n;
  end

  always_ff @(posedge clk_isp) begin
    isp_reset_n <= isp_sync_n;
  end

  // INGRESS
  logic        skid_ready;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_tile_start;
  logic        beat_config;
  logic        beat_reject;

  ingress_skid #(.WIDTH(67)) u_ingress_skid (
    .clk       (clk_core),
    .rst_n     (core_sync_n),
    .in_valid  (ingress_tvalid),
    .in_ready  (skid_ready),
    .in_data   ({ingress_tuser[3], ingress_tuser[2], ingress_tuser[0], ingress_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_reject, beat_config, beat_tile_start, beat_data})
  );

  assign ingress_tready = skid_ready & core_sync_n;

  logic [3:0]  feed_ready;
  logic        feed_valid;
  logic [63:0] feed_data;
  logic        feed_tile_start;
  logic        feed_frame_start;
  logic        feed_last_tile;
  logic        feed_reject;
  logic [2:0]  cfg_frames;
  logic [3:0]  cfg_power;
  logic        stripe_push;
  logic [5:0]  stripe_width_m1;

  ingress_decoder u_ingress_decoder (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_tile_start  (beat_tile_start),
    .beat_config      (beat_config),
    .beat_reject      (beat_reject),
    .feed_ready       (feed_ready),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data),
    .feed_tile_start  (feed_tile_start),
    .feed_frame_start (feed_frame_start),
    .feed_last_tile   (feed_last_tile),
    .feed_reject      (feed_reject),
    .cfg_frames       (cfg_frames),
    .cfg_power        (cfg_power),
    .stripe_push      (stripe_push),
    .stripe_width_m1  (stripe_width_m1)
  );

  // PARTITIONS
  // Chains 0 to 3 run through the four planes in turn; the top's own flops join them
  // after layout.
  logic [3:0]  merged_valid;
  logic [15:0] merged_sample [4];
  logic [3:0]  merged_tile_start;
  logic [3:0]  merged_last_tile;
  logic        merged_ready;
  logic [3:0]  chain [5];

  assign chain[0] = scan_in[3:0];

  merge_plane u_plane0 (
    .clk_core          (clk_core),
    .rst_core_n        (core_sync_n),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_data[15:0]),
    .feed_tile_start   (feed_tile_start),
    .feed_frame_start  (feed_frame_start),
    .feed_last_tile    (feed_last_tile),
    .feed_reject       (feed_reject),
    .feed_ready        (feed_ready[0]),
    .cfg_frames        (cfg_frames),
    .cfg_power         (cfg_power),
    .merged_valid      (merged_valid[0]),
    .merged_sample     (merged_sample[0]),
    .merged_tile_start (merged_tile_start[0]),
    .merged_last_tile  (merged_last_tile[0]),
    .merged_ready      (merged_ready),
    .scan_en           (scan_en),
    .scan_in           (chain[0]),
    .scan_out          (chain[1])
  );

  merge_plane u_plane1 (
    .clk_core          (clk_core),
    .rst_core_n        (core_sync_n),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_data[31:16]),
    .feed_tile_start   (feed_tile_start),
    .feed_frame_start  (feed_frame_start),
    .feed_last_tile    (feed_last_tile),
    .feed_reject       (feed_reject),
    .feed_ready        (feed_ready[1]),
    .cfg_frames        (cfg_frames),
    .cfg_power         (cfg_power),
    .merged_valid      (merged_valid[1]),
    .merged_sample     (merged_sample[1]),
    .merged_tile_start (merged_tile_start[1]),
    .merged_last_tile  (merged_last_tile[1]),
    .merged_ready      (merged_ready),
    .scan_en           (scan_en),
    .scan_in           (chain[1]),
    .scan_out          (chain[2])
  );

  merge_plane u_plane2 (
    .clk_core          (clk_core),
    .rst_core_n        (core_sync_n),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_data[47:32]),
    .feed_tile_start   (feed_tile_start),
    .feed_frame_start  (feed_frame_start),
    .feed_last_tile    (feed_last_tile),
    .feed_reject       (feed_reject),
    .feed_ready        (feed_ready[2]),
    .cfg_frames        (cfg_frames),
    .cfg_power         (cfg_power),
    .merged_valid      (merged_valid[2]),
    .merged_sample     (merged_sample[2]),
    .merged_tile_start (merged_tile_start[2]),
    .merged_last_tile  (merged_last_tile[2]),
    .merged_ready      (merged_ready),
    .scan_en           (scan_en),
    .scan_in           (chain[2]),
    .scan_out          (chain[3])
  );

  merge_plane u_plane3 (
    .clk_core          (clk_core),
    .rst_core_n        (core_sync_n),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_data[63:48]),
    .feed_tile_start   (feed_tile_start),
    .feed_frame_start  (feed_frame_start),
    .feed_last_tile    (feed_last_tile),
    .feed_reject       (feed_reject),
    .feed_ready        (feed_ready[3]),
    .cfg_frames        (cfg_frames),
    .cfg_power         (cfg_power),
    .merged_valid      (merged_valid[3]),
    .merged_sample     (merged_sample[3]),
    .merged_tile_start (merged_tile_start[3]),
    .merged_last_tile  (merged_last_tile[3]),
    .merged_ready      (merged_ready),
    .scan_en           (scan_en),
    .scan_in           (chain[3]),
    .scan_out          (chain[4])
  );

  assign scan_out = {1'b0, chain[4]};

  // OVERLAP-ADD
  logic [31:0] gather_enable;
  logic        op_read;
  logic        op_sum;
  logic        op_right;
  logic        op_old;
  logic        write_req;
  logic [7:0]  line_addr;
  logic        final_load;
  logic        final_first;
  logic        final_stripe;
  logic        final_band;
  logic        final_shift;
  logic        final_busy;
  logic [55:0] final_lanes;

  overlap_control u_overlap_control (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .rst_early_n       (core_sync_n),
    .merged_valid      (merged_valid[0]),
    .merged_tile_start (merged_tile_start[0]),
    .merged_last_tile  (merged_last_tile[0]),
    .merged_ready      (merged_ready),
    .stripe_push       (stripe_push),
    .stripe_width_m1   (stripe_width_m1),
    .gather_enable     (gather_enable),
    .op_read           (op_read),
    .op_sum            (op_sum),
    .op_right          (op_right),
    .op_old            (op_old),
    .write_req         (write_req),
    .line_addr         (line_addr),
    .final_load        (final_load),
    .final_first       (final_first),
    .final_stripe      (final_stripe),
    .final_band        (final_band),
    .final_busy        (final_busy)
  );

  for (genvar plane = 0; plane < 4; plane++) begin : g_overlap
    overlap_add u_overlap_add (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .rst_early_n   (core_sync_n),
      .merged_sample (merged_sample[plane]),
      .gather_enable (gather_enable),
      .op_read       (op_read),
      .op_sum        (op_sum),
      .op_right      (op_right),
      .op_old        (op_old),
      .write_req     (write_req),
      .line_addr     (line_addr),
      .final_load    (final_load),
      .final_shift   (final_shift),
      .final_sample  (final_lanes[14 * plane +: 14])
    );
  end

  // EGRESS
  logic        fifo_valid;
  logic [55:0] fifo_data;
  logic        fifo_first;
  logic        fifo_last;
  logic        fifo_stripe;
  logic        fifo_band;
  logic        fifo_ready;
  logic        out_valid;
  logic [55:0] out_data;

  egress_packer u_egress_packer (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .rst_early_n  (core_sync_n),
    .final_load   (final_load),
    .final_first  (final_first),
    .final_stripe (final_stripe),
    .final_band   (final_band),
    .final_lanes  (final_lanes),
    .final_shift  (final_shift),
    .final_busy   (final_busy),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_first   (fifo_first),
    .fifo_last    (fifo_last),
    .fifo_stripe  (fifo_stripe),
    .fifo_band    (fifo_band),
    .fifo_ready   (fifo_ready)
  );

  egress_fifo #(.DATA_W(56)) u_egress_fifo (
    .wr_clk    (clk_core),
    .wr_rst_n  (core_reset_n),
    .wr_rst_early_n (core_sync_n),
    .scan_en   (scan_en),
    .wr_valid  (fifo_valid),
    .wr_data   (fifo_data),
    .wr_first  (fifo_first),
    .wr_last   (fifo_last),
    .wr_stripe (fifo_stripe),
    .wr_band   (fifo_band),
    .wr_ready  (fifo_ready),
    .rd_clk    (clk_isp),
    .rd_rst_n  (isp_reset_n),
    .rd_rst_early_n (isp_sync_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (egress_tlast),
    .out_user  (egress_tuser),
    .out_ready (egress_tready)
  );

  assign egress_tvalid = out_valid & isp_sync_n;

  for (genvar plane = 0; plane < 4; plane++) begin : g_egress_lane
    assign egress_tdata[16 * plane +: 16] = {2'b00, out_data[14 * plane +: 14]};
  end

  // ASSERTIONS
  // No transfer while the domain's reset pin is low.
  assert property (@(posedge clk_core) !rst_core_n |-> !(ingress_tvalid && ingress_tready))
    else $error("merge_engine: ingress transfer while rst_core_n is low");

  assert property (@(posedge clk_isp) !rst_isp_n |-> !(egress_tvalid && egress_tready))
    else $error("merge_engine: egress transfer while rst_isp_n is low");

  // The four planes run in lock-step.
  // A check is judged one cycle after its attempt starts, so the start state that the first
  // clock edge sees, before any reset has acted, is never judged.
  assert property (@(posedge clk_core) disable iff (core_reset_n !== 1'b1 || core_sync_n !== 1'b1) ##1 (merged_valid == {4{merged_valid[0]}}))
    else $error("merge_engine: merged_valid differs between planes");

  assert property (@(posedge clk_core) disable iff (core_reset_n !== 1'b1 || core_sync_n !== 1'b1) ##1 (((merged_valid[0]) == 1'b0) || (merged_tile_start == {4{merged_tile_start[0]}} && merged_last_tile == {4{merged_last_tile[0]}})))
    else $error("merge_engine: merged tile marks differ between planes");

endmodule
