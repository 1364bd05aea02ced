set_thread_count 4

# LIBRARIES
# SLOW_LIB_FILES alone gives one corner, as sign-off times it. With FAST_LIB_FILES the two
# corners are defined as in the flow's repair stages.
set two_corners [expr {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""}]
if {$two_corners} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set corner {-corner slow}
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  set corner {}
}

# LAYOUT
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(INPUT_DEF)
}

# WIRE MODEL
# The flow's stages load the platform's layer values before they time anything.
if {$::env(PLATFORM_RC)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
set parasitics $::env(PARASITICS)
set spef [expr {$parasitics ni {placement global_routing}}]
# Sign-off reads the SPEF before and after the constraints, the final stage after them.
set order $::env(SPEF_ORDER)
if {$spef && $order in {before both}} {
  read_spef $parasitics
}

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SCAN_ENABLE) eq "free"} {
  unset_case_analysis [get_ports scan_en]
}

# HOOK
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# PARASITICS
if {$spef} {
  if {$order in {after both}} {
    read_spef $parasitics
  }
} elseif {$parasitics eq "global_routing"} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# WORST PATH
set report $::env(OUTPUT_PREFIX)
puts [format "CORRELATION worst setup slack %.2f ps" [worst_slack -max {*}$corner]]
report_checks -path_delay max {*}$corner -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 2 > $report.worst.rpt

# NAMED PATHS
# Each line of PATH_FILE names a launching and a capturing register.
set index 0
set file [open $::env(PATH_FILE)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line launch capture
  set from [get_pins [string map {[ \\[ ] \\]} $launch]/CLK]
  set to [get_pins [string map {[ \\[ ] \\]} $capture]/D]
  incr index
  report_checks -path_delay max {*}$corner -from $from -to $to -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $report.path$index.rpt
}
close $file

# ENDPOINTS
if {[info exists ::env(ENDPOINT_COUNT)]} {
  report_checks -path_delay max {*}$corner -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
    -format end > $report.endpoints.rpt
}

# HOLD
# Hold is read at the fast corner, or at the one corner given.
if {$two_corners} {
  set corner {-corner fast}
}
puts [format "CORRELATION worst hold slack %.2f ps" [worst_slack -min {*}$corner]]
report_checks -path_delay min {*}$corner -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 2 > $report.hold.rpt
if {[info exists ::env(ENDPOINT_COUNT)]} {
  report_checks -path_delay min {*}$corner -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
    -format end > $report.hold_endpoints.rpt
}
