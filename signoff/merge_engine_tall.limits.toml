# Burst merge engine, tall-slot derivative: top level with four merge plane partitions
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.9                 # Gray pointers and reset inputs

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_isp"
modes = ["func"]
period_ns = 1.25                   # 800 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.030]

# INGRESS FROM THE ALIGNER (clk_core)
[[timing.port]]
name = "ingress_tready"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# EGRESS TO THE ISP BACK END (clk_isp)
[[timing.port]]
name = "egress_tready"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# OTHER PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN SHIFT, ALL PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACRO POWER FOR STATIC DROP
[power.macro_mw]
fakeram7_256x256 = 6.0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # rectangle of the tall slot, at most 226 um wide
max = 97000

# THROUGHPUT
[[goal]]
figure = "bench_tile_cycles"       # steady-state cycles per 16 x 16 tile, bursts of 8 frames
max = 2304                         # (8 + 1) x 16 x 16

# POWER
[[goal]]
figure = "power_mw"                # with the four partitions, sustained workload at TT, 1.06 GHz
max = 210.0
