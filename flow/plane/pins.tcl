set_thread_count 4

read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] .. pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] yMax]) / $dbu / 2.0}]

# WEST EDGE
# Between the transpose banks, in the order of the top level's ingress strip
place_pin_row $block west M4 $middle {
  scan_in scan_en rst_core_n clk_core
  feed_valid feed_tile_start feed_frame_start feed_last_tile feed_reject feed_sample feed_ready
  cfg_frames cfg_power scan_out
}

# EAST EDGE
# Between the two sum banks, facing the line buffers and the egress at the top level
place_pin_row $block east M4 $middle {
  merged_ready merged_valid merged_tile_start merged_last_tile merged_sample
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(OUTPUT_DB)
