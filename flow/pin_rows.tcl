# Ports of a bus in bit order, or the single port of that name
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[string match "$bus\\\[*\\\]" $name] && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the buses in the given order along one die edge, centred on a point of that edge.
# Pins go on every tenth track of the layer (0.012 + k * 0.048 um on M4 and M5), buses one
# free pin place apart. West and east edges run from north to south, south and north edges
# from west to east.
proc place_pin_row {block edge layer centre buses} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach bus $buses {
    lappend ports {*}[bus_bits $block $bus]
  }
  set span [expr {10 * ([llength $ports] - 1) + 10 * ([llength $buses] - 1)}]
  if {$edge in {west east}} {
    set track [expr {round(($centre - 0.012) / 0.048) + $span / 2}]
    set step -10
  } else {
    set track [expr {round(($centre - 0.012) / 0.048) - $span / 2}]
    set step 10
  }
  set first $track

  foreach bus $buses {
    foreach port [bus_bits $block $bus] {
      set along [expr {0.012 + $track * 0.048}]
      switch $edge {
        west  {set location [list 0 $along]}
        east  {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        south {set location [list $along 0]}
        north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr track $step
    }
    incr track $step
  }
  puts [format "PINS %s edge, %d pins on %s from %.3f to %.3f um" $edge [llength $ports] $layer \
    [expr {0.012 + $first * 0.048}] [expr {0.012 + ($track - 2 * $step) * 0.048}]]
}
