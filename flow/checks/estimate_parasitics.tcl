set_thread_count 4

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PLACEMENT ESTIMATE
# Wires from the placement's Steiner trees, until the routed level's extraction exists
estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
