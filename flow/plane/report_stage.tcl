# Slack at both corners, limits, area and the share of SLVT cells, in one block of the log
proc report_stage {title} {
  set setup [worst_slack -max -corner slow]
  set setup_total [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  puts [format "STAGE %s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    $title $setup $setup_total $hold $hold_slow]

  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "STAGE %s: %d cells, %.1f um2 of cells, SLVT %.1f%%" $title $cells $area \
    [expr {100.0 * $slvt / $cells}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
