set_thread_count 4

# Setup is repaired at the slow corner and hold at the fast one, in one session.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. plane report_stage.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# TREES
# Each partition's view gives the insertion delay from its clock pin to its registers, and
# the tree builder starts the partition's branch that much earlier than the top's own
# registers. Each line buffer is clocked through a clock gate of its own, which is taken off
# the clock while the tree is built and hung on it afterwards, at a chosen arrival.
set line_buffers {}
set line_buffer_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/clk is not driven by a clock gate"
    }
    lappend line_buffers $inst
    lappend line_buffer_gates $gate
    [$gate findITerm CLK] disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CLOCK_SKEW) -sink_clustering_size 24

# A clock with few registers can be left without a tree, so each clock port must by now
# drive the root of a tree alone.
foreach clock_port {clk_core clk_isp} {
  set loads [llength [[[$block findBTerm $clock_port] getNet] getITerms]]
  puts "CTS $clock_port port drives $loads pins"
  if {$loads > 2} {
    error "$clock_port has no tree: its port drives $loads pins"
  }
}

# PORT BUDGETS ON THE TREE
# From here the port delays count from the tree's mean arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# LINE BUFFER CLOCKS
# The line buffers' inputs need 50 ps of hold, while their paths have over 250 ps of setup
# slack and the read data 200 ps of hold. Each line buffer therefore gets a clock buffer of its
# own ahead of its clock gate, placed beside a driver of the free-running register tree within
# 50 um of the gate. The driver is the latest one whose clock leaves it early enough for the
# line buffer to be clocked SRAM_CLOCK_ADVANCE before the registers' mean at the fast corner,
# counting about 50 ps for the new buffer, the gate and their wires, or else the earliest one.
# The tree's net carries one more short input only, so its registers keep their arrival. That
# saves most of the hold buffers on the line buffer's 266 inputs.
proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Nets of the tree that reach the clk_core port through buffers and pairs of inverters alone,
# the tree builder's clock inverters (CKINVDC) among them
proc free_running {net port} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port && !$inverted}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set mean [mean_clock_arrival clk_core fast]
set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE) - 50.0}]
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![free_running $net clk_core]} {
    continue
  }
  set inst [$driver getInst]
  set arrival [fast_arrival [get_pins "[$inst getName]/Y"]]
  set box [$inst getBBox]
  lappend candidates [list $net [$box xCenter] [$box yCenter] $arrival]
}

foreach inst $line_buffers gate $line_buffer_gates {
  # The gate drives the line buffer's clock pin alone, so it is placed beside that pin. The
  # smallest gate gives a 330 ps edge into the pin's 25 fF at the slow corner, over the 320 ps
  # limit, so it is swapped for the strongest one of its kind.
  set sram_pin_box [[$inst findITerm clk] getBBox]
  $gate setLocation [$sram_pin_box xCenter] [$sram_pin_box yCenter]
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]

  set clock_pin [$gate findITerm CLK]
  set pin_box [$clock_pin getBBox]
  set early {}
  set late {}
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {double(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / $dbu}]
    if {$distance > 50.0} {
      continue
    }
    if {$arrival <= $target} {
      lappend early [list {*}$candidate $distance]
    } else {
      lappend late [list {*}$candidate $distance]
    }
  }
  if {[llength $early] > 0} {
    set best [lindex [lsort -real -decreasing -index 3 $early] 0]
  } elseif {[llength $late] > 0} {
    set best [lindex [lsort -real -increasing -index 3 $late] 0]
  } else {
    error "no net of the clk_core tree has a driver within 50 um of [$gate getName]/CLK"
  }
  lassign $best net x y arrival best_distance
  $clock_pin connect $net
  set pin_name "[$gate getName]/CLK"
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ stem
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_${stem} -net_name clknet_${stem}
  puts [format "CTS %s from %s, %.0f um away" $pin_name [$net getName] $best_distance]
}
detailed_placement
estimate_parasitics -placement
foreach inst $line_buffers {
  set pin_name "[$inst getName]/clk"
  puts [format "CTS %s at %.1f ps at the fast corner, %.1f ps before the registers' mean" \
    $pin_name [fast_arrival [get_pins $pin_name]] [expr {$mean - [fast_arrival [get_pins $pin_name]]}]]
}

report_stage "clock tree, before repair"
report_macro_clocks

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The kit's delay cells are let in for hold repair alone.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage "clock tree"
report_macro_clocks
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -corner slow
report_clock_latency -corner fast

write_db $::env(OUTPUT_DB)
