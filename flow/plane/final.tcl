set_thread_count 4

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

# FILL
# Every gap in the rows gets a filler, so the wells and implants run unbroken from tap to tap.
# Decap cells are left out, because their metal could break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# The database and the DEF are written before extraction, which would drop the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# The netlist leaves out the fillers and taps, which have no logic.
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $::env(OUTPUT_VERILOG)

# EXTRACTION
# The SPEF is a hand-off view, and the timing views of the partition are written from it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)

# REPORTS ON EXTRACTED WIRES
report_stage "final"
set_case_analysis 0 [get_ports scan_en]
report_stage "final, scan_en at 0"
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_clock_skew -corner slow
report_clock_skew -corner fast
report_design_area
