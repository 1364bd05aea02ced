set_thread_count 4

# DESIGN
# Both levels are linked from Liberty and their netlists, with the partitions' hierarchy kept so
# that paths across their pins can be named.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_MODULE)

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITION_INSTANCES) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(MODE)
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The partitions' SRAMs have a typical view only. Their own level's constraints give them the
# 10% derate, and the top's constraints do not name them, so it is set here.
set sram_cells [get_lib_cells $::env(TYPICAL_ONLY_CELLS)]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLACK
set reports $::env(REPORT_DIR)
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2

# PATHS ACROSS THE PARTITION BOUNDARY
set boundary {}
foreach instance $::env(PARTITION_INSTANCES) {
  set boundary [concat $boundary [get_pins $instance/*]]
}
set count $::env(PATH_COUNT)
report_checks -through $boundary -path_delay max -group_path_count $count -sort_by_slack -format json > $reports/boundary_setup.json
report_checks -through $boundary -path_delay min -group_path_count $count -sort_by_slack -format json > $reports/boundary_hold.json
report_checks -through $boundary -path_delay max -sort_by_slack -fields {capacitance slew fanout} > $reports/boundary_setup.txt
report_checks -through $boundary -path_delay min -sort_by_slack -fields {capacitance slew fanout} > $reports/boundary_hold.txt

# WORST PATHS
report_checks -path_delay max -group_path_count $count -sort_by_slack -format json > $reports/setup.json
report_checks -path_delay min -group_path_count $count -sort_by_slack -format json > $reports/hold.json
report_checks -path_delay max -sort_by_slack > $reports/worst_setup.txt
report_checks -path_delay min -sort_by_slack > $reports/worst_hold.txt
