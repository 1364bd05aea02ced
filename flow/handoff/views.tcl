set_thread_count 4

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die's corners in um, in the order that the database gives them
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
# The sign of the area gives the winding, and so the outward side of each edge.
set twice_area 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
if {[info exists ::env(OUTPUT_OUTLINE)]} {
  set file [open $::env(OUTPUT_OUTLINE) w]
  foreach point $outline {
    puts $file [format "%.3f %.3f" {*}$point]
  }
  close $file
}

# PIN ORDER
# Each signal pin with the outline edge that it sits on, named by the side that the edge faces.
# The inner edges of a notch face north and east.
proc pin_edge {outline twice_area x y} {
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x0 y0
    lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
    set outward [expr {$twice_area > 0 ? 1 : -1}]
    if {$x0 == $x1 && abs($x - $x0) < 0.2 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return [list [expr {($y1 - $y0) * $outward > 0 ? "east" : "west"}] $y]
    }
    if {$y0 == $y1 && abs($y - $y0) < 0.2 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return [list [expr {($x1 - $x0) * $outward > 0 ? "south" : "north"}] $x]
    }
  }
  return {}
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set place [pin_edge $outline $twice_area $x $y]
  if {$place eq {}} {
    error "pin [$bterm getName] at $x $y is on no edge of the outline"
  }
  lassign $place edge position
  lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName]]
}

# West and east edges are listed from north to south, south and north edges from west to east,
# as the pins were placed.
set rank {west 0 north 1 east 2 south 3}
set ordered [lsort -command [list apply {{rank a b} {
  set by_edge [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  set along [expr {[lindex $a 1] - [lindex $b 1]}]
  if {[lindex $a 0] in {west east}} {
    set along [expr {-$along}]
  }
  return [expr {$along < 0 ? -1 : ($along > 0 ? 1 : 0)}]
}} $rank] $rows]

set file [open $::env(OUTPUT_PINS) w]
puts $file "pin,direction,edge,layer,position_um"
foreach row $ordered {
  lassign $row edge position name direction layer
  puts $file [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer $position]
}
close $file
puts "HANDOFF [llength $ordered] signal pins written in order"

# ABSTRACT AND NETLIST
# The abstract blocks every layer of the technology over the bounding box. The notch and the
# layers above the block's own are cleared afterwards. The netlist leaves out the fillers and
# taps, which have no logic and no Liberty.
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
if {[info exists ::env(OUTPUT_VERILOG)]} {
  write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(OUTPUT_VERILOG)
}
