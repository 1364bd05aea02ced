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
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set count $::env(PATH_COUNT)

set boundary {}
foreach instance $::env(PARTITION_INSTANCES) {
  set boundary [concat $boundary [get_pins $instance/*]]
}

# TOP'S OWN PORT REFERENCE
# The top's port budgets count from the register nearest the mean clock arrival at the top's own
# registers, because the top's own timing reads the partitions as models. Here the partitions'
# registers would move that mean, so it is taken over the top's registers alone, and the register
# nearest it is handed to the constraints in PORT_REFERENCE_PINS. With PORT_REFERENCE set to all,
# the constraints take the mean over every register, as the check did before.
#
# The timer also lists the line-buffer SRAMs' clock pins as registers, because their Liberty has
# setup and hold checks on clk. The top's own timing counts no macro pin, so memories are left out
# of the mean as well. The registers that remain must be exactly those of the top's sign-off run
# in the same mode and corner, which sits two folders above the netlist it left.
proc signoff_registers {path} {
  if {![file readable $path]} {
    error "no register list of the top's own sign-off run at $path"
  }
  set registers [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sink"} {
      continue
    }
    if {[llength $fields] != 4} {
      close $handle
      error "unparsed sink row in $path: $line"
    }
    dict lappend registers [lindex $fields 1] [lindex $fields 2]
  }
  close $handle
  if {[dict size $registers] == 0} {
    error "no sink rows in $path"
  }
  return $registers
}

proc top_reference {clock partitions signoff} {
  set pins {}
  set times {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend memories $name
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    lappend pins [list $name $pin [expr {($early + $late) / 2.0}]]
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "no register of the top is clocked by $clock"
  }

  # Same registers as sign-off
  foreach name $memories {
    puts "memory clock pin left out $clock $name"
  }
  set here [lsort -unique [lmap entry $pins {lindex $entry 0}]]
  set there {}
  if {[dict exists $signoff $clock]} {
    set there [lsort -unique [dict get $signoff $clock]]
  }
  set only_here {}
  foreach name $here {
    if {[lsearch -exact -sorted $there $name] < 0} {
      lappend only_here $name
    }
  }
  set only_there {}
  foreach name $there {
    if {[lsearch -exact -sorted $here $name] < 0} {
      lappend only_there $name
    }
  }
  puts [format "registers of the top %s %d here, %d in sign-off's run, %d memories left out, %d differ" \
    $clock [llength $here] [llength $there] [llength $memories] \
    [expr {[llength $only_here] + [llength $only_there]}]]
  foreach name $only_here {
    puts "register only here $clock $name"
  }
  foreach name $only_there {
    puts "register only in sign-off's run $clock $name"
  }
  if {[llength $only_here] + [llength $only_there] > 0} {
    error "the registers of the top clocked by $clock differ from sign-off's run"
  }

  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked [lmap entry $pins {list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin latency
  puts [format "port reference %s %s latency %.2f mean %.2f over %d registers of the top" \
    [get_name [get_clocks $clock]] $name $latency $mean [llength $times]]
  return $pin
}

# FIRST READ
# The constraints are read once before the grades, with the clock tree but before any budget
# has a reference pin. In this flat design the timer crashed while listing paths that start at a
# port whose delay has one, with four threads and with one. So the port arcs for the hand-off
# check, which count from the clock port and do not depend on the budgets, are written here, and
# the ports that start or end a path are listed for the port slack of each grade, which is read
# at the port and lists no path.
set ::CLK_CORE_PERIOD [lindex $::env(GRADES) 0]
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set sram_cells [get_lib_cells $::env(TYPICAL_ONLY_CELLS)]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

if {$::env(PROPAGATED) && $::env(PORT_REFERENCE) eq "top"} {
  set signoff_run [file dirname [file dirname $::env(TOP_NETLIST)]]
  set corner [file rootname [file tail $::env(TOP_SPEF)]]
  set signoff [signoff_registers [file join $signoff_run timing $::env(MODE) $corner sta.tsv]]
  set ::PORT_REFERENCE_PINS [dict create]
  foreach clock [all_clocks] {
    dict set ::PORT_REFERENCE_PINS [get_name $clock] \
      [top_reference [get_name $clock] $::env(PARTITION_INSTANCES) $signoff]
  }
  # Each partition's registers against the top's mean, for the clock tree's match
  foreach instance $::env(PARTITION_INSTANCES) {
    set times {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[lindex [split $name /] 0] ne $instance || [get_property [get_cells -of_objects $pin] is_memory]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $times] == 0} {
      error "no register of $instance is clocked by clk_core"
    }
    puts [format "partition registers %s mean %.2f over %d registers" $instance \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
} elseif {$::env(PROPAGATED)} {
  puts "port reference every register"
}

source [file join [file dirname [file normalize [info script]]] .. handoff port_arcs.tcl]
write_port_arcs $session/port_arcs
set timed_ports {}
foreach port [all_inputs -no_clocks] {
  if {[llength [find_timing_paths -from $port -path_delay max]] > 0} {
    lappend timed_ports $port
  }
}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]] > 0} {
    lappend timed_ports $port
  }
}
puts "ports with paths [llength $timed_ports]"
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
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

  # PORT PATHS
  # Worst slack through each port that starts or ends a path
  set ports [open $reports/ports.txt w]
  foreach delay {max min} {
    set worst ""
    foreach port $timed_ports {
      set slack [get_property $port slack_$delay]
      puts $ports [format "%s %s %s" $delay [get_full_name $port] $slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts [format "port worst slack %s %s" $delay [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
  }
  close $ports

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
