include = ["signoff/merge_engine_fast.limits.toml", "signoff/merge_engine.sources.toml"]
design = "designs/merge_engine_fast_reject.json"

# The top's netlist and routed layout are the base's own files, and only the partition and the
# GDS are the reject revision's.
[files]
synth = "build/merge_engine/synth/merge_engine.v"
def = "build/merge_engine/layout/final.def"
gds = "build/merge_engine_reject/layout/final.gds"

# FROZEN BASE
# The command refuses a start that is the final layout itself, and this final layout is the
# base top's own file, so the start is the base top's routed layout before fill.
[frozen]
start = "build/merge_engine_reject/layout/route_start.def"
# base_layers is judged in the partition's reject configurations only: this start has no fill,
# so every filler of the final layout would count as a change of the base layers.
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the top's logic, cells, pins and outline do not change with the reject revision, which replaces only the partition's views and GDS"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/merge_engine.sdc"]
vars = { CLK_CORE_PERIOD = "892" }

[[mode]]
name = "shift"
sdc = ["constraints/merge_engine.sdc"]
vars = { CLK_CORE_PERIOD = "892" }

# SCAN PORTS IN FUNCTIONAL MODE
# The chains end at the ports in every mode, so they keep the budgets of their clock's interface.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["build/reject/src/tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/reject/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/reject/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "merge_plane"
lef = "build/merge_plane_reject/layout/views/merge_plane.lef"
gds = "build/merge_plane_reject/layout/final.gds"
lib = { slow = "build/merge_plane_reject/layout/views/merge_plane_ss.lib", typical = "build/merge_plane_reject/layout/views/merge_plane_tt.lib", fast = "build/merge_plane_reject/layout/views/merge_plane_ff.lib" }
report = "build/signoff/merge_plane_fast_reject/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_isp_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_isp_n"]
modes = ["shift"]
reason = "the reset synchronizers are outside the scan chains, so shift keeps their structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.wr_gray", "u_egress_fifo.rd_gray"]
reason = "Gray pointers of the egress FIFO, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "isp_reset_n"]
reason = "each domain's registered reset, seen through a two-flop synchronizer by the other side of the egress FIFO, which holds its pointer while the other domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_entry*.value"]
reason = "FIFO words, read on clk_isp only behind the synchronized write pointer"

# PORTS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["ingress_tlast", "ingress_tuser[1]"]
reason = "the engine counts the beats of each frame and tile, so frame ends and starts are not read"

[[allow]]
what = "constant_output"
names = ["egress_tdata[14]", "egress_tdata[15]", "egress_tdata[30]", "egress_tdata[31]", "egress_tdata[46]", "egress_tdata[47]", "egress_tdata[62]", "egress_tdata[63]"]
reason = "each 16-bit lane carries an unsigned 14-bit sample, so its two upper bits are 0"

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
hold = { scan_en = 0, "u_plane0/scan_in[0]" = 0, "u_plane0/scan_in[1]" = 0, "u_plane0/scan_in[2]" = 0, "u_plane0/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into the chains after global placement"
