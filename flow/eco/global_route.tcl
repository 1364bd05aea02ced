set_thread_count 4

source [file join [file dirname [info script]] .. plane load_corners.tcl]
source [file join [file dirname [info script]] .. plane report_stage.tcl]

set block [ord::get_db_block]

foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# TOUCHED NETS
# Each net whose pins changed loses its old wire and is routed again; the others keep theirs.
set handle [open $::env(INPUT_TOUCHED)]
set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] {}]
close $handle
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

global_route -start_incremental
set destroyed 0
foreach name $names {
  if {![dict exists $nets $name]} {
    continue
  }
  set net [dict get $nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
puts "ECO [llength $names] nets touched, $destroyed of them had wires"

estimate_parasitics -global_routing
report_stage "change routed globally"

write_db $::env(OUTPUT_DB)
