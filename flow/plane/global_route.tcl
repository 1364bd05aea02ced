set_thread_count 4

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

# CAPACITY
# M2 and M3 carry the pin access of the dense rows, so part of them is kept back for the
# detailed router.
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# ROUTE AND REPAIR
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route, before repair"

repair_design
# Setup is repaired with scan_en at 0, as the partition's timing views are written, because the
# top's sign-off reads the partition's minimum period from those views. Hold is repaired with
# scan_en free, so that the shift paths into the scan inputs are mended too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement

# The repairs moved and added cells, so the nets are routed again.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

write_db $::env(OUTPUT_DB)
