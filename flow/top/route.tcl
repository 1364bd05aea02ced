set_thread_count 4

source [file join [file dirname [info script]] load_corners.tcl]

# DETAILED ROUTE
# Signals route on M2 to M7, with M1 only inside the cells' pins. Over the partitions only M6
# and M7 are open, between the top's own supply straps.
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ASAP7's technology LEF has no antenna rules, so this only confirms that none are broken.
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

write_db $::env(OUTPUT_DB)
