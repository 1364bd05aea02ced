sta::set_thread_count $::env(THREADS)

# DESIGN
# Both levels are linked from Liberty and their netlists, with the partitions' hierarchy kept so
# that paths across their pins can be named.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design {*}$::env(LINK_OPTIONS) $::env(TOP_MODULE)

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITION_INSTANCES) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# Drivers without parasitics are listed, and those whose nets have loads are counted apart.
# Outputs that drive nothing, such as unused adder and SRAM outputs, have no wire.
set session $::env(SESSION_DIR)
report_parasitic_annotation -report_unannotated > $session/annotation.txt

proc net_has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

set annotation [open $session/annotation.txt]
set loaded [open $session/unannotated_loads.txt w]
set loaded_count 0
foreach line [split [read $annotation] \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[net_has_loads $name]} {
    puts $loaded $name
    incr loaded_count
  }
}
close $annotation
close $loaded
puts "unannotated loaded drivers $loaded_count"

# GRADES
# Each speed grade reads the constraints again with its own period of clk_core.
set ::SIGNOFF_MODE $::env(MODE)
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set count $::env(PATH_COUNT)

# Worst and total negative slack of the paths that neither start at an input port of the top
# nor end at one of its outputs. Those paths are the top's own sign-off's, whose port budgets
# count from the mean clock arrival at the top's own registers. In one flat session the
# constraints' mean arrival takes in the partitions' registers too, which moves every budget
# of the top's ports, so their paths are reported beside and not judged here. A port has no
# hierarchy separator in its name.
proc judged_slack {delay limit} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr negative
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    error "no path between the top's ports' paths in the worst [llength $paths] ($delay)"
  }
  if {$negative >= [llength $paths] && [llength $paths] > 0} {
    error "every one of the worst [llength $paths] paths misses ($delay), so the total is unknown"
  }
  return [list $worst $total]
}
set boundary {}
foreach instance $::env(PARTITION_INSTANCES) {
  set boundary [concat $boundary [get_pins $instance/*]]
}

foreach period $::env(GRADES) {
  set ::CLK_CORE_PERIOD $period
  read_sdc $::env(SDC)
  if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }

  # The partitions' SRAMs have a typical view only. Their own level's constraints give them
  # the 10% derate, and the top's constraints do not name them, so it is set here.
  set sram_cells [get_lib_cells $::env(TYPICAL_ONLY_CELLS)]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells

  # SLACK
  set reports $session/$period
  file mkdir $reports
  puts "grade $period"
  check_setup -verbose -no_clock -unconstrained_endpoints > $reports/check_setup.txt
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
  foreach delay {max min} {
    lassign [judged_slack $delay 2000] worst total
    puts [format "judged worst slack %s %.2f" $delay $worst]
    puts [format "judged tns %s %.2f" $delay $total]
  }

  # PATHS ACROSS THE PARTITION BOUNDARY
  report_checks -through $boundary -path_delay max -group_path_count $count -sort_by_slack -format json > $reports/boundary_setup.json
  report_checks -through $boundary -path_delay min -group_path_count $count -sort_by_slack -format json > $reports/boundary_hold.json

  # WORST PATHS
  report_checks -path_delay max -group_path_count $count -sort_by_slack -format json > $reports/setup.json
  report_checks -path_delay min -group_path_count $count -sort_by_slack -format json > $reports/hold.json
  report_checks -path_delay max -sort_by_slack -fields {capacitance slew fanout} > $reports/worst_setup.txt
  report_checks -path_delay min -sort_by_slack -fields {capacitance slew fanout} > $reports/worst_hold.txt
  puts "grade $period done"
}

puts "session complete"
