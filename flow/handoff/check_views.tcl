# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set design $::env(DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(BLOCK_LEF) has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {[llength $supplies] == 0} {
  error "$design has no supply pins in its LEF"
}

# PIN ORDER
# The pin order file lists exactly the LEF's signal pins, each on the layer of its LEF shape.
set file [open $::env(PINS)]
set listed [dict create]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lassign [split $line ","] name direction edge layer position
  dict set listed $name $layer
}
close $file
if {[lsort [dict keys $listed]] ne [lsort $lef_pins]} {
  error "$::env(PINS) lists other pins than the LEF's"
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $listed $name]} {
    continue
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$layer ne [dict get $listed $name]} {
    error "$name is on $layer in the LEF and on [dict get $listed $name] in $::env(PINS)"
  }
}

# OBSTRUCTIONS
# Every layer's obstructions must fill the outline and stay inside it, and none may lie above
# the block's highest layer. Without an outline file the outline is the macro's box.
set outline {}
if {[info exists ::env(OUTLINE)]} {
  set file [open $::env(OUTLINE)]
  foreach line [split [string trim [read $file]] "\n"] {
    lappend outline [list [expr {round([lindex $line 0] * $dbu)}] [expr {round([lindex $line 1] * $dbu)}]]
  }
  close $file
} else {
  set outline [list {0 0} [list 0 [$master getHeight]] [list [$master getWidth] [$master getHeight]] \
    [list [$master getWidth] 0]]
}

proc inside {outline x y} {
  set crossings 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x0 y0
    lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

set outline_area 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  set outline_area [expr {$outline_area + (double($x0) * $y1 - double($x1) * $y0) / 2.0}]
}
set outline_area [expr {abs($outline_area)}]

set top_level [[[[ord::get_db] getTech] findLayer $::env(TOP_LAYER)] getRoutingLevel]
set covered [dict create]
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  set name [$layer getName]
  if {[$layer getRoutingLevel] > $top_level} {
    error "$design has an obstruction on $name, above $::env(TOP_LAYER)"
  }
  set x0 [$obstruction xMin]
  set y0 [$obstruction yMin]
  set x1 [$obstruction xMax]
  set y1 [$obstruction yMax]
  foreach {x y} [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y0 + 1}] \
      [expr {$x0 + 1}] [expr {$y1 - 1}] [expr {$x1 - 1}] [expr {$y1 - 1}]] {
    if {![inside $outline $x $y]} {
      error "$design: obstruction on $name ($x0 $y0 $x1 $y1) leaves the outline"
    }
  }
  foreach corner $outline {
    lassign $corner x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      error "$design: obstruction on $name ($x0 $y0 $x1 $y1) covers a corner of the outline"
    }
  }
  if {![dict exists $covered $name]} {
    dict set covered $name 0.0
  }
  dict set covered $name [expr {[dict get $covered $name] + double($x1 - $x0) * ($y1 - $y0)}]
}
if {[dict size $covered] == 0} {
  error "$design has no obstructions"
}
dict for {name area} $covered {
  if {abs($area - $outline_area) > 1.0} {
    error "$design: obstructions on $name cover [expr {$area / $outline_area * 100}]% of the outline"
  }
}

# LIBERTY
# Every corner's model has exactly the LEF's signal pins.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set models [get_lib_cells */$design]
if {[llength $models] != [llength $::env(LIB_FILES)]} {
  error "found [llength $models] models of $design in [llength $::env(LIB_FILES)] Liberty files"
}
foreach model $models {
  set lib_pins [lmap pin [get_lib_pins -of_objects $model] {get_name $pin}]
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    error "[get_full_name $model] has pins that differ from the LEF's"
  }
}

puts [format "HANDOFF %s: LEF %.3f x %.3f um, %d signal pins as in the pin order, supplies %s, %s" \
  $design $width $height [llength $lef_pins] [join $supplies ", "] \
  "obstructions on [join [dict keys $covered] { }]; [llength $models] Liberty models with the same pins"]
