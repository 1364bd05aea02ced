module merge_engine_tb;

  // SIZES AND LIMITS
  localparam int MAX_SEGMENTS = 8;
  localparam int INGRESS_DEPTH = 1 << 17;
  localparam int EGRESS_DEPTH = 1 << 14;
  localparam int MAX_RECEIVED = 4096;
  localparam int BLOCK_BEATS = 64;
  localparam int MAX_SKIPPED_BLOCKS = 3;     // blocks an ISP reset may cost: the cut one, one in the FIFO, one being written
  localparam int RESET_CYCLES = 16;          // reset pin low time in clk_isp cycles, twice the specified minimum
  localparam int SHORT_RESET_CYCLES = 9;     // the specified minimum of 10 ns, whatever the phase
  localparam int DRAIN_CYCLES = 3000;        // quiet clk_core cycles at the end, to catch extra beats
  localparam int STALL_LIMIT = 12000;        // clk_core cycles with no handshake on either port

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_THROTTLE = 2;
  localparam int READY_BURSTS = 3;

  localparam int FORCE_NONE = 0;
  localparam int FORCE_LOW = 1;
  localparam int FORCE_HIGH = 2;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_isp = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_isp_n = 1'b0;
  logic [63:0] ingress_tdata = '0;
  logic        ingress_tvalid = 1'b0;
  logic        ingress_tlast = 1'b0;
  logic [3:0]  ingress_tuser = '0;
  logic        ingress_tready;
  logic [63:0] egress_tdata;
  logic        egress_tvalid;
  logic        egress_tlast;
  logic [2:0]  egress_tuser;
  logic        egress_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  merge_engine dut (
    .clk_core       (clk_core),
    .clk_isp        (clk_isp),
    .rst_core_n     (rst_core_n),
    .rst_isp_n      (rst_isp_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tlast  (ingress_tlast),
    .ingress_tuser  (ingress_tuser),
    .ingress_tready (ingress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tready  (egress_tready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period_ns = 0.943;
  real         isp_period_ns = 1.25;
  real         core_high_ns;
  real         core_low_ns;
  int          segment_count = 1;
  int          bubble_percent = 0;           // chance of an idle ingress cycle
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          throttle_period = 1;
  int          burst_high_max = 1;
  int          burst_low_max = 1;
  int          ready_force = FORCE_NONE;
  int          watchdog_cycles = 200000;
  int          hold_after_blocks = -1;       // hold egress_tready low once this many blocks are in ...
  int          hold_at_beat = 0;             // ... and this many beats of the next
  bit          hold_reached = 1'b0;

  // RANDOM SOURCES
  // Own generators, so that a run is the same in every simulator and with any seeding of $urandom.
  int unsigned ingress_random_state;
  int unsigned egress_random_state;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int ingress_random(int range);
    ingress_random_state = next_random(ingress_random_state);
    return int'(ingress_random_state % range);
  endfunction

  function automatic logic [31:0] ingress_word();
    ingress_random_state = next_random(ingress_random_state);
    return ingress_random_state;
  endfunction

  function automatic int egress_random(int range);
    egress_random_state = next_random(egress_random_state);
    return int'(egress_random_state % range);
  endfunction

  // ERRORS
  int  error_count = 0;
  bit  stop_now = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    stop_now = 1'b1;
  endfunction

  // STREAM STATE
  int  sending_segment = 0;     // ingress segment being driven
  bit  switch_pending = 1'b0;   // start the next segment's beats while rst_core_n is low
  bit  powered_up = 1'b0;
  int  core_resets = 0;
  int  isp_resets = 0;
  real core_reset_ns = 0.0;
  real isp_reset_ns = 0.0;

  logic [67:0] block_beat [BLOCK_BEATS];
  int          block_fill = 0;
  real         block_start_ns = 0.0;
  int          check_segment = 0;
  int          check_block = 0;
  bit          segment_closed = 1'b0;
  bit          cut_pending = 1'b0;
  bit          skip_pending = 1'b0;
  int          received_blocks = 0;
  int          stripes_seen = 0;
  int          filler_blocks = 0;
  int          skipped_blocks = 0;
  real         received_time [MAX_RECEIVED];
  bit          received_band_start [MAX_RECEIVED];

  int     ingress_position = 0;     // beat on the bus, or the next one to offer
  bit     ingress_enable = 1'b0;
  longint ingress_handshakes = 0;
  longint last_progress_cycle = 0;
  int     frame_beat = 0;           // beats of the current frame already taken
  bit     in_forward_frame = 1'b0;
  bit     ready_seen = 1'b0;
  bit     stall_offsets [256];
  int     long_gap_left = 0;
  int     tile_starts = 0;
  longint tile_start_cycle [MAX_RECEIVED];

  // CASE FILES
  logic [71:0] ingress_mem [INGRESS_DEPTH];
  logic [71:0] egress_mem [EGRESS_DEPTH];
  int          ingress_base [MAX_SEGMENTS];
  int          ingress_length [MAX_SEGMENTS];
  int          egress_base [MAX_SEGMENTS];
  int          egress_blocks [MAX_SEGMENTS];
  real         segment_open_ns [MAX_SEGMENTS];   // when the segment's 256th ingress beat was taken

  task automatic load_case();
    string folder;
    int    ingress_next;
    int    egress_next;
    int    count;

    folder = {"tests/cases/", test_name, "/"};
    ingress_next = 0;
    egress_next = 0;
    for (int s = 0; s < segment_count; s++) begin
      $readmemh({folder, $sformatf("ingress_%0d.mem", s)}, ingress_mem, ingress_next);
      ingress_base[s] = ingress_next;
      while (ingress_next < INGRESS_DEPTH - 1 && ingress_mem[ingress_next] !== '1) begin
        ingress_next++;
      end
      ingress_length[s] = ingress_next - ingress_base[s];
      ingress_next++;

      $readmemh({folder, $sformatf("egress_%0d.mem", s)}, egress_mem, egress_next);
      egress_base[s] = egress_next;
      while (egress_next < EGRESS_DEPTH - 1 && egress_mem[egress_next] !== '1) begin
        egress_next++;
      end
      count = egress_next - egress_base[s];
      egress_blocks[s] = count / BLOCK_BEATS;
      egress_next++;

      if (ingress_length[s] == 0 || count % BLOCK_BEATS != 0) begin
        fail($sformatf("case %s segment %0d: %0d ingress beats and %0d egress beats", test_name, s, ingress_length[s], count));
      end
      $display("segment %0d: %0d ingress beats, %0d blocks in the model's egress", s, ingress_length[s], egress_blocks[s]);
    end
  endtask

  // CLOCKS
  longint core_cycle = 0;
  longint isp_cycle = 0;
  longint complete_cycle = 0;

  task automatic start_clocks();
    int period_ps;

    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(0.37);
        forever begin
          #(isp_period_ns / 2.0) clk_isp = 1'b1;
          #(isp_period_ns / 2.0) clk_isp = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(posedge clk_isp) begin
    isp_cycle++;
  end

  // Reset phases count from the last edge that a wait ended on.
  real edge_ns = 0.0;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    edge_ns = $realtime;
  endtask

  task automatic isp_cycles(int count);
    repeat (count) @(posedge clk_isp);
    edge_ns = $realtime;
  endtask

  // RESETS
  // Fall at the given fraction of a clk_core cycle after a rising edge.
  task automatic core_reset_fall(real phase, bit next_segment);
    #(edge_ns + phase * core_period_ns - $realtime);
    rst_core_n = 1'b0;
    core_resets++;
    core_reset_ns = $realtime;
    cut_pending = 1'b1;
    if (next_segment && sending_segment + 1 < segment_count) begin
      sending_segment++;
      switch_pending = 1'b1;
    end
    $display("core reset %0d falls at %0.3f ns, %0.2f of a cycle after the edge", core_resets, $realtime, phase);
  endtask

  // The synchronizer releases on the second or third clk_core edge after the pin rises,
  // and the beat on the bus since the reset must be taken at the edge after that.
  task automatic core_reset_rise(real phase);
    longint taken;
    int     edges;
    int     ready_edge;

    isp_cycles(RESET_CYCLES);
    core_cycles(1);
    #(phase * core_period_ns);
    rst_core_n = 1'b1;
    taken = ingress_handshakes;
    edges = 0;
    ready_edge = 0;
    while (ingress_handshakes == taken && edges < 20) begin
      core_cycles(1);
      #(0.001);
      edges++;
      if (ingress_tready && ready_edge == 0) begin
        ready_edge = edges;
      end
    end
    $display("ingress_tready rose at edge %0d and the first beat was taken at edge %0d after rst_core_n rose",
             ready_edge, edges);
    if (edges > 4 && ingress_enable) begin
      fail($sformatf("ingress_tready rose at clk_core edge %0d after rst_core_n rose, so the waiting beat was taken at edge %0d, not by edge 4",
                     ready_edge, edges));
    end
  endtask

  task automatic isp_reset_fall(real phase);
    #(edge_ns + phase * isp_period_ns - $realtime);
    rst_isp_n = 1'b0;
    isp_resets++;
    isp_reset_ns = $realtime;
    isp_reset_event();
    $display("isp reset %0d falls at %0.3f ns, %0.2f of a cycle after the edge", isp_resets, $realtime, phase);
  endtask

  task automatic isp_reset_rise(real phase, int cycles = RESET_CYCLES);
    isp_cycles(cycles);
    #(phase * isp_period_ns);
    rst_isp_n = 1'b1;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_isp_n = 1'b0;
    isp_cycles(24);
    #(0.41 * isp_period_ns);
    rst_isp_n = 1'b1;
    core_cycles(3);
    #(0.29 * core_period_ns);
    rst_core_n = 1'b1;
    core_cycles(4);
    powered_up = 1'b1;
  endtask

  // INGRESS DRIVER
  function automatic bit ingress_done();
    return sending_segment == segment_count - 1
        && ingress_position >= ingress_base[sending_segment] + ingress_length[sending_segment];
  endfunction

  function automatic bit bubble();
    if (bubble_percent == 0) begin
      return 1'b0;
    end
    if (long_gap_left > 0) begin
      long_gap_left--;
      return 1'b1;
    end
    if (ingress_random(4000) == 0) begin
      long_gap_left = 50 + ingress_random(400);
    end
    return ingress_random(100) < bubble_percent;
  endfunction

  always @(posedge clk_core) begin
    logic [71:0] word;
    bit          offer;

    // taken beat
    if (ingress_tvalid && ingress_tready && rst_core_n) begin
      word = ingress_mem[ingress_position];
      ingress_position++;
      ingress_handshakes++;
      if (ingress_position - ingress_base[sending_segment] == 256) begin
        segment_open_ns[sending_segment] = $realtime;
      end
      last_progress_cycle = core_cycle;
      if (!word[67]) begin
        if (word[65] && tile_starts < MAX_RECEIVED) begin
          tile_start_cycle[tile_starts] = core_cycle;
          tile_starts++;
        end
        if (word[66]) begin
          frame_beat = 0;
        end
        frame_beat++;
        in_forward_frame = frame_beat < 256;
      end else begin
        in_forward_frame = 1'b0;
      end
    end

    // partition stall seen inside a frame (the F1 to I change aside)
    if (ingress_tvalid && !ingress_tready && rst_core_n && ready_seen && in_forward_frame && frame_beat > 16) begin
      stall_offsets[frame_beat] = 1'b1;
    end
    ready_seen = ingress_tready;

    // next segment after a core reset
    if (switch_pending && !rst_core_n) begin
      ingress_position = ingress_base[sending_segment];
      switch_pending = 1'b0;
      frame_beat = 0;
      in_forward_frame = 1'b0;
    end

    // offer, or hold a beat that is waiting
    if (!(ingress_tvalid && !ingress_tready && rst_core_n)) begin
      offer = ingress_enable && !bubble()
           && ingress_position < ingress_base[sending_segment] + ingress_length[sending_segment];
      if (offer) begin
        word = ingress_mem[ingress_position];
        ingress_tvalid <= 1'b1;
        ingress_tdata <= word[63:0];
        ingress_tlast <= word[64];
        ingress_tuser <= word[68:65];
      end else begin
        // idle bus carries noise, which the design must ignore
        ingress_tvalid <= 1'b0;
        ingress_tdata <= {ingress_word(), ingress_word()};
        ingress_tlast <= 1'(ingress_random(2));
        ingress_tuser <= 4'(ingress_random(16));
      end
    end
  end

  // EGRESS SINK
  int burst_left = 0;
  bit burst_level = 1'b1;
  int throttle_count = 0;

  function automatic bit ready_pattern();
    case (ready_mode)
      READY_RANDOM: begin
        return egress_random(100) < ready_percent;
      end
      READY_THROTTLE: begin
        throttle_count = (throttle_count + 1) % throttle_period;
        return throttle_count == 0;
      end
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = 1 + egress_random(burst_level ? burst_high_max : burst_low_max);
        end
        burst_left--;
        return burst_level;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge clk_isp) begin
    bit ready;

    if (egress_tvalid && egress_tready && rst_isp_n) begin
      take_beat({egress_tuser, egress_tlast, egress_tdata});
      last_progress_cycle = core_cycle;
    end

    ready = ready_pattern();
    if (ready_force == FORCE_LOW) begin
      ready = 1'b0;
    end else if (ready_force == FORCE_HIGH) begin
      ready = 1'b1;
    end
    egress_tready <= ready;
  end

  // EGRESS CHECKER
  // Blocks are judged whole, at a stream position (segment, block). After a core reset
  // one block may end in filler, and the stream goes on with a later segment. After an
  // ISP reset the partial block is lost and the stream may resume a few blocks on.
  function automatic logic [67:0] expected_beat(int segment, int block, int beat);
    return egress_mem[egress_base[segment] + block * BLOCK_BEATS + beat][67:0];
  endfunction

  function automatic logic [67:0] filler_beat(int beat);
    return {3'b100, beat == BLOCK_BEATS - 1, 64'd0};
  endfunction

  function automatic bit block_matches(int segment, int block, int real_beats);
    if (segment >= segment_count || block >= egress_blocks[segment]) begin
      return 1'b0;
    end
    for (int i = 0; i < real_beats; i++) begin
      if (block_beat[i] !== expected_beat(segment, block, i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string beat_text(logic [67:0] beat);
    return $sformatf("data %016h last %0d user %03b", beat[63:0], beat[64], beat[67:65]);
  endfunction

  function automatic void report_difference(int real_beats);
    int segment;
    int block;

    segment = check_segment;
    block = check_block;
    if (segment_closed || block >= egress_blocks[segment]) begin
      segment++;
      block = 0;
    end
    if (segment >= segment_count) begin
      fail($sformatf("egress block after the end of the expected stream, beat 0 %s", beat_text(block_beat[0])));
      return;
    end
    for (int i = 0; i < real_beats; i++) begin
      if (block_beat[i] !== expected_beat(segment, block, i)) begin
        fail($sformatf("egress mismatch in segment %0d block %0d beat %0d: got %s, expected %s",
                       segment, block, i, beat_text(block_beat[i]), beat_text(expected_beat(segment, block, i))));
        return;
      end
    end
    fail($sformatf("egress block %0d of segment %0d is out of place", block, segment));
  endfunction

  // An ISP reset loses only blocks that were in the FIFO or written while it lasted. The first
  // block of a stripe needs four of its tiles, so a segment that had taken fewer than 256
  // beats when the reset fell loses none.
  function automatic bit may_skip(int segment);
    return skip_pending && isp_reset_ns > segment_open_ns[segment];
  endfunction

  function automatic void judge_block(int beats, bit whole);
    int real_beats;
    int found_segment;
    int found_block;
    int last_block;

    // filler part
    real_beats = beats;
    for (int i = 0; i < beats; i++) begin
      if (block_beat[i][67]) begin
        real_beats = i;
        break;
      end
    end
    for (int i = real_beats; i < beats; i++) begin
      if (block_beat[i] !== filler_beat(i)) begin
        fail($sformatf("egress beat %0d of a filler run is %s, not filler", i, beat_text(block_beat[i])));
        return;
      end
    end
    if (real_beats < beats) begin
      if (!cut_pending) begin
        fail($sformatf("egress filler from beat %0d with no core reset before it", real_beats));
        return;
      end
      if (real_beats == 0) begin
        fail("egress block made of filler alone");
        return;
      end
    end

    // place in the expected stream
    found_segment = -1;
    found_block = -1;
    if (!segment_closed) begin
      last_block = may_skip(check_segment) ? check_block + MAX_SKIPPED_BLOCKS : check_block;
      for (int q = check_block; q <= last_block && found_segment < 0; q++) begin
        if (block_matches(check_segment, q, real_beats)) begin
          found_segment = check_segment;
          found_block = q;
        end
      end
    end
    for (int s = check_segment + 1; s <= sending_segment && found_segment < 0; s++) begin
      last_block = may_skip(s) ? MAX_SKIPPED_BLOCKS : 0;
      for (int q = 0; q <= last_block && found_segment < 0; q++) begin
        if (block_matches(s, q, real_beats)) begin
          found_segment = s;
          found_block = q;
        end
      end
    end
    if (found_segment < 0) begin
      report_difference(real_beats);
      return;
    end

    if (found_segment == check_segment && cut_pending && real_beats == beats && whole && block_start_ns > core_reset_ns) begin
      fail($sformatf("egress block %0d of segment %0d began after the core reset and was not cut", found_block, found_segment));
      return;
    end
    if (found_segment != check_segment) begin
      cut_pending = 1'b0;
      skipped_blocks += found_block;
    end else begin
      skipped_blocks += found_block - check_block;
    end
    check_segment = found_segment;
    check_block = found_block + 1;
    segment_closed = real_beats < beats;
    if (real_beats < beats) begin
      cut_pending = 1'b0;
      filler_blocks++;
      $display("block %0d of segment %0d completed by filler from beat %0d", found_block, found_segment, real_beats);
    end
    if (whole) begin
      skip_pending = 1'b0;
    end
  endfunction

  function automatic void take_beat(logic [67:0] beat);
    if (block_fill == 0) begin
      block_start_ns = $realtime;
      stripes_seen += beat[65];
    end
    block_beat[block_fill] = beat;
    block_fill++;

    // framing
    if (beat[65] && !beat[66]) begin
      fail($sformatf("egress stripe start without band start: %s", beat_text(beat)));
    end
    if (beat[66:65] != 2'b00 && block_fill != 1) begin
      fail($sformatf("egress tuser %03b on beat %0d of a block", beat[67:65], block_fill - 1));
    end
    if (beat[64] && block_fill != BLOCK_BEATS) begin
      fail($sformatf("egress tlast on beat %0d of a block", block_fill - 1));
      block_fill = 0;
      return;
    end
    if (!beat[64] && block_fill == BLOCK_BEATS) begin
      fail("egress block of 64 beats without tlast on its last beat");
      block_fill = 0;
      return;
    end

    if (block_fill == BLOCK_BEATS) begin
      judge_block(BLOCK_BEATS, 1'b1);
      if (received_blocks < MAX_RECEIVED) begin
        received_time[received_blocks] = block_start_ns;
        received_band_start[received_blocks] = block_beat[0][66];
      end
      received_blocks++;
      block_fill = 0;
    end

    // hold egress_tready low from here on
    if (hold_after_blocks >= 0 && !hold_reached && received_blocks >= hold_after_blocks && block_fill == hold_at_beat) begin
      hold_reached = 1'b1;
      ready_force = FORCE_LOW;
      $display("egress_tready held low after beat %0d of block %0d", hold_at_beat - 1, received_blocks);
    end
  endfunction

  // The ISP loses its partial block, and the stream may resume a few blocks on.
  function automatic void isp_reset_event();
    if (block_fill > 0) begin
      judge_block(block_fill, 1'b0);
      block_fill = 0;
    end
    skip_pending = 1'b1;
  endfunction

  function automatic bit stream_complete();
    return check_segment == segment_count - 1 && !segment_closed
        && check_block == egress_blocks[segment_count - 1] && block_fill == 0;
  endfunction

  // PORT ASSERTIONS
  // No transfer while the domain's reset pin is low.
  assert property (@(posedge clk_core) !rst_core_n |-> !(ingress_tvalid && ingress_tready))
    else fail("ingress handshake while rst_core_n is low");

  assert property (@(posedge clk_isp) !rst_isp_n |-> !(egress_tvalid && egress_tready))
    else fail("egress handshake while rst_isp_n is low");

  // A waiting egress beat stays, a core reset included.
  assert property (@(posedge clk_isp) disable iff (!rst_isp_n || !powered_up)
                   egress_tvalid && !egress_tready |=> egress_tvalid)
    else fail("egress_tvalid fell without a handshake");

  assert property (@(posedge clk_isp) disable iff (!rst_isp_n || !powered_up)
                   egress_tvalid && !egress_tready |=> $stable(egress_tdata) && $stable(egress_tlast) && $stable(egress_tuser))
    else fail("egress beat changed while waiting for egress_tready");

  // The driver's own side of the same rule.
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !powered_up)
                   ingress_tvalid && !ingress_tready |=> ingress_tvalid && $stable(ingress_tdata) && $stable(ingress_tuser))
    else fail("bench ingress beat changed while waiting");

  // Filler beats carry no data and no marks.
  assert property (@(posedge clk_isp) disable iff (!rst_isp_n || !powered_up)
                   egress_tvalid && egress_tuser[2] |-> egress_tdata == 64'd0 && egress_tuser[1:0] == 2'b00)
    else fail("egress filler beat with data or marks");

  // Known control outputs once out of reset.
  assert property (@(posedge clk_core) disable iff (!powered_up) !$isunknown(ingress_tready))
    else fail("ingress_tready is unknown");

  assert property (@(posedge clk_isp) disable iff (!powered_up) !$isunknown(egress_tvalid))
    else fail("egress_tvalid is unknown");

  assert property (@(posedge clk_isp) disable iff (!powered_up || !rst_isp_n)
                   egress_tvalid |-> !$isunknown({egress_tdata, egress_tlast, egress_tuser}))
    else fail("egress beat is unknown");

  // CORE RESET RELEASE
  // Edge n is the n-th clk_core edge after rst_core_n rises, and a value at edge n is the one
  // that edge samples. The partitions take feed beats from edge 5, so a stripe-start beat and
  // two tile beats taken at edges 3 to 5 leave the skid buffer full until edge 7. Every core
  // reset of a run releases into that stream, and the power-up release gets the first part.
  int release_edge = 0;              // 0 while rst_core_n is low
  bit release_stream = 1'b0;         // edges 3 to 5 took a stripe start and two tile beats

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_edge = 0;
    end else if (release_edge < 9) begin
      release_edge++;
      case (release_edge)
        1, 2: begin
          if (ingress_tready !== 1'b0) begin
            fail($sformatf("ingress_tready is %b at edge %0d after rst_core_n rose, not 0", ingress_tready, release_edge));
          end
        end
        3: begin
          if (ingress_tready !== 1'b1) begin
            fail($sformatf("ingress_tready is %b at edge 3 after rst_core_n rose, not 1", ingress_tready));
          end
          release_stream = ingress_tvalid && ingress_tready && ingress_tuser[2] && ingress_tdata[15];
        end
        4: begin
          release_stream &= ingress_tvalid && ingress_tready && !ingress_tuser[2] && ingress_tuser[0];
        end
        5: begin
          release_stream &= ingress_tvalid && ingress_tready && !ingress_tuser[2];
          if (!release_stream && core_resets > 0) begin
            fail($sformatf("core reset %0d: edges 3 to 5 did not take a stripe-start beat and two tile beats, so the partitions' release is unchecked",
                           core_resets));
          end
        end
        6, 7, 8: begin
          if (release_stream && ingress_tready !== (release_edge == 8)) begin
            fail($sformatf("ingress_tready is %b at edge %0d after rst_core_n rose, expected 0 at edges 6 and 7 and 1 at edge 8",
                           ingress_tready, release_edge));
          end
        end
        default: ;
      endcase
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (powered_up && !stop_now) begin
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d clk_core cycles: %s", core_cycle, progress_text()));
      end else if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no handshake on either port for %0d clk_core cycles: %s", STALL_LIMIT, progress_text()));
      end
    end
  end

  function automatic string progress_text();
    return $sformatf("ingress segment %0d beat %0d of %0d, egress segment %0d block %0d of %0d with %0d beats of the next",
                     sending_segment, ingress_position - ingress_base[sending_segment], ingress_length[sending_segment],
                     check_segment, check_block, egress_blocks[check_segment], block_fill);
  endfunction

  // WAITS
  task automatic wait_for_ingress(int count);
    while (ingress_handshakes < count && !stop_now) begin
      @(posedge clk_core);
    end
  endtask

  // Returns just after a clock edge, from which the bus shows the wanted state
  // for the next edge.
  task automatic wait_for_ingress_state(bit valid, bit ready);
    do begin
      @(posedge clk_core);
      edge_ns = $realtime;
      #(0.001);
    end while (!stop_now && !(ingress_tvalid == valid && (!valid || ingress_tready == ready)));
  endtask

  task automatic wait_for_egress_state(bit valid, bit ready);
    do begin
      @(posedge clk_isp);
      edge_ns = $realtime;
      #(0.001);
    end while (!stop_now && !(egress_tvalid == valid && (!valid || egress_tready == ready)));
  endtask

  task automatic wait_for_hold();
    while (!hold_reached && !stop_now) begin
      @(posedge clk_isp);
    end
  endtask

  // Returns once every block of a segment is in and the write side has gone quiet.
  task automatic wait_for_stripe(int segment);
    while (!stop_now && !(check_segment == segment && check_block == egress_blocks[segment] && block_fill == 0)) begin
      @(posedge clk_isp);
    end
    core_cycles(100);
  endtask

  // SCENARIOS
  // Core reset in mid-traffic while the ISP holds egress_tready low and the FIFO is full, then
  // a new stripe whose configuration beat is on the bus in the first cycle after the reset.
  // The cut leaves the FIFO write pointer part way through a block for the resets that follow,
  // each between two stripes: the ISP reset with the core reset falling just after it ends, the
  // core reset with the ISP reset falling just after it ends, and both together. Every block of
  // the stripe after each of them must arrive.
  task automatic core_reset_scenario();
    hold_after_blocks = 1;
    hold_at_beat = 41;
    wait_for_hold();
    core_cycles(60);
    core_reset_fall(0.4, 1'b1);
    core_reset_rise(0.7);
    isp_cycles(40);
    ready_force = FORCE_NONE;

    // ISP reset, then the core reset about 5 ns after rst_isp_n rises, once the core
    // domain has seen the ISP reset end and before the ISP domain has settled
    wait_for_stripe(1);
    isp_reset_fall(0.3);
    isp_reset_rise(0.4, SHORT_RESET_CYCLES);
    isp_cycles(4);
    core_cycles(1);
    core_reset_fall(0.3, 1'b1);
    core_reset_rise(0.6);

    // core reset, then the ISP reset for its shortest time, falling just after the first
    // clk_core edge that follows the rise of rst_core_n
    wait_for_stripe(2);
    core_reset_fall(0.6, 1'b1);
    isp_cycles(RESET_CYCLES);
    core_cycles(1);
    #(0.5 * core_period_ns);
    rst_core_n = 1'b1;
    core_cycles(1);
    isp_reset_fall(0.25);
    isp_reset_rise(0.4, SHORT_RESET_CYCLES);

    // both pins low together
    wait_for_stripe(3);
    isp_reset_fall(0.5);
    core_cycles(3);
    core_reset_fall(0.2, 1'b1);
    core_reset_rise(0.7);
    isp_reset_rise(0.1);
  endtask

  // ISP reset in mid-traffic while egress_tready is low. egress_tready is high
  // during the reset and in the first cycle after it.
  task automatic isp_reset_scenario();
    hold_after_blocks = 1;
    hold_at_beat = 41;
    wait_for_hold();
    isp_cycles(12);
    isp_reset_fall(0.3);
    ready_force = FORCE_HIGH;
    isp_reset_rise(0.6);
    isp_cycles(30);
    ready_force = FORCE_NONE;
  endtask

  // Core resets at several phases of an ingress beat, each cutting a short stripe,
  // then ISP resets at several phases of an egress beat in the last stripe.
  task automatic reset_phase_scenario();
    real core_phase [5] = '{0.05, 0.5, 0.95, 0.5, 0.5};
    real isp_phase [5] = '{0.05, 0.5, 0.95, 0.5, 0.5};
    int  whole;

    for (int k = 0; k < 5 && !stop_now; k++) begin
      wait_for_ingress(ingress_handshakes + 200 + 97 * k);
      bubble_percent = (k == 4) ? 40 : 0;
      case (k)
        3: wait_for_ingress_state(1'b1, 1'b0);
        4: wait_for_ingress_state(1'b0, 1'b0);
        default: wait_for_ingress_state(1'b1, 1'b1);
      endcase
      core_reset_fall(core_phase[k], 1'b1);
      bubble_percent = 0;
      core_reset_rise(0.2 * k + 0.1);
    end

    // egress of the last stripe, slowed so that beats wait
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int k = 0; k < 5 && !stop_now; k++) begin
      // one whole block since the last reset, then into the next one
      whole = received_blocks + 1;
      while (!stop_now && !(check_segment == segment_count - 1 && received_blocks >= whole
                            && (k == 4 || block_fill >= 4 + 12 * k))) begin
        @(posedge clk_isp);
      end
      case (k)
        3: wait_for_egress_state(1'b1, 1'b0);
        4: wait_for_egress_state(1'b0, 1'b0);
        default: begin
          ready_force = FORCE_HIGH;
          wait_for_egress_state(1'b1, 1'b1);
        end
      endcase
      isp_reset_fall(isp_phase[k]);
      ready_force = FORCE_HIGH;
      isp_reset_rise(0.15 + 0.2 * k);
      isp_cycles(2);
      ready_force = FORCE_NONE;
    end
  endtask

  // Egress stops of varied length, one every 409 clk_core cycles. The spacing is prime to
  // the tile period, so the stops begin at every offset of a tile in turn. The second
  // stripe drains slowly, so that every block of it meets a full FIFO.
  task automatic stall_sweep_scenario();
    int stop;

    stop = 0;
    while (!stop_now && !stream_complete()) begin
      if (stripes_seen >= 2) begin
        ready_mode = READY_THROTTLE;
        throttle_period = 12 + stop % 10;
      end
      core_cycles(409);
      ready_force = FORCE_LOW;
      isp_cycles(20 + (stop * 37) % 130);
      ready_force = FORCE_NONE;
      stop++;
    end
  endtask

  // THROUGHPUT
  // Cycles per tile from the spacing of blocks inside each band, one block per tile.
  // The spacing of tile starts at the ingress is printed beside it.
  function automatic int tile_cycles();
    real    span;
    int     gaps;
    longint shortest;
    longint longest;

    span = 0.0;
    gaps = 0;
    for (int k = 1; k < received_blocks && k < MAX_RECEIVED; k++) begin
      if (!received_band_start[k]) begin
        span += received_time[k] - received_time[k - 1];
        gaps++;
      end
    end
    shortest = 0;
    longest = 0;
    for (int k = 2; k < tile_starts; k++) begin
      if (shortest == 0 || tile_start_cycle[k] - tile_start_cycle[k - 1] < shortest) begin
        shortest = tile_start_cycle[k] - tile_start_cycle[k - 1];
      end
      if (tile_start_cycle[k] - tile_start_cycle[k - 1] > longest) begin
        longest = tile_start_cycle[k] - tile_start_cycle[k - 1];
      end
    end
    $display("blocks inside a band %0.2f clk_core cycles apart over %0d gaps, tile starts %0d to %0d apart",
             gaps == 0 ? 0.0 : span / gaps / core_period_ns, gaps, shortest, longest);
    return gaps == 0 ? 0 : int'(span / gaps / core_period_ns);
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    ingress_random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    egress_random_state = 32'h7F4A7C15 ^ (seed * 32'hC2B2AE35);
    if (ingress_random_state == 0) ingress_random_state = 1;
    if (egress_random_state == 0) egress_random_state = 1;
    for (int i = 0; i < 256; i++) begin
      stall_offsets[i] = 1'b0;
    end
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_open_ns[s] = 1.0e30;
    end

    case (test_name)
      "workload": begin
      end
      "mixed_bursts": begin
      end
      "random_stalls": begin
        bubble_percent = 25;
        ready_mode = READY_BURSTS;
        burst_high_max = 40;
        burst_low_max = 60;
      end
      "stall_sweep": begin
      end
      "core_reset": begin
        segment_count = 5;
      end
      "isp_reset": begin
      end
      "reset_phases": begin
        segment_count = 6;
      end
      "configuration": begin
        bubble_percent = 5;
      end
      "extremes": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
      end
      "end_of_image": begin
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("test %s seed %0d clk_core %0.3f ns clk_isp %0.3f ns", test_name, seed, core_period_ns, isp_period_ns);

    if (!stop_now) begin
      load_case();
    end
    start_clocks();
    power_up();
    last_progress_cycle = core_cycle;
    ingress_enable = !stop_now;

    fork
      begin
        case (test_name)
          "core_reset": core_reset_scenario();
          "isp_reset": isp_reset_scenario();
          "reset_phases": reset_phase_scenario();
          "stall_sweep": stall_sweep_scenario();
          default: ;
        endcase
      end
    join_none

    while (!stop_now && !(ingress_done() && stream_complete())) begin
      @(posedge clk_core);
    end
    complete_cycle = core_cycle;
    if (!stop_now) begin
      core_cycles(DRAIN_CYCLES);
    end
    if (!stop_now && block_fill != 0) begin
      fail($sformatf("egress ends inside a block, after %0d beats", block_fill));
    end

    finish_run();
  end

  task automatic finish_run();
    int covered;

    covered = 0;
    for (int i = 0; i < 256; i++) begin
      covered += stall_offsets[i];
    end
    $display("%0d blocks received, %0d completed by filler, %0d lost to ISP resets, %0d core and %0d isp resets",
             received_blocks, filler_blocks, skipped_blocks, core_resets, isp_resets);
    $display("ingress stalls seen at %0d beat positions of a frame", covered);
    if (test_name == "workload") begin
      $display("FIGURE tile_cycles %0d", tile_cycles());
    end
    $display("FIGURE cycles %0d", complete_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

endmodule
