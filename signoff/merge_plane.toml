include = "signoff/merge_plane.limits.toml"
design = "designs/merge_plane.json"

[files]
synth = "build/merge_plane/synth/merge_plane.v"
def = "build/merge_plane/layout/final.def"
gds = "build/merge_plane/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/merge_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_plane.sdc"]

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
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# PORTS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["feed_sample[14]", "feed_sample[15]"]
reason = "samples are unsigned 14-bit values, and the lane's two upper bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
