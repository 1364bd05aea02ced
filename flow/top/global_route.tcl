set_thread_count 4

source [file join [file dirname [info script]] load_corners.tcl]

# Wire estimates from the kit's extraction rules, where the tools' hook gives them
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}
source [file join [file dirname [info script]] .. plane report_stage.tcl]

# CAPACITY
# M2 and M3 carry the pin access of the rows and of the line buffers' pins, so part of them
# is kept back for the detailed router.
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# ROUTE AND REPAIR
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route, before repair"

# TRUNK
# The routes move the partitions and line buffers against the registers by up to 25 ps, so the
# trunk's delay cells are matched again on them, before the repairs and once more after them.
set parasitics global_routing
source [file join [file dirname [info script]] trunk.tcl]
report_trunk "routed"
match_planes
trim_memories
report_trunk "matched"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement

# The repairs moved and added cells, so the nets are routed again.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_trunk "repaired"
match_planes
trim_memories
report_trunk "final"
report_stage "global route"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded

write_db $::env(OUTPUT_DB)
