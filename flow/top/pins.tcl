set_thread_count 4

read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] .. pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEST EDGE
# Ingress, clocks, resets and scan, centred on the channel between the partition rows, which
# the feeds of the north row and the east column cross.
set plane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "merge_plane"} {
    lappend plane_boxes [$inst getBBox]
  }
}
set channel_bottom [tcl::mathfunc::min {*}[lmap box $plane_boxes {$box yMax}]]
set channel_top [tcl::mathfunc::max {*}[lmap box $plane_boxes {$box yMin}]]
set west_centre [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}]
place_pin_row $block west M4 $west_centre {
  scan_in scan_en rst_isp_n rst_core_n clk_isp clk_core
  ingress_tvalid ingress_tlast ingress_tuser ingress_tdata ingress_tready
  scan_out
}

# SOUTH EDGE
# Egress under the overlap-add channel between the line buffer columns, next to the FIFO
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend buffer_boxes [$inst getBBox]
  }
}
set left_edge [tcl::mathfunc::min {*}[lmap box $buffer_boxes {$box xMax}]]
set right_edge [tcl::mathfunc::max {*}[lmap box $buffer_boxes {$box xMin}]]
set south_centre [expr {($left_edge + $right_edge) / 2.0 / $dbu}]
place_pin_row $block south M5 $south_centre {
  egress_tready egress_tvalid egress_tlast egress_tuser egress_tdata
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(OUTPUT_DB)
