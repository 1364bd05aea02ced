# Merge plane partition: one per Bayer plane, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 56000                      # twice the planned 28,000 cells of one plane

[limits]
ir_drop_pct = 0.6                  # the partition's share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# MACRO POWER FOR STATIC DROP
[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram_256x64 = 3.0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # rectangle sized at 52% starting utilization of the frozen netlist
max = 14100

# POWER
[[goal]]
figure = "power_mw"                # sustained workload at TT, 1.06 GHz
max = 45.5
