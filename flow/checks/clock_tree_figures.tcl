source [file join [file dirname [info script]] .. top load_corners.tcl]

# PARASITICS
# Placement estimates for a clock tree stage, the stored global routes for a later one
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {placement global_routing}} {
  error "PARASITICS must be placement or global_routing, not $parasitics"
}
estimate_parasitics -$parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow ss fast ff}
set register_pattern {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}

proc tree {name value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts "TREE $name $value"
}

proc label {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# Mean of the early and late arrival of the rising clk_core edge, so without the derates
proc arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp {\(clk_isp \^\) r } $text]} {
    return ""
  }
  error "no rising clock arrival at $pin_name"
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# SINKS
set partitions {}
set line_buffers {}
set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst findITerm clk_core] ne "NULL"} {
      lappend partitions $inst
    } elseif {[$inst findITerm clk] ne "NULL"} {
      lappend line_buffers $inst
    }
  } elseif {[regexp $register_pattern [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
    if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
      lappend spare_flops $inst
    }
  }
}
if {[llength $partitions] == 0 || [llength $line_buffers] == 0 || [llength $registers] == 0} {
  error "[llength $partitions] partitions, [llength $line_buffers] line buffers and\
    [llength $registers] registers: not a top database"
}

tree database [file normalize $::env(INPUT_DB)]
tree parasitics $parasitics

# TOP REGISTERS
# Registers of clk_isp have no clk_core arrival and are left out. Spare flops count among
# the registers, as sign-off counts them.
foreach {scene suffix} $corners {
  set values {}
  set spare_values {}
  dict set register_arrival $scene {}
  foreach inst $registers {
    set value [arrival "[$inst getName]/CLK" $scene]
    if {$value eq ""} {
      continue
    }
    lappend values $value
    dict lappend register_arrival $scene [list $inst $value]
    if {$inst in $spare_flops} {
      lappend spare_values $value
    }
  }
  lassign [statistics $values] mean minimum maximum
  dict set top_mean $scene $mean
  tree top_registers_$suffix [llength $values]
  tree top_registers_mean_$suffix $mean
  tree top_registers_min_$suffix $minimum
  tree top_registers_max_$suffix $maximum
  tree top_registers_skew_$suffix [expr {$maximum - $minimum}]
  if {[llength $spare_values] > 0} {
    lassign [statistics $spare_values] spare_mean spare_minimum spare_maximum
    tree spare_flops_$suffix [llength $spare_values]
    tree spare_flops_mean_$suffix $spare_mean
    tree spare_flops_max_$suffix $spare_maximum
  }
}

# PARTITION REGISTERS
# A partition's registers arrive at its clock pin's arrival plus the insertion that its view
# gives at the pin's slew. The view's minimum and maximum tree paths are averaged.
proc view_tables {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set tables {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "$lib_file has no rising ${kind}_clock_tree_path table"
    }
    set index_pattern [format {lu_table_template\(%s\)\s*.\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template]
    if {![regexp $index_pattern $text -> index]} {
      error "$lib_file: template $template has no input transition index"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_file {cell lib_files} {
  foreach lib_file $lib_files {
    if {[string match "*/${cell}_*.lib" $lib_file]} {
      return $lib_file
    }
  }
  error "no view of $cell among the libraries"
}

foreach {scene suffix} $corners {
  set lib_files [expr {$scene eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach inst $partitions {
    set tables [view_tables [view_file [[$inst getMaster] getName] $lib_files]]
    set pin_name "[$inst getName]/clk_core"
    set pin_arrival [arrival $pin_name $scene]
    with_output_to_variable text {report_slews -scenes $scene [get_pins $pin_name]}
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> slew_early slew_late]} {
      error "no rising slew at $pin_name"
    }
    set insertion [expr {([lookup [dict get $tables min] $slew_early] + \
      [lookup [dict get $tables max] $slew_late]) / 2.0}]
    set name [label [$inst getName]]
    tree ${name}_pin_$suffix $pin_arrival
    tree ${name}_insertion_$suffix $insertion
    tree ${name}_registers_minus_top_$suffix \
      [expr {$pin_arrival + $insertion - [dict get $top_mean $scene]}]
  }
}

# LINE BUFFERS
# Each line buffer is clocked through a clock gate of its own.
foreach {scene suffix} $corners {
  foreach inst $line_buffers {
    set name [label [$inst getName]]
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL"} {
      error "[$inst getName]/clk has no driver"
    }
    set gate_input "[[$gate getInst] getName]/CLK"
    set value [arrival "[$inst getName]/clk" $scene]
    tree ${name}_gate_$suffix [arrival $gate_input $scene]
    tree ${name}_clock_$suffix $value
    tree ${name}_clock_minus_top_$suffix [expr {$value - [dict get $top_mean $scene]}]
  }
}

# LONGEST BRANCH
# From the latest top register at the slow corner back to the port, then the depth and arrival
# of each partition's clock pin
proc branch {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list $inst [$driver getMTerm]]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "no clock input on [$inst getName]"
    }
    set net [$input getNet]
    if {[llength $stages] > 60} {
      error "no port within 60 stages of [[$iterm getInst] getName]"
    }
  }
  return $stages
}

proc print_branch {iterm} {
  set depth 0
  foreach stage [branch $iterm] {
    lassign $stage inst mterm
    incr depth
    set box [$inst getBBox]
    puts [format "BRANCH %2d %-24s %8.1f %8.1f %7.1f %s" $depth [[$inst getMaster] getName] \
      [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}] \
      [arrival "[$inst getName]/[$mterm getName]" slow] [$inst getName]]
  }
  return $depth
}

set latest [lindex [lsort -real -decreasing -index 1 [dict get $register_arrival slow]] 0]
set latest_inst [lindex $latest 0]
puts "BRANCH latest top register [$latest_inst getName] at [format %.1f [lindex $latest 1]] ps (slow)"
tree longest_branch_depth [print_branch [$latest_inst findITerm CLK]]
foreach inst $partitions {
  set depth [llength [branch [$inst findITerm clk_core]]]
  tree [label [$inst getName]]_pin_depth $depth
}

# HOLD BUFFERS
# The worst hold path at the fast corner through each buffer that hold repair added names its
# class: a line buffer's input, a scan hop through a partition's scan pins, partition to top,
# top to partition, a port, a scan hop within the top, or other top paths.

# The timer's names carry no escapes before brackets, the database's do.
proc on_instance {pin names} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string last / $name]
  return [expr {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $names}]
}

proc plain_names {insts} {
  return [lmap inst $insts {string map {\\ {}} [$inst getName]}]
}

set partition_names [plain_names $partitions]
set line_buffer_names [plain_names $line_buffers]
set classes {line_buffer_inputs partition_scan partition_to_top top_to_partition ports top_scan top}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_count
  set input "[$inst getName]/A"
  set path_end [find_timing_paths -path_delay min -corner fast -through [get_pins $input]]
  if {$path_end eq ""} {
    error "no hold path through $input"
  }
  set pins [[$path_end path] pins]
  set start [$path_end startpoint]
  set end [$path_end pin]
  set scan 0
  foreach pin $pins {
    if {[on_instance $pin $partition_names] && [regexp {/scan_(in|out)\[} [get_full_name $pin]]} {
      set scan 1
    }
  }
  if {[on_instance $end $line_buffer_names]} {
    set class line_buffer_inputs
  } elseif {$scan} {
    set class partition_scan
  } elseif {[on_instance $start $partition_names]} {
    set class partition_to_top
  } elseif {[on_instance $end $partition_names]} {
    set class top_to_partition
  } elseif {[get_ports -quiet [get_full_name $start]] ne "" || [get_ports -quiet [get_full_name $end]] ne ""} {
    set class ports
  } elseif {[string match */SI [get_full_name $end]]} {
    set class top_scan
  } else {
    set class top
  }
  dict incr counts $class
  if {[info exists ::env(HOLD_PATHS)]} {
    puts "HOLD [$inst getName] $class [get_full_name $start] [get_full_name $end]"
  }
}
tree hold_buffers $hold_count
foreach class $classes {
  tree hold_buffers_$class [dict get $counts $class]
}

# PLACED CELLS
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
}
tree placed_top_cells $cells
