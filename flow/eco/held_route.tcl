set_thread_count 4

source [file join [file dirname [info script]] .. plane load_corners.tcl]

set block [ord::get_db_block]

foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# TOUCHED NETS
# Each net whose pins changed loses its old wire and is routed again.
set handle [open $::env(INPUT_TOUCHED)]
set touched [dict create]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $handle

set destroyed 0
foreach net [$block getNets] {
  if {[dict exists $touched [string map {\\ {}} [$net getName]]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO [dict size $touched] nets touched, $destroyed of them had wires"

# HELD NETS
# The router moves the wires of untouched neighbours and clock nets, and neither a FIXED wire
# nor dont_touch stops it. Every other routed net therefore becomes special for the route, with
# a copy of its shapes as special wires, which the router keeps as they are. The net's own
# wire is detached meanwhile, since the router would read it as well, and attached again after.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set clock_held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [string map {\\ {}} [$net getName]]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held [list $net $wire]
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_held
  }
}
puts "ECO [llength $held] nets held, $clock_held of them clock nets"

# ROUTE
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# RELEASE
foreach entry $held {
  lassign $entry net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

write_db $::env(OUTPUT_DB)
