set_thread_count 4

source [file join [file dirname [info script]] .. plane load_corners.tcl]
source [file join [file dirname [info script]] .. plane report_stage.tcl]
source $::env(PATCH)

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc read_names {path} {
  set handle [open $path]
  set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] {}]
  close $handle
  return $names
}

set new_names [dict create]
foreach name [read_names $::env(INPUT_NEW_CELLS)] {
  dict set new_names $name 1
}
set touched [dict create]
foreach name [read_names $::env(INPUT_TOUCHED)] {
  dict set touched $name 1
}

# LEGALIZE
# Every cell of the base is locked, so that only the new cells move, and set free again after.
proc legalize {} {
  global block new_names
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [plain [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# PATHS OF THE CHANGE
set ends {}
foreach rewire $patch_rewired {
  lassign $rewire inst_name pin
  lappend ends "[escaped $inst_name]/$pin"
}
foreach flop $patch_flops {
  lappend ends "[escaped [lindex $flop 0]]/D"
}
set end_pins [get_pins $ends]

proc report_change {title} {
  global end_pins
  estimate_parasitics -placement
  report_stage $title
  report_checks -path_delay max -corner slow -to $end_pins -format full_clock_expanded
  report_checks -path_delay min -corner fast -to $end_pins -format full_clock_expanded
  report_checks -path_delay min -corner fast -from $end_pins -format full_clock_expanded
}
report_change "change placed"

# REPAIR ON THE CHANGE
# Only the new cells may be sized and only the new nets buffered: the rest of the base is
# frozen.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set new_nets [dict create]
foreach name $patch_nets {
  dict set new_nets $name 1
}
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [plain [$inst getName]]]} {
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [plain [$net getName]]]} {
    lappend frozen $net
  }
}
foreach object $frozen {
  $object setDoNotTouch 1
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

foreach object $frozen {
  $object setDoNotTouch 0
}

# Cells that the repair added join the new ones, and their nets the touched ones.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_names [plain [$inst getName]] 1
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [plain [[$iterm getNet] getName]] 1
      }
    }
  }
}
puts "ECO repair added $added cells"
legalize
report_change "change repaired"

# Nets of the new and resized cells are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $new_names [plain [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [plain [[$iterm getNet] getName]] 1
      }
    }
  }
}
set handle [open $::env(OUTPUT_TOUCHED) w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $::env(OUTPUT_NEW_CELLS) w]
puts $handle [join [lsort [dict keys $new_names]] "\n"]
close $handle

write_db $::env(OUTPUT_DB)
