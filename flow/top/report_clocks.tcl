# Clock arrival at the partitions' and line buffers' clock pins at both corners, beside the
# latency of the top's own registers and of the partitions' registers behind their pins
proc report_macro_clocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk clk_core}} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach corner {slow fast} {
          puts "CLOCK PIN $pin ($corner)"
          report_arrival -scene $corner -digits 1 [get_pins $pin]
        }
        break
      }
    }
  }
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1 -include_internal_latency
  }
}
