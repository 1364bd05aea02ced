# Times in ps, loads in fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "merge_engine.sdc: unknown mode $mode"
}

# CLOCKS
# clk_isp is asynchronous to clk_core. No clock group is set, so that every path between the
# two is either bounded below or shows up as a timing failure. The speed grade gives the
# functional period of clk_core: 943 ps at 1.06 GHz, 892 ps at 1.12 GHz.
if {[info exists ::CLK_CORE_PERIOD]} {
  set grade_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
  set grade_period $::env(CLK_CORE_PERIOD)
} else {
  error "merge_engine.sdc: CLK_CORE_PERIOD is not set"
}
if {$grade_period ni {943 892}} {
  error "merge_engine.sdc: no speed grade has a period of $grade_period ps"
}
if {$mode eq "func"} {
  create_clock -name clk_core -period $grade_period [get_ports clk_core]
  create_clock -name clk_isp -period 1250 [get_ports clk_isp]
} else {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name clk_isp -period 10000 [get_ports clk_isp]
}
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_isp}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_isp}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line buffers have a typical view only, so they carry twice the derate at every corner.
set sram_cells [get_lib_cells */fakeram7_256x256]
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
# Timing views are written without the driving cell, because the SoC times its own driver.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# A flat session with the partitions' netlists in place gives the reference register of each
# clock in PORT_REFERENCE_PINS, picked from the top's own registers, because the mean arrival
# over every register would take in the partitions' registers, which this level's own timing
# reads as models.
source /opt/signoff/sdc.tcl
if {[info exists ::PORT_REFERENCE_PINS]} {
  set core [list -clock clk_core -reference_pin [dict get $::PORT_REFERENCE_PINS clk_core]]
  set isp [list -clock clk_isp -reference_pin [dict get $::PORT_REFERENCE_PINS clk_isp]]
} else {
  set core [at_mean_arrival clk_core]
  set isp [at_mean_arrival clk_isp]
}

if {$mode eq "func"} {

  # INGRESS (clk_core)
  set ingress_inputs [get_ports {ingress_tdata* ingress_tvalid ingress_tlast ingress_tuser*}]
  set_input_delay {*}$core -max 400 $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max 450 [get_ports ingress_tready]
  set_output_delay {*}$core -min 0 [get_ports ingress_tready]

  # EGRESS (clk_isp)
  set egress_outputs [get_ports {egress_tdata* egress_tvalid egress_tlast egress_tuser*}]
  set_output_delay {*}$isp -max 560 $egress_outputs
  set_output_delay {*}$isp -min 0 $egress_outputs
  set_input_delay {*}$isp -max 500 [get_ports egress_tready]
  set_input_delay {*}$isp -min 0 [get_ports egress_tready]

  # SCAN
  # Unused in this mode, but the chains still end at the ports.
  set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_input_delay {*}$isp -max 500 [get_ports scan_in[4]]
  set_input_delay {*}$isp -min 0 [get_ports scan_in[4]]
  set_output_delay {*}$isp -max 560 [get_ports scan_out[4]]
  set_output_delay {*}$isp -min 0 [get_ports scan_out[4]]

} else {

  # SCAN SHIFT
  # Chains 0 to 3 shift on clk_core and chain 4 on clk_isp. The data ports keep their clocks.
  set core_inputs [get_ports {ingress_tdata* ingress_tvalid ingress_tlast ingress_tuser* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set core_outputs [get_ports {ingress_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set isp_inputs [get_ports {egress_tready scan_in[4]}]
  set isp_outputs [get_ports {egress_tdata* egress_tvalid egress_tlast egress_tuser* scan_out[4]}]
  set_input_delay {*}$core -max 3000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 3000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$isp -max 3000 $isp_inputs
  set_input_delay {*}$isp -min 0 $isp_inputs
  set_output_delay {*}$isp -max 3000 $isp_outputs
  set_output_delay {*}$isp -min 0 $isp_outputs
}

# RESET INPUTS
# Both resets are asynchronous pins. They reach only the reset synchronizers, whose clear and
# set pins need a bounded delay for recovery but no hold check against either clock.
set reset_inputs [get_ports {rst_core_n rst_isp_n}]
set_max_delay 850 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# EGRESS FIFO CROSSINGS
# Gray pointers pass to the other clock through two-flop synchronizers. Their delay is bounded
# below one period of either clock at either grade so that the synchronizer sees at most one
# changing bit.
set fifo u_egress_fifo
set wr_gray_sync [get_pins $fifo.u_wr_gray_sync.stage1*/D]
set rd_gray_sync [get_pins $fifo.u_rd_gray_sync.stage1*/D]
set_max_delay 850 -ignore_clock_latency -from [get_clocks clk_core] -to $wr_gray_sync
set_false_path -hold -from [get_clocks clk_core] -to $wr_gray_sync
set_max_delay 850 -ignore_clock_latency -from [get_clocks clk_isp] -to $rd_gray_sync
set_false_path -hold -from [get_clocks clk_isp] -to $rd_gray_sync

# Each domain's synchronized reset reaches the other side's pointer logic through a two-flop
# synchronizer, with the same bound.
set wr_reset_sync [get_pins $fifo.u_wr_reset_sync.stage1*/D]
set rd_reset_sync [get_pins $fifo.u_rd_reset_sync.stage1*/D]
set_max_delay 850 -ignore_clock_latency -from [get_clocks clk_core] -to $wr_reset_sync
set_false_path -hold -from [get_clocks clk_core] -to $wr_reset_sync
set_max_delay 850 -ignore_clock_latency -from [get_clocks clk_isp] -to $rd_reset_sync
set_false_path -hold -from [get_clocks clk_isp] -to $rd_reset_sync

# The FIFO words are written on clk_core and read on clk_isp only after the synchronized write
# pointer has passed them, so each word is stable for two clk_isp cycles before it is read.
# The bound covers the read multiplexer into the output registers and the block framing.
set fifo_words [get_cells $fifo.g_entry*.value*]
set_max_delay 850 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_isp]
set_false_path -hold -from $fifo_words -to [get_clocks clk_isp]
