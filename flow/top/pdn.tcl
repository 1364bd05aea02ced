set_thread_count 4

read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 straps for the top's own cells, M6 straps that join the
# partitions' M5 supply pins, and M7 straps that take the SoC grid's vias. Each via point feeds
# the partitions' and line buffers' current over a patch of M6 and M7 about 40 um across, so
# both have the layers' widest straps at half the pitch that the top's own cells would need.
# Via cuts between M6 and M7 are spread to 78 nm, as the V6 spacing rule needs.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.5 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 1.8 -offset 0.9 -snap_to_grid \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Their supply pins are M5 straps across the whole block, joined to the M6 straps above.
define_pdn_grid -name partitions -macro -cells merge_plane -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M5 M6}

# LINE BUFFERS
# M4 bars across the macro, joined to the core grid's M5 straps that pass over it
define_pdn_grid -name line_buffers -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_connect -grid line_buffers -layers {M4 M5}

pdngen

write_db $::env(OUTPUT_DB)
