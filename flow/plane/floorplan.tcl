set_thread_count 4

# LIBRARIES AND NETLIST
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design merge_plane
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die is held at its committed size rather than sized from the netlist, so that a netlist
# change moves neither the outline nor the pins. The core stays four rows inside it and must
# hold whole sites and rows.
set site_width 0.054
set row_height 0.270
set margin [expr {4 * $row_height}]
lassign $::env(DIE_SIZE) die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error [format "core side %.3f um is no whole number of %.3f um steps" $length $step]
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "FLOORPLAN die %.3f x %.3f um (held), core %.3f x %.3f um (%.1f um2), netlist_area %.1f um2, starting utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] $netlist_area \
  [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

# MACRO PLACEMENT
proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set tbank0 [find_macro $block *tbank0*]
set tbank1 [find_macro $block *tbank1*]
set sbank0 [find_macro $block *sbank0*]
set sbank1 [find_macro $block *sbank1*]
set wbank0 [find_macro $block *wbank0*]
set wbank1 [find_macro $block *wbank1*]
set bank_height [expr {double([[$sbank0 getMaster] getHeight]) / $dbu}]
set sum_width [expr {double([[$sbank0 getMaster] getWidth]) / $dbu}]
set weight_width [expr {double([[$wbank0 getMaster] getWidth]) / $dbu}]

# Macro origins sit on multiples of 0.048 um in y, the M4 track pitch, so every M4 pin of a
# macro lies on a track, and on the site grid in x. The corner macros stand one row halo in
# from the north and south core edges: that strip holds no rows and is the routing corridor
# by which nets leave the outer mouths of the accumulator channels.
lassign $::env(MACRO_HALO) halo_x halo_y
set track 0.048
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set north_y [expr {floor(($core_top - $halo_y - $bank_height) / $track) * $track}]
set south_y [expr {ceil(($core_bottom + $halo_y) / $track) * $track}]

# Transpose banks on the west edge, pins east toward the row and column engines
put_macro $tbank0 $core_left $north_y MY
put_macro $tbank1 $core_left $south_y MY

# Accumulator block on the east edge: weight bank (pins east) and sum bank (pins west)
# face each other across the channel that holds the read cycle and its registers.
set sum_x [expr {floor(($core_right - $sum_width) / $site_width) * $site_width}]
set channel_right $sum_x
set channel_left [expr {round(($sum_x - $::env(CHANNEL_WIDTH)) / $site_width) * $site_width}]
set weight_x [expr {$channel_left - $weight_width}]
put_macro $sbank0 $sum_x $north_y R0
put_macro $wbank0 $weight_x $north_y MY
put_macro $sbank1 $sum_x $south_y R0
put_macro $wbank1 $weight_x $south_y MY

puts [format "FLOORPLAN accumulator channel x %.3f to %.3f, pair 0 at y %.3f, pair 1 at y %.3f" \
  $channel_left $channel_right $north_y $south_y]

# CHANNEL MOUTHS
# Partial blockages at the two inner mouths thin the logic where the channel nets turn out
# of the channel on M2 to M4.
set mouth_depth 6.0
set pair1_top [expr {$south_y + $bank_height}]
create_blockage -max_density 40 -region [list $channel_left [expr {$pair1_top - $mouth_depth}] \
  $channel_right [expr {$pair1_top + $mouth_depth}]]
create_blockage -max_density 40 -region [list $channel_left [expr {$north_y - $mouth_depth}] \
  $channel_right [expr {$north_y + $mouth_depth}]]

# ROUTING LAYERS
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# TAPS AND KEEP-OUTS
# Rows are cut beside every macro (2 um) and above and below it (8 rows), so that hold
# buffers at the pins have room and no row piece is left without a tap.
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
