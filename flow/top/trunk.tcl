set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::serial 0

# SINKS
set ::planes {}
set ::line_buffers {}
foreach inst [$::block getInsts] {
  switch [[$inst getMaster] getName] {
    merge_plane {lappend ::planes $inst}
    fakeram7_256x256 {lappend ::line_buffers $inst}
  }
}
if {[llength $::planes] != 4 || [llength $::line_buffers] != 4} {
  error "four partitions and four line buffers expected, [llength $::planes] and [llength $::line_buffers] found"
}

# ARRIVALS
# The mean of the early and late arrival of the rising edge, so without the derates
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean over the top's own registers, the partitions and line buffers left out
proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[string match u_plane* [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set sum [expr {$sum + [pin_arrival $pin $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The partition's view gives its earliest and latest register behind the clock pin against the
# pin's slew. Their middle stands for the partition's registers.
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
    error "no slew index of the clock tree arcs in $path"
  }
  set table {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "no rising $kind in $path"
    }
    lappend table [split $values ,]
  }
  set middle [lmap low [lindex $table 0] high [lindex $table 1] {expr {($low + $high) / 2.0}}]
  return [list [split $index ,] $middle]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i <= $last} {incr i} {
    if {$x <= [lindex $index $i] || $i == $last} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

set ::view_tables {}
foreach scene {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  set view [lsearch -inline -glob $::env($variable) *merge_plane_*.lib]
  if {$view eq ""} {
    error "no partition view among $variable"
  }
  dict set ::view_tables $scene [view_insertion $view]
}

proc plane_mean {plane scene} {
  set pin [get_pins "[$plane getName]/clk_core"]
  return [expr {[pin_arrival $pin $scene] + [interpolate [dict get $::view_tables $scene] [pin_slew $pin $scene]]}]
}

# What the detailed routes add to the top's registers' mean against the estimate, at each corner
# (TRUNK_ROUTE_ALLOWANCE, in ps; none at the clock tree stage). The partitions and line buffers
# are matched to the registers' mean with it.
proc route_allowance {scene} {
  if {![info exists ::env(TRUNK_ROUTE_ALLOWANCE)] || $::env(TRUNK_ROUTE_ALLOWANCE) eq ""} {
    return 0.0
  }
  if {![dict exists $::env(TRUNK_ROUTE_ALLOWANCE) $scene]} {
    error "TRUNK_ROUTE_ALLOWANCE has no value for $scene"
  }
  return [dict get $::env(TRUNK_ROUTE_ALLOWANCE) $scene]
}

proc register_target {scene} {
  return [expr {[register_mean $scene] + [route_allowance $scene]}]
}

# Worst offset of a partition's registers from the top's, over both corners
proc plane_cost {} {
  set worst 0.0
  foreach scene {slow fast} {
    set mean [register_target $scene]
    foreach plane $::planes {
      set worst [expr {max($worst, abs([plane_mean $plane $scene] - $mean))}]
    }
  }
  return $worst
}

proc memory_offset {inst} {
  return [expr {[pin_arrival [get_pins "[$inst getName]/clk"] fast] - [register_target fast]}]
}

proc report_trunk {title} {
  foreach scene {slow fast} {
    set mean [register_target $scene]
    set line [format "TRUNK %s, %s: registers %.1f ps" $title $scene $mean]
    if {[route_allowance $scene] != 0.0} {
      append line [format " (route allowance %.1f ps included)" [route_allowance $scene]]
    }
    foreach plane $::planes {
      append line [format ", %s %+.1f" [$plane getName] [expr {[plane_mean $plane $scene] - $mean}]]
    }
    if {$scene eq "fast"} {
      foreach inst $::line_buffers {
        append line [format ", %s %+.1f" [lindex [split [$inst getName] .] 0] \
          [expr {[pin_arrival [get_pins "[$inst getName]/clk"] fast] - $mean}]]
      }
    }
    puts $line
  }
}

# EDITS
# On global routes an edit is made inside an incremental routing session, so that the changed
# nets are routed again before they are timed.
proc edit {script} {
  if {$::parasitics eq "global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    global_route -end_incremental
  } else {
    uplevel 1 $script
  }
  estimate_parasitics -$::parasitics
}

# A buffer ahead of the pins, which must share a net, named by its role
proc insert_cell {pins point cell role} {
  incr ::serial
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $point \
    -buffer_name clk_trunk_${role}_$::serial -net_name clk_trunk_${role}_net_$::serial
  return [[[[$::block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
}

# A buffer taken out, its loads put back on its input net
proc remove_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A buffer's loads moved onto its input net for a trial, and put back
proc bypass_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
      lappend loads $iterm
    }
  }
  return $loads
}

proc restore_cell {inst loads} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

proc cells_of {role} {
  return [lmap inst [$::block getInsts] {expr {[string match clk_trunk_${role}_* [$inst getName]] ? $inst : [continue]}}]
}

proc point_of_pin {name} {
  set box [[$::block findITerm $name] getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

# One step of a match: of every delay cell that can be added ahead of the given pins and every
# one of the given roles that can be taken out, the move that lowers the cost most, if any does
# by half a ps. Each move is tried and taken back.
proc match_step {cost_script places} {
  set cost [uplevel #0 $cost_script]
  set best {}
  foreach {role pins point} $places {
    foreach cell $::env(TRUNK_DELAY_CELLS) {
      edit {set inst [insert_cell $pins $point $cell $role]}
      set trial [uplevel #0 $cost_script]
      edit {remove_cell $inst}
      if {$trial < $cost - 0.5 && ($best eq "" || $trial < [lindex $best 0])} {
        set best [list $trial add $pins $point $cell $role]
      }
    }
    foreach inst [cells_of $role] {
      edit {set loads [bypass_cell $inst]}
      set trial [uplevel #0 $cost_script]
      edit {restore_cell $inst $loads}
      if {$trial < $cost - 0.5 && ($best eq "" || $trial < [lindex $best 0])} {
        set best [list $trial remove $inst {} [[$inst getMaster] getName] $role]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best trial move pins point cell role
  edit {
    if {$move eq "add"} {
      insert_cell $pins $point $cell $role
    } else {
      remove_cell $pins
    }
    detailed_placement
  }
  puts [format "TRUNK %s %s as %s, cost %.1f ps" $move $cell $role [uplevel #0 $cost_script]]
  return $move
}

# MATCH
# The partitions' registers and the top's scale differently between the corners, so the match is
# made at both: delay cells go ahead of the register tree or of the partitions' branch.
# The heads of the register tree and of the partitions' branch on the trunk's root net, with a
# point beside the root for new delay cells
proc plane_places {} {
  set root [lindex [get_cells clk_trunk_root_*] 0]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins "[get_full_name $root]/Y"]] -filter "direction == input"]
  set places {}
  foreach role {register plane} {
    set pins {}
    foreach pin $loads {
      set name [get_full_name $pin]
      set is_plane [regexp {^clk_trunk_(delay_)?plane_} $name]
      set is_memory [regexp {^clk_trunk_(delay_)?memory} $name]
      if {($role eq "plane" && $is_plane) || ($role eq "register" && !$is_plane && !$is_memory)} {
        lappend pins $name
      }
    }
    if {[llength $pins] != 1} {
      error "the $role branch has [llength $pins] heads on the trunk's root net"
    }
    lassign [point_of [$::block findInst [get_full_name $root]]] x y
    lappend places delay_$role $pins [list $x [expr {$y + ($role eq "plane" ? -1.0 : 1.0)}]]
  }

  # Each arm of the H, whose routes differ
  set arms {}
  foreach plane $::planes {
    set driver [[[$::block findITerm "[$plane getName]/clk_core"] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {[string match clk_trunk_plane_* $name] && [lsearch $arms $name] < 0} {
      lappend arms $name
    }
  }
  foreach arm [lsort $arms] {
    set role delay_arm[lsearch [lsort $arms] $arm]
    set pin "$arm/A"
    while {1} {
      set driver [[[[$::block findITerm $pin] getNet] getFirstOutput] getInst]
      if {![string match clk_trunk_${role}_* [$driver getName]]} {
        break
      }
      set pin "[$driver getName]/A"
    }
    lassign [point_of_pin $pin] x y
    lappend places $role [list $pin] [list [expr {$x - 2.0}] $y]
  }

  # Each partition's own pin
  foreach plane $::planes {
    set pin "[$plane getName]/clk_core"
    set driver [[[$::block findITerm $pin] getNet] getFirstOutput]
    set role delay_pin[lsearch $::planes $plane]
    if {[string match clk_trunk_${role}_* [[$driver getInst] getName]]} {
      set pin "[[$driver getInst] getName]/A"
    }
    lassign [point_of_pin $pin] x y
    lappend places $role [list $pin] [list [expr {$x - 2.0}] $y]
  }
  return $places
}

proc match_planes {} {
  for {set round 0} {$round < $::env(TRUNK_MATCH_ROUNDS)} {incr round} {
    if {[match_step plane_cost [plane_places]] eq ""} {
      break
    }
  }
}

# LINE BUFFER TRIM
# Each line buffer is clocked SRAM_CLOCK_ADVANCE before the registers' mean at the fast corner,
# by delay cells ahead of its own clock gate.
proc trim_memories {} {
  foreach inst $::line_buffers {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    set gate_pin "[[$gate getInst] getName]/CLK"
    lassign [point_of [$gate getInst]] x y
    set role delay_memory[lsearch $::line_buffers $inst]
    set ::trim_cost [list apply {{inst} {expr {abs([memory_offset $inst] + $::env(SRAM_CLOCK_ADVANCE))}}} $inst]
    for {set round 0} {$round < $::env(TRUNK_MATCH_ROUNDS)} {incr round} {
      set head [[[[$::block findITerm $gate_pin] getNet] getFirstOutput] getInst]
      if {![string match clk_trunk_* [$head getName]]} {
        error "$gate_pin is not driven by the trunk"
      }
      set pins [list $gate_pin]
      if {[string match clk_trunk_${role}_* [$head getName]]} {
        set pins [list "[$head getName]/A"]
        while {1} {
          set driver [[[$::block findITerm [lindex $pins 0]] getNet] getFirstOutput]
          if {![string match clk_trunk_${role}_* [[$driver getInst] getName]]} {
            break
          }
          set pins [list "[[$driver getInst] getName]/A"]
        }
      }
      if {[match_step $::trim_cost [list $role $pins [list $x [expr {$y - 1.0}]]]] eq ""} {
        break
      }
    }
    puts [format "TRUNK %s/clk %.1f ps from the registers' mean at the fast corner" [$inst getName] [memory_offset $inst]]
  }
}
