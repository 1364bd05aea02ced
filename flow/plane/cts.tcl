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
source [file join [file dirname [info script]] report_stage.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

set block [ord::get_db_block]

# CLOCK WIRES
# The tree's upper levels run on M4 and M5. The platform prices clock wire at 51 ohm/um,
# while M5 has 19, so the tree is built with M5's values.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# TREE
# The tree builder gives each SRAM a leaf buffer of its own at the registers' level of the
# tree, so the SRAMs stay on the clock while it is built. Taken off and hung on register
# leaves afterwards, they were clocked up to 75 ps late and took 1.5 to 2.5 times the hold
# buffers.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CLOCK_SKEW) -sink_clustering_size 24

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm clk] getNet]
    set driver [[$net getFirstOutput] getInst]
    puts "CTS [$inst getName] clocked by [$driver getName] ([[$driver getMaster] getName])"
  }
}

# PORT BUDGETS ON THE TREE
# From here the port delays count from the tree's mean arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
report_stage "clock tree, before repair"
repair_design
# Setup is repaired with scan_en at 0, as the partition's timing views are written, because the
# top's sign-off reads the partition's minimum period from those views. Hold is repaired with
# scan_en free, so that the shift paths into the scan inputs are mended too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
# The kit's delay cells are let in for hold repair alone.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage "clock tree"
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -corner slow
report_clock_latency -corner fast

write_db $::env(OUTPUT_DB)
