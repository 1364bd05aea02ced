set_thread_count 4

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -routability_driven -density $::env(PLACE_DENSITY)

# The partial blockages over the partition channels have done their work once the cells are
# spread. The legalizer and the placement check take them for hard blockages over the taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement

# CHECKS
# The stage fails on an illegal placement, an unconstrained endpoint or a cell whose supply
# pins are not on the grid's nets.
check_placement

# The scan outputs have no path until the chains are stitched by location, so they alone may
# be unconstrained here.
set report_file $::env(REPORT_DIR)/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report_file
set report [open $report_file]
set unconstrained {}
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Warning:* $name] && ![string match scan_out* $name]} {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Share of SLVT cells, which the specification bounds at 25% per level
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_VERILOG)

# CONGESTION ESTIMATE
# Global routes for the estimate only, after the database is written
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
