set_thread_count 4

# One corner a session, so that every arc of the model is that corner's own
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The mode's SDC on the built tree and the extracted wires
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

# The model would count a driving cell on the clock port into every arc, so stop if the SDC
# still sets one.
set handle [file tempfile written]
close $handle
write_sdc $written
set file [open $written]
set drivers [regexp -all -inline -line {^set_driving_cell.*$} [read $file]]
close $file
file delete $written
if {[llength $drivers] > 0} {
  error "[llength $drivers] driving cells are set, such as: [lindex $drivers 0]"
}

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] \
  $::env(OUTPUT_LIB)
puts "HANDOFF $::env(LIBRARY_NAME): $::env(MODE) mode, clk_core\
  [format %g [get_property [get_clocks clk_core] period]] ps, no driving cell"
