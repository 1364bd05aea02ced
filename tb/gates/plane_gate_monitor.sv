// Counts the stalls met at the first and last slot of each pass-type clock window.
module plane_gate_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       pop,
  input logic       merged_ready,            // after the pin register
  input logic       feed_empty,
  input logic       head_tile_start,
  input logic       head_frame_start,
  input logic [2:0] head_frames
);

  timeunit 1ns;
  timeprecision 1ps;

  // WINDOWS
  // Slots in advance cycles from the start of a pass at the sequencer. The divider's window
  // belongs to the last frame of a tile, the others to every forward pass.
  localparam int GROUPS = 5;
  localparam int WINDOW = 0;
  localparam int MAGPOW = 1;
  localparam int DIVIDER = 2;
  localparam int CONTRIB = 3;
  localparam int COMPARE = 4;
  localparam int OPENS [GROUPS] = '{0, 310, 322, 322, 323};
  localparam int CLOSES [GROUPS] = '{259, 577, 592, 577, 578};
  localparam int AGES = 3;                   // passes that a window can reach back

  function automatic string group_name(input int group);
    case (group)
      WINDOW:  return "window";
      MAGPOW:  return "magpow";
      DIVIDER: return "divider";
      CONTRIB: return "contrib";
      default: return "compare";
    endcase
  endfunction

  // PASS HISTORY
  // position is the slot of the next advance, counted from the first pass after reset. The
  // sequencer leaves reset at the last slot of a wait pass, so it starts at -1. Age 0 is the
  // pass of that slot, which is known to be forward only at its first advance (a pop).
  int   position;
  logic forward [AGES];
  logic last_frame [AGES];
  logic [2:0] frame;
  logic [2:0] tile_frames;
  int   slot;

  assign slot = position & 255;

  function automatic bit in_use(input int group, input int age);
    return forward[age] && (group != DIVIDER || last_frame[age]);
  endfunction

  // COUNTS
  // Index 0 is the first slot and 1 the last. Cycles count every stalled cycle, episodes a
  // run of stalled cycles at one slot, by what stalled it.
  int stall_cycles [GROUPS][2];
  int ready_episodes [GROUPS][2];
  int feed_episodes [GROUPS][2];
  int forward_passes;
  int last_frame_passes;
  int ready_cycles;                          // every stalled cycle, by cause
  int feed_cycles;
  int errors;

  // Stalls at a pass's first slot wait here until its first advance shows its kind.
  int pending_cycles [GROUPS];
  int pending_ready [GROUPS];
  int pending_feed [GROUPS];

  logic stalled_before;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        stall_cycles[group][edge_index] = 0;
        ready_episodes[group][edge_index] = 0;
        feed_episodes[group][edge_index] = 0;
      end
    end
    forward_passes = 0;
    last_frame_passes = 0;
    ready_cycles = 0;
    feed_cycles = 0;
    errors = 0;
  end

  task automatic note_stall(input int group, input int edge_index, input bit pending);
    bit new_episode;
    new_episode = !stalled_before;
    if (pending) begin
      pending_cycles[group] += 1;
      pending_ready[group] += (new_episode && !merged_ready) ? 1 : 0;
      pending_feed[group] += (new_episode && merged_ready) ? 1 : 0;
    end else begin
      stall_cycles[group][edge_index] += 1;
      ready_episodes[group][edge_index] += (new_episode && !merged_ready) ? 1 : 0;
      feed_episodes[group][edge_index] += (new_episode && merged_ready) ? 1 : 0;
    end
  endtask

  task automatic clear_pending();
    for (int group = 0; group < GROUPS; group++) begin
      pending_cycles[group] = 0;
      pending_ready[group] = 0;
      pending_feed[group] = 0;
    end
  endtask

  // STALLS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && advance === 1'b0) begin
      ready_cycles += merged_ready ? 0 : 1;
      feed_cycles += merged_ready ? 1 : 0;
      if (merged_ready && !feed_empty) begin
        errors += 1;
        $error("plane_gate_monitor: advance is low with merged_ready high and a beat waiting");
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int age = 0; age < AGES; age++) begin
          if (slot + 256 * age == OPENS[group]) begin
            if (age == 0 && slot == 0) begin
              note_stall(group, 0, 1'b1);
            end else if (in_use(group, age)) begin
              note_stall(group, 0, 1'b0);
            end
          end
          if (slot + 256 * age == CLOSES[group] && in_use(group, age)) begin
            note_stall(group, 1, 1'b0);
          end
        end
      end
    end
  end

  // POSITION AND PASS KINDS
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      position <= -1;
      for (int age = 0; age < AGES; age++) begin
        forward[age] <= 1'b0;
        last_frame[age] <= 1'b0;
      end
      frame <= 3'd0;
      tile_frames <= 3'd0;
      stalled_before <= 1'b0;
      clear_pending();
    end else begin
      stalled_before <= (advance === 1'b0);
      if (advance === 1'b1) begin
        position <= position + 1;

        // A frame's first beat is popped at the first slot of its pass and at no other.
        if (pop && head_frame_start && slot != 0) begin
          errors += 1;
          $error("plane_gate_monitor: frame start popped at slot %0d", slot);
        end
        if (pop && slot != 0 && !forward[0]) begin
          errors += 1;
          $error("plane_gate_monitor: pop at slot %0d of a pass that began without one", slot);
        end

        if (slot == 0) begin
          forward[0] <= pop;
          if (pop) begin
            if (!head_frame_start) begin
              errors += 1;
              $error("plane_gate_monitor: forward pass begins without a frame start");
            end
            forward_passes += 1;
            for (int group = 0; group < GROUPS; group++) begin
              if (OPENS[group] == 0) begin
                stall_cycles[group][0] += pending_cycles[group];
                ready_episodes[group][0] += pending_ready[group];
                feed_episodes[group][0] += pending_feed[group];
              end
            end
            if (head_tile_start) begin
              frame <= 3'd0;
              tile_frames <= head_frames;
              last_frame[0] <= (head_frames == 3'd0);
              last_frame_passes += (head_frames == 3'd0) ? 1 : 0;
            end else begin
              frame <= frame + 3'd1;
              last_frame[0] <= (frame + 3'd1 == tile_frames);
              last_frame_passes += (frame + 3'd1 == tile_frames) ? 1 : 0;
            end
          end else begin
            last_frame[0] <= 1'b0;
          end
          clear_pending();
        end

        if (slot == 255) begin
          for (int age = AGES - 1; age > 0; age--) begin
            forward[age] <= forward[age - 1];
            last_frame[age] <= last_frame[age - 1];
          end
          forward[0] <= 1'b0;
          last_frame[0] <= 1'b0;
        end
      end
    end
  end

  // REPORT
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  final begin
    $display("GATE PASSES %s forward %0d last_frame %0d stalled %0d %0d errors %0d", instance_name,
             forward_passes, last_frame_passes, ready_cycles, feed_cycles, errors);
    for (int group = 0; group < GROUPS; group++) begin
      $display("GATE STALLS %s %s first %0d %0d %0d last %0d %0d %0d", instance_name,
               group_name(group), stall_cycles[group][0], ready_episodes[group][0], feed_episodes[group][0],
               stall_cycles[group][1], ready_episodes[group][1], feed_episodes[group][1]);
    end
  end

endmodule
