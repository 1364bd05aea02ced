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
set starts {}
foreach flop $patch_flops {
  lappend ends "[escaped [lindex $flop 0]]/D"
  lappend starts "[escaped [lindex $flop 0]]/CLK"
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
foreach {kind corner check} {max slow setup min fast hold} {
  puts [format "CHANGE %s at %s: %.1f ps into the change, %.1f ps from the new registers" $check $corner \
    [worst $kind $corner -to $end_pins] [worst $kind $corner -from $start_pins]]
}

foreach {kind corner} {max slow min fast} {
  report_checks -path_delay $kind -corner $corner -to $end_pins -format full_clock_expanded
  report_checks -path_delay $kind -corner $corner -from $start_pins -format full_clock_expanded
}
