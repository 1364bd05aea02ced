set_thread_count 4

read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 as the cells' rails run, an M4 and M5 ring in the core margin, and
# vertical M5 straps that are the partition's supply pins for the top level's M6 straps.
# M4 straps inside the core would lie along the rails and block their via stacks to M5,
# so M4 carries only the ring's horizontal sides.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets 0.084
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.376 -offset 1.5 -snap_to_grid \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# MACRO GRID
# The SRAMs' supply pins are M4 bars across the whole macro, joined to the M5 straps above.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUTPUT_DB)
