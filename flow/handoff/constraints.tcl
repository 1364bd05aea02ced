set_thread_count 4

# DESIGN AT BOTH CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(INPUT_SPEF)

# CONSTRAINTS
# The project's SDC places each port delay against the register nearest the mean clock
# arrival, so it is read on the built tree, after the parasitics. A hand-off SDC is read as
# the SoC would read it, with nothing set around it.
if {$::env(ROLE) eq "project"} {
  set ::SIGNOFF_MODE $::env(MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
}

# SLACK
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set report [open $::env(OUTPUT_SLACK) w]
puts $report [format "setup %.3f\nhold %.3f" $setup $hold]

# The worst slack through each port shows a port budget that was lost or changed.
foreach port [get_ports *] {
  puts $report [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] \
    [get_property $port slack_min]]
}
close $report
puts [format "HANDOFF %s %s SDC, clk_core %s ps: worst setup slack %.3f ps (slow), worst hold slack %.3f ps (fast)" \
  $::env(MODE) $::env(ROLE) [format %g [get_property [get_clocks clk_core] period]] $setup $hold]

# The written SDC holds every port delay as a number against its reference register.
if {[info exists ::env(OUTPUT_SDC)]} {
  write_sdc -digits 6 $::env(OUTPUT_SDC)
}
