include = "signoff/merge_plane.limits.toml"
design = "designs/merge_plane_reject.json"

[files]
synth = "build/merge_plane_reject/synth/merge_plane.v"
def = "build/merge_plane_reject/layout/final.def"
gds = "build/merge_plane_reject/layout/final.gds"

# FROZEN BASE
# The revision is a metal-only change on the routed base partition's spare cells: the same
# cells in the same places, fill included, with the base's pins, outline and clock tree.
[frozen]
start = "build/merge_plane/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the reject revision is a respin of the metal masks alone, so the base layers and the clock tree's cells, places and sinks stay as in the base"

# CHANGE
# No cell added, removed, resized or moved, beside the specification's ECO limits of at most
# 200 cells added or resized and at most 1% of the base's 32,894 placed cells moved
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 328

# MODES
[[mode]]
name = "func"
sdc = ["constraints/merge_plane.sdc"]
vars = { CLK_CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/merge_plane.sdc"]
vars = { CLK_CORE_PERIOD = "943" }

# PORT BUDGETS
# Registered on both sides of the boundary: the outside is the top's register and wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5215]
output_ns = [0.0, 0.5215]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["build/reject/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/reject/src/tb/models/fakeram_256x64.v"]

# PARTITION BENCH
# The top-level bench sees the partitions only at the top's ports, so the partition's own bench
# checks the rules of its pins that the top hides: the release of feed_ready after a reset and
# the merged marks while merged_valid is low.
[[extra_bench]]
top = "merge_plane_tb"
files = ["build/reject/src/tb/models/asap7_cells.sv", "build/reject/src/tb/models/fakeram7_256x32.v", "build/reject/src/tb/models/fakeram_256x64.v", "build/reject/src/tb/units/merge_plane_tb.sv"]
plusargs = ["+test=stream", "+test=reset"]
timescale = "1ns/1ps"

# PORTS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["feed_sample[14]", "feed_sample[15]"]
reason = "samples are unsigned 14-bit values, and the lane's two upper bits are ignored"

[[allow]]
what = "unread_input"
names = ["feed_tile_start", "feed_frame_start"]
reason = "the sequencer counts beats and frames itself, so the two marks repeat what the count already knows; they stay on the partition's pin list, which the plan fixes, and assertions compare them with the count in every bench run"

# CODE THAT NO LEGAL INPUT REACHES
[[coverage.exclude]]
module = "fft16"
text = ["if (scaled_re > OUT_MAX) begin", "end else if (scaled_re < OUT_MIN) begin", "if (scaled_im > OUT_MAX) begin", "end else if (scaled_im < OUT_MIN) begin"]
reason = "The row engine's output never leaves 16 bits. Over all tiles of 14-bit samples the reference model bounds a forward row output at 16,226 and an inverse row output at 26,958, since each q is at most a quarter of the largest forward bin of its index. The column engine does not saturate."

[[coverage.exclude]]
module = "plane_divider"
text = ["end else if (large_re) begin", "quotient_re <= negative_re ? Q_MIN[15:0] : Q_MAX[15:0];", "end else if (rounded_re > Q_MAX) begin", "end else if (rounded_re < Q_MIN) begin", "end else if (large_im) begin", "quotient_im <= negative_im ? Q_MIN[15:0] : Q_MAX[15:0];", "end else if (rounded_im > Q_MAX) begin", "end else if (rounded_im < Q_MIN) begin"]
reason = "q is a weighted mean of X / 4 over the burst and stays within +-32,767. The largest bin is the DC of a flat full-scale tile (X = 131,068, imaginary part 0), which the reference model divides to exactly 32,767 for every p and burst length and for mixtures of near-full-scale frames. Every other bin of any tile is below 74,800, so its q is below 18,700."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's new flops join the chains as scan flops"
