sta::set_thread_count 4

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
source [file join [file dirname [file normalize [info script]]] port_arcs.tcl]

# EACH SDC
# NAME=FILE pairs. The project's SDC reads its mode and grade from SIGNOFF_MODE and
# CLK_CORE_PERIOD and places its budgets on the built tree.
set ::SIGNOFF_MODE $::env(MODE)
foreach entry $::env(SDCS) {
  lassign [split $entry =] name file
  set grade [lindex [split $name _] 1]
  if {[string is integer -strict $grade]} {
    set ::CLK_CORE_PERIOD $grade
  }
  if {$::env(PROPAGATED)} {
    set ::clock_tree_built 1
  }
  read_sdc $file
  if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  puts "sdc $name clk_core [get_property [get_clocks clk_core] period]"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  write_port_arcs $::env(OUT)/$name
}
puts "session complete"
