# Times in ps, loads in fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "merge_plane.sdc: unknown mode $mode"
}

# CLOCK
# The speed grade gives the functional period of clk_core: 943 ps at 1.06 GHz, 892 ps at
# 1.12 GHz. The layout is built at the faster grade.
if {[info exists ::CLK_CORE_PERIOD]} {
  set grade_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
  set grade_period $::env(CLK_CORE_PERIOD)
} else {
  error "merge_plane.sdc: CLK_CORE_PERIOD is not set"
}
if {$grade_period ni {943 892}} {
  error "merge_plane.sdc: no speed grade has a period of $grade_period ps"
}
if {$mode eq "func"} {
  set period $grade_period
} else {
  set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift holds scan_en high and func holds it low, each by case analysis.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, because the top times its own driver.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin on both sides of the boundary. The inner side of a
# port path gets half of what the period leaves after the top's wire, and the outside (the
# top's register and its wire) is given the rest. Shift uses the top's scan budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
if {$mode eq "func"} {
  set top_wire 100
  set outside [expr {$period - ($period - $top_wire) / 2.0}]
} else {
  set outside 3000
}

# The layout's repairs ask for more hold on the input paths than sign-off, because detailed
# routing took about 11 ps from the scan input paths that the repair saw on global routes.
set input_min 0
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set input_min [expr {-$::env(PORT_HOLD_MARGIN)}]
}

# FEED AND CONFIGURATION
set feed_inputs [get_ports {feed_valid feed_sample* feed_tile_start feed_frame_start feed_last_tile feed_reject cfg_*}]
set_input_delay {*}$core -max $outside $feed_inputs
set_input_delay {*}$core -min $input_min $feed_inputs
set_output_delay {*}$core -max $outside [get_ports feed_ready]
set_output_delay {*}$core -min 0 [get_ports feed_ready]

# MERGED SAMPLES
set merged_outputs [get_ports {merged_valid merged_sample* merged_tile_start merged_last_tile}]
set_output_delay {*}$core -max $outside $merged_outputs
set_output_delay {*}$core -min 0 $merged_outputs
set_input_delay {*}$core -max $outside [get_ports merged_ready]
set_input_delay {*}$core -min $input_min [get_ports merged_ready]

# RESET
# The top synchronizes the reset and drives it from a register, so it is an ordinary input here.
set_input_delay {*}$core -max $outside [get_ports rst_core_n]
set_input_delay {*}$core -min $input_min [get_ports rst_core_n]

# SCAN
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min $input_min [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
