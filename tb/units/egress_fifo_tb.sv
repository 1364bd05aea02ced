// Unit testbench of the egress FIFO with the top level's reset synchronizers and port gating.
`timescale 1ns/1ps
module egress_fifo_tb;

  // CLOCKS
  real core_period_ns = 0.943;
  real isp_period_ns = 1.25;
  real isp_phase_ns = 0.0;

  logic clk_core = 1'b0;
  logic clk_isp = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("isp_ns=%f", isp_period_ns));
    void'($value$plusargs("isp_phase_ns=%f", isp_phase_ns));
    fork
      forever begin
        #(core_period_ns / 2.0) clk_core = ~clk_core;
      end
      begin
        #(isp_phase_ns);
        forever begin
          #(isp_period_ns / 2.0) clk_isp = ~clk_isp;
        end
      end
    join_none
  end

  // DUT WITH THE TOP LEVEL'S RESET STRUCTURE
  logic        rst_core_n = 1'b0;
  logic        rst_isp_n = 1'b0;
  logic        core_sync_n;
  logic        isp_sync_n;
  logic        core_rst_n;
  logic        isp_rst_n;
  logic        scan_en = 1'b0;

  logic        wr_valid = 1'b0;
  logic [55:0] wr_data = '0;
  logic        wr_first = 1'b0;
  logic        wr_last = 1'b0;
  logic        wr_stripe = 1'b0;
  logic        wr_band = 1'b0;
  logic        wr_ready;

  logic        out_valid;
  logic [55:0] out_data;
  logic        egress_tlast;
  logic [2:0]  egress_tuser;
  logic        egress_tvalid;
  logic        egress_tready = 1'b0;

  reset_sync u_core_reset (.clk(clk_core), .rst_n_async(rst_core_n), .rst_n_sync(core_sync_n));
  reset_sync u_isp_reset (.clk(clk_isp), .rst_n_async(rst_isp_n), .rst_n_sync(isp_sync_n));

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_sync_n;
  end

  always_ff @(posedge clk_isp) begin
    isp_rst_n <= isp_sync_n;
  end

  egress_fifo #(.DATA_W(56)) dut (
    .wr_clk    (clk_core),
    .wr_rst_n  (core_rst_n),
    .wr_rst_early_n (core_sync_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_first  (wr_first),
    .wr_last   (wr_last),
    .wr_stripe (wr_stripe),
    .wr_band   (wr_band),
    .wr_ready  (wr_ready),
    .rd_clk    (clk_isp),
    .rd_rst_n  (isp_rst_n),
    .rd_rst_early_n (isp_sync_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (egress_tlast),
    .out_user  (egress_tuser),
    .out_ready (egress_tready)
  );

  assign egress_tvalid = out_valid & isp_sync_n;

  // RANDOM SOURCES
  int unsigned write_state = 32'h1357_9bdf;
  int unsigned read_state = 32'h2468_ace1;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // GRAY POINTER STEPS
  // Outside a clear, each pointer moves by one Gray code at most. The check starts after the
  // first clear, because a random start state has no earlier value to compare with.
  logic [4:0] last_wr_gray;
  logic [4:0] last_rd_gray;
  bit         wr_known = 1'b0;
  bit         rd_known = 1'b0;
  bit         wr_cleared = 1'b0;
  bit         rd_cleared = 1'b0;

  always @(posedge clk_core) begin
    if (wr_known && !wr_cleared && $countones(dut.wr_gray ^ last_wr_gray) > 1) begin
      fail($sformatf("write pointer jumped from %b to %b", last_wr_gray, dut.wr_gray));
    end
    wr_known <= wr_known || dut.wr_clear;
    wr_cleared <= dut.wr_clear;
    last_wr_gray <= dut.wr_gray;
  end

  always @(posedge clk_isp) begin
    if (rd_known && !rd_cleared && $countones(dut.rd_gray ^ last_rd_gray) > 1) begin
      fail($sformatf("read pointer jumped from %b to %b", last_rd_gray, dut.rd_gray));
    end
    rd_known <= rd_known || dut.rd_clear;
    rd_cleared <= dut.rd_clear;
    last_rd_gray <= dut.rd_gray;
  end

  // BEAT CONTENTS
  // data = {block id 24, beat 6, check 26}
  function automatic logic [25:0] check_bits(int id, int beat);
    int unsigned h;
    h = next_random(32'h9e37_79b9 ^ (id * 64 + beat));
    return h[25:0];
  endfunction

  function automatic bit stripe_of(int id);
    return id % 5 == 0;
  endfunction

  function automatic bit band_of(int id);
    return id % 2 == 0;
  endfunction

  // WRITE SIDE SOURCE
  // Behaves like the packer: words of 16 beats, a beat stays offered until taken, and a
  // reset drops the block in progress. A new block always starts at beat 0.
  localparam int MAX_BLOCKS = 4096;
  int  write_id = 0;
  int  write_beat = 0;
  int  written [MAX_BLOCKS];
  bit  cut [MAX_BLOCKS];
  bit  source_on = 1'b0;
  int  source_gap_percent = 30;
  int  source_stop_after = -1;     // stop offering once this many beats of the current block are written
  int  source_idle_after_reset = 0; // cycles with nothing offered after a core reset, as the pipeline gives
  int  idle_left = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      if (write_beat != 0) begin
        cut[write_id] = 1'b1;
        write_id++;
        write_beat = 0;
      end
      idle_left = source_idle_after_reset;
      wr_valid <= 1'b0;
    end else begin
      if (idle_left > 0) begin
        idle_left--;
      end
      if (wr_valid && wr_ready) begin
        written[write_id]++;
        write_beat++;
        if (write_beat == 64) begin
          write_beat = 0;
          write_id++;
        end
      end
      if (wr_valid && !wr_ready) begin
        wr_valid <= 1'b1;
      end else begin
        write_state = next_random(write_state);
        if (source_on && idle_left == 0 && write_beat != source_stop_after && (write_state % 100) >= source_gap_percent && write_id < MAX_BLOCKS) begin
          wr_valid <= 1'b1;
          wr_data <= {write_id[23:0], write_beat[5:0], check_bits(write_id, write_beat)};
          wr_first <= write_beat == 0;
          wr_last <= write_beat == 63;
          wr_stripe <= (write_beat == 0) && stripe_of(write_id);
          wr_band <= (write_beat == 0) && band_of(write_id);
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end
  end

  // READ SIDE MODEL OF THE ISP
  int  ready_percent = 100;
  bit  ready_hold_low = 1'b0;

  always @(posedge clk_isp) begin
    read_state = next_random(read_state);
    egress_tready <= !ready_hold_low && (read_state % 100) < ready_percent;
  end

  // CHECKER
  int  expect_id = 0;              // next block expected at the ISP
  int  block_id = -1;              // block being received
  int  position = 0;               // beats of it received
  int  filler_from = -1;
  bit  isp_loss_allowed = 1'b0;
  int  received_blocks = 0;
  int  filler_blocks = 0;
  int  lost_blocks = 0;
  bit  saw_isp_reset = 1'b0;

  always @(negedge rst_isp_n) begin
    saw_isp_reset = 1'b1;
  end

  always @(posedge clk_isp) begin
    logic [23:0] id_bits;
    logic [5:0]  beat_bits;
    int          id;
    if (saw_isp_reset) begin
      // the ISP drops the block it was taking when its own reset hits
      saw_isp_reset = 1'b0;
      isp_loss_allowed = 1'b1;
      position = 0;
      filler_from = -1;
      if (block_id >= 0) begin
        expect_id = block_id + 1;
      end
    end
    if (egress_tvalid && egress_tready) begin
      id_bits = out_data[55:32];
      beat_bits = out_data[31:26];
      id = int'(id_bits);
      if (egress_tlast != (position == 63)) begin
        fail($sformatf("tlast %0d at block position %0d", egress_tlast, position));
      end
      if (egress_tuser[2]) begin
        if (out_data != '0 || egress_tuser[1:0] != 2'b00) begin
          fail("filler beat with data or marks");
        end
        if (position == 0) begin
          fail("block made only of filler");
        end
        if (filler_from < 0) begin
          filler_from = position;
          if (!cut[block_id]) begin
            fail($sformatf("filler in block %0d, which no core reset cut", block_id));
          end else if (written[block_id] != position) begin
            fail($sformatf("filler in block %0d after %0d beats, %0d were written", block_id, position, written[block_id]));
          end
        end
      end else begin
        if (filler_from >= 0) begin
          fail("data beat after filler in one block");
        end
        if (position == 0) begin
          if (id != expect_id) begin
            if (id > expect_id && isp_loss_allowed) begin
              lost_blocks += id - expect_id;
            end else begin
              fail($sformatf("block %0d arrived, block %0d expected", id, expect_id));
            end
          end
          block_id = id;
          isp_loss_allowed = 1'b0;
          if (egress_tuser[0] != stripe_of(id) || egress_tuser[1] != band_of(id)) begin
            fail($sformatf("block %0d start marks %b", id, egress_tuser[1:0]));
          end
        end else begin
          if (egress_tuser[1:0] != 2'b00) begin
            fail("stripe or band mark inside a block");
          end
          if (id != block_id) begin
            fail($sformatf("beat of block %0d inside block %0d", id, block_id));
          end
        end
        if (beat_bits != position[5:0]) begin
          fail($sformatf("block %0d beat %0d arrived at position %0d", id, beat_bits, position));
        end
        if (out_data[25:0] != check_bits(id, int'(beat_bits))) begin
          fail($sformatf("block %0d beat %0d data corrupt", id, beat_bits));
        end
      end
      position++;
      if (position == 64) begin
        position = 0;
        received_blocks++;
        if (filler_from >= 0) begin
          filler_blocks++;
        end
        filler_from = -1;
        expect_id = block_id + 1;
      end
    end
  end

  // PORT RULES
  assert property (@(posedge clk_isp) !rst_isp_n |-> !(egress_tvalid && egress_tready))
    else fail("egress transfer while rst_isp_n is low");

  assert property (@(posedge clk_isp) disable iff (!rst_isp_n) egress_tvalid && !egress_tready |=> egress_tvalid)
    else fail("egress_tvalid fell without a transfer");

  assert property (@(posedge clk_isp) disable iff (!rst_isp_n) egress_tvalid && !egress_tready |=> $stable(out_data) && $stable(egress_tlast) && $stable(egress_tuser))
    else fail("egress beat changed while waiting");

  // SCENARIO HELPERS
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic isp_cycles(int n);
    repeat (n) @(posedge clk_isp);
  endtask

  task automatic wait_block_position(int beat);
    // wait until the write side is in the middle of a block
    while (write_beat != beat) begin
      @(posedge clk_core);
    end
  endtask

  task automatic core_reset(real phase, int hold_isp_cycles);
    @(posedge clk_core);
    #(phase * core_period_ns);
    rst_core_n = 1'b0;
    isp_cycles(hold_isp_cycles);
    #(0.37 * core_period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic isp_reset(real phase, int hold_isp_cycles);
    @(posedge clk_isp);
    #(phase * isp_period_ns);
    rst_isp_n = 1'b0;
    isp_cycles(hold_isp_cycles);
    #(0.41 * isp_period_ns);
    rst_isp_n = 1'b1;
  endtask

  task automatic drain();
    // finish the open block, stop, and let the FIFO empty
    ready_hold_low = 1'b0;
    ready_percent = 100;
    source_on = 1'b1;
    source_stop_after = 0;
    @(posedge clk_core);
    while (write_beat != 0 || wr_valid) begin
      @(posedge clk_core);
    end
    source_on = 1'b0;
    isp_cycles(200);
  endtask

  // SCENARIOS
  string test_name = "traffic";

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_isp_n = 1'b0;
    isp_cycles(16);
    #(0.3);
    rst_core_n = 1'b1;
    #(0.55);
    rst_isp_n = 1'b1;
    core_cycles(4);
  endtask

  task automatic scenario_traffic();
    source_on = 1'b1;
    ready_percent = 60;
    core_cycles(6000);
    ready_percent = 100;
    source_gap_percent = 0;
    core_cycles(3000);
    ready_percent = 20;
    core_cycles(3000);
  endtask

  // Core reset alone in mid-block while the ISP holds egress_tready low, then the
  // source offers a new block in the first cycle after the reset.
  task automatic scenario_core_reset();
    source_on = 1'b1;
    ready_percent = 70;
    core_cycles(1500);
    for (int k = 0; k < 4; k++) begin
      wait_block_position(10 + 13 * k);
      ready_hold_low = 1'b1;
      source_gap_percent = 0;
      core_reset(0.2 * k + 0.1, 16);
      @(posedge core_rst_n);
      source_gap_percent = 30;
      isp_cycles(30 + 7 * k);
      ready_hold_low = 1'b0;
      core_cycles(800);
    end
    // reset with the FIFO empty, a block open and nothing written after the reset:
    // filler once the reset has been seen for four ISP cycles
    wait_block_position(20);
    source_stop_after = 33;
    core_cycles(300);
    source_on = 1'b0;
    source_stop_after = -1;
    core_reset(0.5, 16);
    isp_cycles(100);
    if (position != 0) begin
      fail("cut block not completed while the write side is idle");
    end
    source_on = 1'b1;
    core_cycles(600);
    // reset at a block boundary: nothing to fill
    source_stop_after = 0;
    wait_block_position(0);
    core_cycles(300);
    core_reset(0.5, 16);
    source_stop_after = -1;
    core_cycles(600);
    // reset, then a new block reaches the head while the old one is still open
    wait_block_position(40);
    ready_hold_low = 1'b1;
    core_reset(0.7, 10);
    core_cycles(200);
    ready_hold_low = 1'b0;
    core_cycles(1500);
    // two resets before the ISP takes anything: two cut blocks in the FIFO
    source_stop_after = 30;
    ready_percent = 100;
    core_cycles(200);
    ready_hold_low = 1'b1;
    source_stop_after = -1;
    wait_block_position(36);
    core_reset(0.4, 10);
    @(posedge core_rst_n);
    wait_block_position(6);
    core_reset(0.6, 10);
    core_cycles(100);
    ready_hold_low = 1'b0;
    core_cycles(1500);
  endtask

  // ISP reset alone in mid-traffic with egress_tready low, high in the first cycle after.
  task automatic scenario_isp_reset();
    source_on = 1'b1;
    ready_percent = 70;
    core_cycles(1500);
    for (int k = 0; k < 5; k++) begin
      wait_block_position(5 + 11 * k);
      ready_hold_low = 1'b1;
      core_cycles(20 + 9 * k);
      fork
        isp_reset(0.15 + 0.2 * k, 16);
        begin
          isp_cycles(6);
          ready_hold_low = 1'b0;
          ready_percent = 100;
        end
      join
      core_cycles(1200);
      ready_percent = 60;
    end
    // a long ISP reset keeps the FIFO empty, so the write side is never held up
    wait_block_position(9);
    fork
      isp_reset(0.5, 120);
      begin
        int start_count;
        isp_cycles(8);
        start_count = write_id * 64 + write_beat;
        core_cycles(40);
        // the chase moves one entry per ISP cycle, so a slow clk_isp lowers the figure
        if (write_id * 64 + write_beat - start_count < ((isp_period_ns > core_period_ns) ? int'(20.0 * core_period_ns / isp_period_ns) : 20)) begin
          fail("write side held up during an ISP reset");
        end
      end
    join
    core_cycles(1200);
  endtask

  // Both resets, overlapping by several cycles, in mid-traffic.
  task automatic scenario_both();
    source_on = 1'b1;
    ready_percent = 70;
    core_cycles(1500);
    for (int k = 0; k < 3; k++) begin
      wait_block_position(17 + 9 * k);
      fork
        core_reset(0.3, 20);
        begin
          isp_cycles(4 + 2 * k);
          isp_reset(0.6, 16);
        end
      join
      core_cycles(1500);
    end
  endtask

  // Resets of the two domains falling close together, in both orders, so that one side may
  // clear its pointer while the other has just left its reset.
  task automatic scenario_race();
    source_on = 1'b1;
    source_idle_after_reset = 100;
    ready_percent = 70;
    core_cycles(1500);
    for (int k = 0; k < 20; k++) begin
      wait_block_position(3 + 3 * k);
      if (k % 2 == 0) begin
        // the core reset falls around the end of an ISP reset of 10 cycles
        fork
          isp_reset(0.3, 10);
          begin
            isp_cycles(6 + k);
            core_reset(0.1 * (k % 7), 10);
          end
        join
      end else begin
        // the ISP reset falls around the end of a core reset of 10 ISP cycles
        fork
          core_reset(0.2, 10);
          begin
            isp_cycles(4 + k / 2);
            isp_reset(0.1 * (k % 5), 10);
          end
        join
      end
      core_cycles(1500);
    end
    // a new block reaches the FIFO just as the ISP reset ends and the core reset falls
    for (int d = 9; d <= 16; d++) begin
      wait_block_position(50);
      fork
        isp_reset(0.3, 10);
        begin
          isp_cycles(d);
          core_reset(0.5, 10);
        end
      join
      core_cycles(1500);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s clk_core %0.3f ns clk_isp %0.3f ns phase %0.3f ns", test_name, core_period_ns, isp_period_ns, isp_phase_ns);
    power_up();
    case (test_name)
      "traffic": scenario_traffic();
      "core_reset": scenario_core_reset();
      "isp_reset": scenario_isp_reset();
      "both": scenario_both();
      "race": scenario_race();
      default: fail({"unknown test ", test_name});
    endcase
    drain();

    if (position != 0) begin
      fail($sformatf("stream ends inside block %0d at beat %0d", block_id, position));
    end
    if (expect_id != write_id) begin
      fail($sformatf("%0d blocks written, the ISP ends expecting block %0d", write_id, expect_id));
    end
    $display("%0d blocks written, %0d received, %0d completed by filler, %0d lost to ISP resets",
             write_id, received_blocks, filler_blocks, lost_blocks);
    if (errors == 0 && received_blocks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
