set_thread_count 4

# LIBRARIES AND NETLIST
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design merge_engine
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_size {db name} {
  set master [$db findMaster $name]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Partitions and line buffers sit on the M4 and M5 track grid (0.048 um), so that their pins
# meet the top's tracks.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set track 0.048

# OUTLINE
# From west to east: the ingress strip, the 2 x 2 partition array, a gap, and the line buffer
# block with its overlap-add channel. The line buffers and the egress logic below them stand
# under the notch for the ISP statistics block at the north-east corner. The die and the notch
# are held at their committed corners, and the macros placed by the settings must fit them.
lassign [master_size $db merge_plane] plane_width plane_height
lassign [master_size $db fakeram7_256x256] buffer_width buffer_height
set margin [expr {4 * 0.27}]
set plane_channel $::env(PLANE_CHANNEL)
set ingress_width $::env(INGRESS_WIDTH)
set array_gap $::env(ARRAY_GAP)
set buffer_channel $::env(BUFFER_CHANNEL)
set egress_height $::env(EGRESS_HEIGHT)
set notch_clearance $::env(NOTCH_CLEARANCE)

set array_x [snap_up [expr {$margin + $ingress_width}] $track]
set array_y [snap_up $margin $track]
set east_column_x [snap_down [expr {$array_x + $plane_width + $plane_channel}] $track]
set north_row_y [snap_down [expr {$array_y + $plane_height + $plane_channel}] $track]
set array_east [expr {$east_column_x + $plane_width}]
set array_north [expr {$north_row_y + $plane_height}]

# The two rows of line buffers stand one row halo apart.
lassign $::env(MACRO_HALO) halo_x halo_y
set buffer_left_x [snap_up [expr {$array_east + $array_gap}] $track]
set buffer_right_x [snap_up [expr {$buffer_left_x + $buffer_width + $buffer_channel}] $track]
set buffer_south_y [snap_up [expr {$margin + $egress_height}] $track]
set buffer_north_y [snap_up [expr {$buffer_south_y + $buffer_height + $halo_y}] $track]

lassign $::env(DIE_SIZE) die_width die_height
lassign $::env(NOTCH_CORNER) notch_x notch_y

# The die is a rectilinear polygon, so the notch holds no rows, cells, pins or wires.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]
puts [format "FLOORPLAN die %.3f x %.3f um, notch %.3f x %.3f um (%.0f%% of width, %.0f%% of height)" \
  $die_width $die_height $notch_width $notch_height \
  [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}]]

# PARTITIONS
# Plane 0 south-west, plane 1 north-west, plane 2 south-east, plane 3 north-east, all R0
set plane_places [dict create \
  0 [list $array_x $array_y] \
  1 [list $array_x $north_row_y] \
  2 [list $east_column_x $array_y] \
  3 [list $east_column_x $north_row_y]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "merge_plane"} {
    continue
  }
  if {![regexp {plane[^0-9]*([0-3])} [$inst getName] -> plane]} {
    error "partition [$inst getName] has no plane number"
  }
  place_macro -macro_name [$inst getName] -location [dict get $plane_places $plane] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "expected four partitions, found $placed"
}

# LINE BUFFERS
# Each plane's buffer sits in the column of its partition (planes 0 and 1 left, 2 and 3 right)
# and in its row. The left column is mirrored so that both columns' pins face the channel.
set buffer_places [dict create \
  0 [list $buffer_left_x $buffer_south_y MY] \
  1 [list $buffer_left_x $buffer_north_y MY] \
  2 [list $buffer_right_x $buffer_south_y R0] \
  3 [list $buffer_right_x $buffer_north_y R0]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  if {![regexp {([0-3])} [$inst getName] -> plane]} {
    error "line buffer [$inst getName] has no plane number"
  }
  lassign [dict get $buffer_places $plane] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "expected four line buffers, found $placed"
}

puts [format "FLOORPLAN partitions at x %.3f and %.3f, y %.3f and %.3f; line buffers at x %.3f and %.3f, y %.3f and %.3f" \
  $array_x $east_column_x $array_y $north_row_y $buffer_left_x $buffer_right_x $buffer_south_y $buffer_north_y]

# FIT
# Every macro stands inside the core, and one that reaches under the notch stays at least the
# notch clearance below it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set inside [expr {$x0 >= $margin - 1e-6 && $y0 >= $margin - 1e-6 && \
    $x1 <= $die_width - $margin + 1e-6 && $y1 <= $die_height - $margin + 1e-6}]
  set under_notch [expr {$x1 > $notch_x - $margin + 1e-6}]
  if {!$inside || ($under_notch && $y1 > $notch_y - $notch_clearance + 1e-6)} {
    error [format "%s (%.3f %.3f %.3f %.3f) does not fit the held outline" [$inst getName] $x0 $y0 $x1 $y1]
  }
}

# KEEP-OUTS
# The partition channels carry the feeds to the east column, the clock and the buffers of
# long wires; partial blockages keep the top's own logic in the ingress strip and beside the
# line buffers. They are removed after global placement.
create_blockage -max_density 20 -region [list [expr {$array_x + $plane_width}] $array_y \
  $east_column_x $array_north]
create_blockage -max_density 20 -region [list $array_x [expr {$array_y + $plane_height}] \
  $array_east $north_row_y]

# ROUTING LAYERS
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# TAPS
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
