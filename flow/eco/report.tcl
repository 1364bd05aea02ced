set_thread_count 4

source [file join [file dirname [info script]] .. plane load_corners.tcl]
source $::env(PATCH)
read_spef $::env(INPUT_SPEF)

# PATHS OF THE CHANGE
# Into every rewired pin and new register, and out of the new registers, on the extracted
# wires
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set ends {}
foreach rewire $patch_rewired {
  lassign $rewire inst_name pin
  lappend ends "[escaped $inst_name]/$pin"
}
# The new registers are spare flops under their spare names.
set spare_of [dict create]
set used [open $::env(INPUT_USED)]
foreach line [lrange [split [read $used] "\n"] 1 end] {
  if {[llength $line] == 4} {
    dict set spare_of [lindex $line 0] [lindex $line 1]
  }
}
close $used
set starts {}
foreach flop $patch_flops {
  set name [dict get $spare_of [lindex $flop 0]]
  lappend ends "[escaped $name]/D"
  lappend starts "[escaped $name]/CLK"
}
set end_pins [get_pins $ends]
set start_pins [get_pins $starts]

proc worst {kind corner args} {
  with_output_to_variable text {report_checks -path_delay $kind -corner $corner {*}$args -format end}
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\(?(MET|VIOLATED)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {$slacks eq {}} {
    error "no $kind path $args"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
# Both speed grades, each with the constraints read again at its period
foreach period $::env(CHANGE_PERIODS) {
  set ::env(CLK_CORE_PERIOD) $period
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  foreach {kind corner check} {max slow setup min fast hold} {
    puts [format "CHANGE %d ps, %s at %s: %.1f ps into the change, %.1f ps from the new registers" $period \
      $check $corner [worst $kind $corner -to $end_pins] [worst $kind $corner -from $start_pins]]
  }
  foreach {kind corner} {max slow min fast} {
    report_checks -path_delay $kind -corner $corner -to $end_pins -format full_clock_expanded
    report_checks -path_delay $kind -corner $corner -from $start_pins -format full_clock_expanded
  }
}
