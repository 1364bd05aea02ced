set_thread_count 4

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] .. plane report_stage.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold voltage, so the wells and
# implants run unbroken from tap to tap.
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
write_verilog $::env(OUTPUT_VERILOG)

# REPORTS ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(OUTPUT_SPEF)
report_stage "final"
report_macro_clocks
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_clock_skew -corner slow
report_clock_skew -corner fast
report_design_area
