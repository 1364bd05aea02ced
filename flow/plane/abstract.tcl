set_thread_count 4

# One corner per session, so that every arc of the model is that corner's own
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The SDC is read without its driving cell (SDC_NO_DRIVERS), because the level above times
# the inputs with its own drivers. On the routed partition the tree is built, so the
# clock is propagated and the port delays count from its mean arrival. A placed partition
# gives an early view with an ideal clock.
set routed [expr {[[[ord::get_db_block] findNet clk_core] getWire] ne "NULL"}]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(INPUT_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] \
  $::env(OUTPUT_LIB)

# M1 to M5 are closed over the whole partition; the top routes across it on M6 and M7.
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
