set_thread_count 4

read_db $::env(INPUT_DB)
source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The fillers come out, so that the new cells find free sites; the final stage fills again.
remove_fillers

# NAMES
# The database escapes brackets in names, the netlists do not.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set touched [dict create]

# NEW NETS AND CELLS
set new_cells {}
foreach net_name $patch_nets {
  if {[dict exists $nets $net_name]} {
    error "new net $net_name is already in the base"
  }
  dict set nets $net_name [odb::dbNet_create $block [escaped $net_name]]
}
foreach cell $patch_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[dict exists $instances $name]} {
    error "new cell $name is already in the base"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  dict set instances $name $inst
  lappend new_cells $inst
}

# CONNECTIONS OF THE NEW CELLS
global_connect
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set iterm [[dict get $instances $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {![dict exists $nets $net_name]} {
    error "no net $net_name for $inst_name/$pin"
  }
  $iterm connect [dict get $nets $net_name]
  dict set touched $net_name 1
}

# REWIRED ENDPOINTS
# Each changed register input, clock gate enable or SRAM pin leaves its old net for the
# new cone's output.
foreach rewire $patch_rewired {
  lassign $rewire inst_name pin old_name net_name
  if {$inst_name eq ""} {
    error "output port $pin changes, which the partition's frozen pins do not allow"
  }
  set iterm [[dict get $instances $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [plain [$old getName]] ne $old_name} {
    error "$inst_name/$pin is not on $old_name in the base"
  }
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  dict set touched $old_name 1
  dict set touched $net_name 1
}

# DEAD LOGIC
# The old cones' cells that now drive nothing are removed, and so are their nets once no
# pin is left on them.
set removed 0
set emptied {}
foreach inst_name $patch_removed {
  set inst [dict get $instances $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [lsearch -exact $patch_removed [plain [[$load getInst] getName]]] < 0} {
          error "$inst_name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    lappend emptied $net
  }
  odb::dbInst_destroy $inst
  dict unset instances $inst_name
  incr removed
}
foreach net [lsort -unique $emptied] {
  set name [plain [$net getName]]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset nets $name
    dict unset touched $name
  } else {
    dict set touched $name 1
  }
}

# PLACES
# Each new cell starts at the mean place of what it connects to: the drivers of its inputs
# and the loads of its outputs. New cells among them move with it, over a few rounds.
proc pulls {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend found [$driver getInst]
      } else {
        foreach bterm [$net getBTerms] {
          lappend found $bterm
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [$load getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc object_place {object} {
  global is_new place
  if {[dict exists $is_new $object]} {
    return [dict get $place $object]
  }
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set eco_box {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$eco_box eq {}} {
  error "the base has no soft blockage for the change"
}
lassign $eco_box eco_x0 eco_y0 eco_x1 eco_y1
set eco_middle [list [expr {($eco_x0 + $eco_x1) / 2.0}] [expr {($eco_y0 + $eco_y1) / 2.0}]]

set is_new [dict create]
set place [dict create]
set pull [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
  dict set place $inst $eco_middle
}
foreach inst $new_cells {
  dict set pull $inst [pulls $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set points [lmap object [dict get $pull $inst] {object_place $object}]
    if {[llength $points] > 0} {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
  }
}

# A cell goes into the reserved area beside the write-back logic, unless its wires to what
# pulls it are shorter by more than ECO_DETOUR um with the cell at its connections.
proc net_length {inst x y} {
  global pull
  set length 0.0
  foreach object [dict get $pull $inst] {
    lassign [object_place $object] px py
    set length [expr {$length + abs($px - $x) + abs($py - $y)}]
  }
  return [expr {$length / $::dbu}]
}
set in_area 0
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  set area_x [expr {min(max($x, $eco_x0), $eco_x1)}]
  set area_y [expr {min(max($y, $eco_y0), $eco_y1)}]
  if {[net_length $inst $area_x $area_y] - [net_length $inst $x $y] <= $::env(ECO_DETOUR)} {
    set x $area_x
    set y $area_y
    incr in_area
  }
  dict set place $inst [list $x $y]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
puts "ECO [llength $new_cells] new cells, $in_area of them in the reserved area, $removed cells removed"

# NEW REGISTERS ON THE CLOCK TREE
# A new flop takes the clock net and the scan enable net of the nearest flop that the same
# clock gate or port clocks.
set chain_of [dict create]
set chains [dict create]
set chain_headers [dict create]
set chain_file [open $::env(INPUT_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^#\s*chain (\d+) from (\S+) to (\S+),} $line -> chain scan_input scan_output]} {
    dict set chain_headers $chain [list $scan_input $scan_output]
  } elseif {[regexp {^(\d+) (\d+) (\S+) [01]$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $chain_file

foreach flop $patch_flops {
  lassign $flop name root candidates
  set inst [dict get $instances $name]
  lassign [dict get $place $inst] x y
  set best {}
  foreach candidate $candidates {
    if {![dict exists $instances $candidate]} {
      continue
    }
    set other [dict get $instances $candidate]
    lassign [object_place $other] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  if {$best eq {}} {
    error "no flop clocked from $root is left for $name"
  }
  set neighbour [lindex $best 0]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [plain [$net getName]] 1
  }
  puts [format "ECO %s clocked from %s by net %s, as %s %.1f um away" $name $root \
    [[[$neighbour findITerm CLK] getNet] getName] [$neighbour getName] [expr {[lindex $best 1] / $dbu}]]

  # SCAN CHAIN
  # The flop goes between the two neighbouring flops of a chain that it lengthens least.
  set best {}
  dict for {chain order} $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
      set before [dict get $instances [lindex $order [expr {$index - 1}]]]
      set after [dict get $instances [lindex $order $index]]
      lassign [object_place $before] bx by
      lassign [object_place $after] ax ay
      set detour_length [expr {abs($bx - $x) + abs($by - $y) + abs($ax - $x) + abs($ay - $y) \
        - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq {} || $detour_length < [lindex $best 2]} {
        set best [list $chain $index $detour_length]
      }
    }
  }
  lassign $best chain index detour_length
  set order [dict get $chains $chain]
  set before [dict get $instances [lindex $order [expr {$index - 1}]]]
  set after [dict get $instances [lindex $order $index]]
  set si_net [[$before findITerm QN] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "[escaped $name]_scan"]
    [$inst findITerm QN] connect $qn_net
  }
  [$inst findITerm SI] connect $si_net
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $qn_net
  dict set touched [plain [$si_net getName]] 1
  dict set touched [plain [$qn_net getName]] 1
  dict set chains $chain [linsert $order $index $name]
  puts [format "ECO %s joins chain %d between %s and %s, %.1f um longer" $name $chain \
    [$before getName] [$after getName] [expr {$detour_length / $dbu}]]
}

# CHAIN FILE
# As the stitch stage writes it: one line a flop, with the inversion of its state against the
# bit that entered the chain, which alternates, and the inversion at each chain's output.
set chain_file [open $::env(OUTPUT_CHAINS) w]
puts $chain_file "# chain position instance inversion"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set length [llength $order]
  lassign [dict get $chain_headers $chain] scan_input scan_output
  puts $chain_file [format "# chain %d from %s to %s, %d flops, inversion at the output %d" \
    $chain $scan_input $scan_output $length [expr {$length % 2}]]
  set position 0
  foreach name $order {
    puts $chain_file "$chain $position $name [expr {$position % 2}]"
    incr position
  }
}
close $chain_file

# TOUCHED NETS
# Nets whose pins changed, for the routing stages
set touched_file [open $::env(OUTPUT_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
set new_file [open $::env(OUTPUT_NEW_CELLS) w]
foreach inst $new_cells {
  puts $new_file [plain [$inst getName]]
}
close $new_file

write_db $::env(OUTPUT_DB)
