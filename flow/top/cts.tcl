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

# Wire estimates from the kit's extraction rules, where the tools' hook gives them
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}
source [file join [file dirname [info script]] .. plane report_stage.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS ON THE TRUNK
# The partitions and the line buffers' clock gates are taken off clk_core while the register
# tree is built. They hang on designed branches of the trunk afterwards.
set planes {}
set line_buffers {}
set line_buffer_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "merge_plane"} {
    lappend planes $inst
    [$inst findITerm clk_core] disconnect
  } elseif {$master eq "fakeram7_256x256"} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/clk is not driven by a clock gate"
    }
    lappend line_buffers $inst
    lappend line_buffer_gates $gate
    [$gate findITerm CLK] disconnect
  }
}
if {[llength $planes] != 4 || [llength $line_buffers] != 4} {
  error "four partitions and four line buffers expected, [llength $planes] and [llength $line_buffers] found"
}

# REGISTER TREES
# The tree builder picks its cells from one library unless told. It took RVT for one placement
# and SLVT for another, which moved the registers' arrival by over 200 ps, so the cells are named.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CLOCK_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -buf_list $::env(CLOCK_CELLS) -root_buf $::env(CLOCK_ROOT_CELL)

foreach clock_port {clk_core clk_isp} {
  set loads [llength [[[$block findBTerm $clock_port] getNet] getITerms]]
  puts "CTS $clock_port port drives $loads pins"
  if {$loads != 1} {
    error "$clock_port has no tree: its port drives $loads pins"
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set parasitics placement
source [file join [file dirname [info script]] trunk.tcl]

# BRANCHES
# A branch is a row of buffers ahead of its pins: each point puts one buffer before all the
# given pins, so that points shared by several pins come first.
proc add_buffers {pins points cell role} {
  foreach point $points {
    insert_cell $pins $point $cell $role
  }
}

# Points along a path of straight legs, every step um, the path's end included
proc path_points {corners step} {
  set points {}
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
    }
  }
  return $points
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

proc pin_um {iterm} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

# TRUNK ROOT
# A strong buffer beside the port drives the register tree, the partitions' branch and the line
# buffers' branch.
set port [$block findBTerm clk_core]
set port_y [lindex [pin_um [lindex [$port getBPins] 0]] 1]
set register_root [lindex [[$port getNet] getITerms] 0]
set register_root_pin "[[$register_root getInst] getName]/[[$register_root getMTerm] getName]"
set root_point [list 3.0 $port_y]
add_buffers [list $register_root_pin] [list $root_point] $::env(TRUNK_CELL) root
set trunk_net [[[[lindex [[$port getNet] getITerms] 0] getInst] findITerm Y] getNet]
foreach plane $planes {
  [$plane findITerm clk_core] connect $trunk_net
}
foreach gate $line_buffer_gates {
  [$gate findITerm CLK] connect $trunk_net
}

# PARTITION BRANCHES
# An H over the 2 x 2 array: a hub in the middle of the channel between the rows, an arm in the
# ingress strip for the west column and one in the channel between the columns for the east
# column, each arm ending halfway between its two clock pins on the partitions' west edges. The
# arms drive the pins without more buffers, so that wire, which is as slow at FF as at SS, takes
# a larger share of the branch, as it does in the partition's own tree.
set plane_boxes [lmap plane $planes {box_um $plane}]
set west_edge [tcl::mathfunc::min {*}[lmap box $plane_boxes {lindex $box 0}]]
set rows_split [lsort -real -unique [lmap box $plane_boxes {lindex $box 1}]]
set channel_y [expr {([tcl::mathfunc::min {*}[lmap box $plane_boxes {expr {[lindex $box 1] > [lindex $rows_split 0] ? [lindex $box 1] : 1e9}}]] + \
  [tcl::mathfunc::max {*}[lmap box $plane_boxes {expr {[lindex $box 1] == [lindex $rows_split 0] ? [lindex $box 3] : -1e9}}]]) / 2.0}]
set column_split [lsort -real -unique [lmap box $plane_boxes {lindex $box 0}]]
set west_arm_x [expr {$west_edge / 2.0}]
set east_arm_x [expr {([lindex $column_split 1] + [tcl::mathfunc::max {*}[lmap box $plane_boxes {expr {[lindex $box 0] == $west_edge ? [lindex $box 2] : -1e9}}]]) / 2.0}]
set hub [list [expr {($west_arm_x + $east_arm_x) / 2.0}] $channel_y]
puts [format "TRUNK hub at %.1f %.1f, arms at x %.1f and %.1f" {*}$hub $west_arm_x $east_arm_x]

set plane_pins [lmap plane $planes {string cat [$plane getName] /clk_core}]
add_buffers $plane_pins [path_points [list $root_point [list [lindex $root_point 0] $channel_y] $hub] $::env(TRUNK_STEP)] \
  $::env(TRUNK_CELL) plane
foreach arm_x [list $west_arm_x $east_arm_x] {
  set arm_planes [lmap plane $planes {expr {[lindex [box_um $plane] 0] < $arm_x + 20.0 && [lindex [box_um $plane] 0] > $arm_x - 20.0 ? $plane : [continue]}}]
  set arm_pins [lmap plane $arm_planes {string cat [$plane getName] /clk_core}]
  set pin_ys [lmap plane $arm_planes {lindex [pin_um [$plane findITerm clk_core]] 1}]
  set arm_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
  add_buffers $arm_pins [path_points [list $hub [list $arm_x $channel_y] [list $arm_x $arm_y]] $::env(TRUNK_STEP)] \
    $::env(TRUNK_CELL) plane
}
detailed_placement
estimate_parasitics -placement
report_trunk "partition branches"

# LINE BUFFER BRANCH
# The line buffers' inputs need 50 ps of hold while their paths have over 250 ps of setup slack,
# so each line buffer is clocked SRAM_CLOCK_ADVANCE before the registers' mean at the fast corner.
# The branch runs along the channel between the partition rows and across the line buffers to a
# hub amid their clock pins, and each gate then gets the delay cells that bring it to the target.
# It is built ahead of the match, since the gates' wires load the trunk's root until then.
set gate_pins {}
foreach inst $line_buffers gate $line_buffer_gates {
  # The smallest gate gives a 330 ps edge into the line buffer's 25 fF at the slow corner, over
  # the 320 ps limit, so the strongest one of its kind stands beside the pin.
  lassign [pin_um [$inst findITerm clk]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  lappend gate_pins "[$gate getName]/CLK"
}
set memory_pins [lmap inst $line_buffers {pin_um [$inst findITerm clk]}]
set memory_hub [list [expr {[::tcl::mathop::+ {*}[lmap point $memory_pins {lindex $point 0}]] / 4.0}] \
  [expr {[::tcl::mathop::+ {*}[lmap point $memory_pins {lindex $point 1}]] / 4.0}]]
set gap_x [expr {([tcl::mathfunc::max {*}[lmap box $plane_boxes {lindex $box 2}]] + \
  [tcl::mathfunc::min {*}[lmap inst $line_buffers {lindex [box_um $inst] 0}]]) / 2.0}]
add_buffers $gate_pins [path_points [list $root_point [list [lindex $root_point 0] $channel_y] \
  [list $gap_x $channel_y] $memory_hub] $::env(TRUNK_STEP)] $::env(TRUNK_CELL) memory
detailed_placement
estimate_parasitics -placement
report_trunk "line buffer branch"

# MATCH
match_planes
trim_memories
detailed_placement
estimate_parasitics -placement
report_trunk "matched"

report_stage "clock tree, before repair"
report_macro_clocks

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The kit's delay cells are let in for hold repair alone.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage "clock tree"
report_trunk "repaired"
report_macro_clocks
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -corner slow
report_clock_latency -corner fast

write_db $::env(OUTPUT_DB)
