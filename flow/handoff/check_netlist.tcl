foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Every instance must be a cell of the libraries read, none a black box.
set instances [get_cells *]
set unknown {}
foreach instance $instances {
  if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
    lappend unknown "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unknown] > 0} {
  error "[llength $unknown] instances have no Liberty cell, such as [lrange $unknown 0 4]"
}

set counts [dict create]
foreach instance $instances {
  dict incr counts [get_property $instance ref_name]
}
set blocks {}
foreach name $::env(BLOCKS) {
  lappend blocks "[expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] $name"
}
puts "HANDOFF $::env(DESIGN) netlist: [llength $instances] instances, all linked; [join $blocks {, }]"
