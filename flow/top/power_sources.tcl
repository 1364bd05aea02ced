read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SOURCE_PITCH)

# FEED POINTS
# The SoC grid meets the top at via points on its M7 straps, 40 um apart both ways: every
# second strap of each net from the first one east of SOURCE_OFFSET, and along each strap
# every 40 um from half a pitch above the die's lower edge. The offset puts a column of points
# over each column of line buffers, whose current would else run 20 um and more sideways on M6.
set offset $::env(SOURCE_OFFSET)
proc feed_points {net pitch offset dbu} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [expr {double([$box xCenter]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  set next_x $offset
  foreach strap $straps {
    lassign $strap x bottom top
    if {$x < $next_x - 1.0} {
      continue
    }
    set next_x [expr {$x + $pitch}]
    for {set y [expr {$pitch / 2.0}]} {$y <= $top - 1.0} {set y [expr {$y + $pitch}]} {
      if {$y >= $bottom + 1.0} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set out [open $::env(OUTPUT_SOURCES) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points [feed_points [$block findNet $name] $pitch $offset $dbu]
  puts "POWER $name: [llength $points] feed points on M7"
  set items [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}]
  puts $out "sources.$name = \[\n  [join $items ",\n  "]\n\]"
}
close $out
