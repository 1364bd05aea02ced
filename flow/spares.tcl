set_thread_count 4

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_R]
  if {$found eq "NULL"} {
    error "no cell ${name}_ASAP7_75t_R"
  }
  return $found
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_um {box} {
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

proc inside {x y box {grow 0.0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}]
}

# NETS
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "no net on scan_en"
}
set clock_nets [dict create]
foreach clock $::env(SPARE_CLOCKS) {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "no net on $clock"
  }
  dict set clock_nets $clock $net
}
set clock_net [dict get $clock_nets [lindex $::env(SPARE_CLOCKS) 0]]

# CLOCK OF A PLACE
# A spare flop takes the free-running clock of the nearest flop, traced back through clock
# gates and buffers to its port, where that port is one of SPARE_CLOCKS.
proc clock_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flop_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {[dict exists $clock_nets $port]} {
      set box [$inst getBBox]
      lappend flop_places [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] $port]
    }
  }
}

proc clock_near {x y} {
  set best {}
  foreach place $::flop_places {
    lassign $place fx fy port
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $port $distance]
    }
  }
  if {$best eq {}} {
    return $::clock_net
  }
  return [dict get $::clock_nets [lindex $best 0]]
}

# SPARES
# Every input of a spare gate is tied by its group's tie cell and its output is left open. A
# spare flop takes the free-running clock and scan enable, its D is tied, and its SI is looped
# to its own QN until the chains are stitched.
set spare_gates {}
set spare_flops {}
set tie_count 0
set tie_nets {}
set forced_clock ""

proc add_tie {name x y} {
  set tie [odb::dbInst_create $::block [master TIELOx1] ${name}_tie]
  $tie setLocation [um $x] [um $y]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_lo]
  [$tie findITerm L] connect $net
  lappend ::tie_nets $net
  $tie setDoNotTouch 1
  incr ::tie_count
  return $net
}

proc add_spare {name cell x y tie_net} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  if {$cell eq "SDFHx1"} {
    if {$::forced_clock ne ""} {
      [$inst findITerm CLK] connect $::forced_clock
    } else {
      [$inst findITerm CLK] connect [clock_near $x $y]
    }
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $::scan_en_net
    set loop [odb::dbNet_create $::block ${name}_scan]
    [$inst findITerm QN] connect $loop
    [$inst findITerm SI] connect $loop
    lappend ::spare_flops $inst
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend ::spare_gates $inst
  }
  return $inst
}

# Cells in a short run of rows around a point, about 2 um wide
proc place_group {names_cells x y tie_name} {
  set tie_net [add_tie $tie_name $x $y]
  set offset 0.0
  set row 0
  foreach {name cell} $names_cells {
    set width [expr {double([[master $cell] getWidth]) / $::dbu}]
    add_spare $name $cell [expr {$x + $offset}] [expr {$y + ($row - 1) * $::row_height}] $tie_net
    set offset [expr {$offset + $width}]
    if {$offset > 2.0} {
      set offset 0.0
      incr row
    }
  }
}

# CLUSTER
# One cell of each menu row; the and-or pairs alternate between plain and inverting cells.
set cluster_fixed {INVx1 INVx3 BUFx2 BUFx4 HB1xp67 NAND2x1 NOR2x1 AND2x2 OR2x2 SDFHx1}
set cluster_pairs {{AO21x1 AOI21x1} {AO22x1 AOI22x1} {OA21x2 OAI21x1} {XOR2x1 XNOR2x1}}
set cluster_size [expr {[llength $cluster_fixed] + [llength $cluster_pairs]}]

# KEEP-OUTS
# Macros with their halos, and the level's own boxes in um
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [box_um [$inst getBBox]]
  }
}

# Each group of macros (by cell name) keeps the spares out of the box around all of it, with
# the channels inside. Each pair of macros (by instance name pattern) that faces across a channel keeps
# them out of the channel's mouths, 8 um each side of the pair's edges.
foreach cell $::env(SPARE_KEEP_OUT_GROUPS) {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend boxes [box_um [$inst getBBox]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no macro $cell for a keep-out"
  }
  lappend keep_out [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
foreach {west east} $::env(SPARE_CHANNEL_PAIRS) {
  set west_inst NULL
  set east_inst NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[string match $west [$inst getName]]} {
        set west_inst $inst
      } elseif {[string match $east [$inst getName]]} {
        set east_inst $inst
      }
    }
  }
  if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
    error "no macro pair $west $east"
  }
  lassign [box_um [$west_inst getBBox]] - y0 x0 y1
  set x1 [lindex [box_um [$east_inst getBBox]] 0]
  foreach edge [list $y0 $y1] {
    lappend keep_out [list $x0 [expr {$edge - 8.0}] $x1 [expr {$edge + 8.0}]]
  }
}
puts "SPARES keep-outs: [llength $keep_out] boxes"

# ROWS
# Row boxes by their index from the core's bottom edge, so that a point is tested against the
# rows beside it only
lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
set row_boxes [dict create]
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  dict lappend row_boxes [expr {int(round(([lindex $box 1] - $cy0) / $row_height))}] $box
}

proc on_row {x y} {
  set index [expr {int(floor(($y - $::cy0) / $::row_height))}]
  foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {![dict exists $::row_boxes $near]} {
      continue
    }
    foreach box [dict get $::row_boxes $near] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 + 0.5 && $x <= $x1 - 0.5 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc free_point {x y} {
  foreach box $::keep_out {
    if {[inside $x $y $box $::env(SPARE_MACRO_CLEARANCE)]} {
      return 0
    }
  }
  return [expr {[on_row $x $y] && [on_row [expr {$x + 2.5}] [expr {$y + 0.6}]] \
    && [on_row $x [expr {$y - 0.6}]]}]
}

# Placed cells before any spare
set logic_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend logic_cells $inst
  }
}
set placed [llength $logic_cells]

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# POOLS
# Each pool is spread evenly over the box of the cells that it serves, as global placement has
# placed them, in groups of about 16 cells with a tie cell each.
foreach pool $::env(SPARE_POOLS) {
  lassign $pool label patterns cells_counts
  set pool_cells {}
  foreach {cell count} $cells_counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend pool_cells $cell
    }
  }
  set served {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend served $inst
        break
      }
    }
  }
  if {[llength $served] == 0} {
    error "no cell matches the targets of pool $label, $patterns"
  }
  set xs [lmap inst $served {expr {double([[$inst getBBox] xCenter]) / $dbu}}]
  set ys [lmap inst $served {expr {double([[$inst getBBox] yCenter]) / $dbu}}]
  set pool_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $pool_box px0 py0 px1 py1
  puts [format "SPARES pool %s of %d cells serves %d cells in x %.1f to %.1f, y %.1f to %.1f, centre %.1f %.1f" \
    $label [llength $pool_cells] [llength $served] $px0 $px1 $py0 $py1 \
    [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  set group_size 16
  set groups [expr {int(ceil(double([llength $pool_cells]) / $group_size))}]
  set columns [expr {max(1, int(round(sqrt($groups * ($px1 - $px0) / max(1.0, $py1 - $py0)))))}]
  set rows [expr {int(ceil(double($groups) / $columns))}]
  set step_x [expr {($px1 - $px0) / $columns}]
  set step_y [expr {($py1 - $py0) / $rows}]
  set number 0
  for {set group 0} {$group < $groups} {incr group} {
    set x [expr {$px0 + ($group % $columns + 0.5) * $step_x - 1.0}]
    set y [expr {$py0 + ($group / $columns + 0.5) * $step_y}]
    set members {}
    foreach cell [lrange $pool_cells [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
      lappend members spare_${label}_$number $cell
      incr number
    }
    place_group $members $x $y spare_${label}_$group
  }
  lappend keep_out $pool_box
}

# SPREAD
# Clusters over the rows, about SPARE_SPREAD_SHARE of the placed cells, at points of one of two
# kinds (SPARE_SPREAD_POINTS). On a grid, the pitch is the largest that still gives enough free
# points, and the extra points are dropped evenly. Over the logic, the points are picked from
# the free points to serve the logic cells, which suits a level whose free area is a few narrow
# strips that a grid steps over.
set clusters [expr {int(round($::env(SPARE_SPREAD_SHARE) * $placed / $cluster_size))}]

proc grid_points {pitch} {
  lassign [list $::cx0 $::cy0 $::cx1 $::cy1] x0 y0 x1 y1
  set points {}
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      set snapped_y [expr {$y0 + round(($y - $y0) / $::row_height) * $::row_height}]
      if {[free_point $x $snapped_y]} {
        lappend points [list $x $snapped_y]
      }
    }
  }
  return $points
}

proc nearest_point {place points} {
  set best {}
  set best_distance Inf
  foreach point $points {
    set gap [distance $place $point]
    if {$gap < $best_distance} {
      set best $point
      set best_distance $gap
    }
  }
  return $best
}

proc nearest_index {place points} {
  set best 0
  set best_distance Inf
  set index 0
  foreach point $points {
    set gap [distance $place $point]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return [list $best $best_distance]
}

set spread_points grid
if {[info exists ::env(SPARE_SPREAD_POINTS)]} {
  set spread_points $::env(SPARE_SPREAD_POINTS)
}
if {$spread_points eq "grid"} {
  set pitch [expr {sqrt(($cx1 - $cx0) * ($cy1 - $cy0) / max(1, $clusters))}]
  set points [grid_points $pitch]
  while {[llength $points] < $clusters && $pitch > 4.0} {
    set pitch [expr {$pitch * 0.97}]
    set points [grid_points $pitch]
  }
  if {[llength $points] < $clusters} {
    error "only [llength $points] free points for $clusters clusters"
  }
  set chosen {}
  for {set index 0} {$index < $clusters} {incr index} {
    lappend chosen [lindex $points [expr {int(floor(double($index) * [llength $points] / $clusters))}]]
  }
  puts [format "SPARES spread: %d clusters of %d cells on a %.1f um grid (%d free points)" \
    $clusters $cluster_size $pitch [llength $points]]
} elseif {$spread_points eq "logic"} {
  # Free points every 1 um along every fourth row
  set points {}
  for {set y $cy0} {$y < $cy1} {set y [expr {$y + 4 * $row_height}]} {
    for {set x [expr {$cx0 + 0.5}]} {$x < $cx1} {set x [expr {$x + 1.0}]} {
      if {[free_point $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] < $clusters} {
    error "only [llength $points] free points for $clusters clusters"
  }
  set cells [lmap inst $logic_cells {centre_um $inst}]

  # Farthest first
  # The first cluster goes to the free point nearest the cell farthest from the cells' median,
  # and each next one to the free point nearest the cell farthest from every cluster so far.
  set middle [list [median [lmap cell $cells {lindex $cell 0}]] [median [lmap cell $cells {lindex $cell 1}]]]
  set target [lindex [lsort -real -decreasing -index 1 \
    [lmap cell $cells {list $cell [distance $cell $middle]}]] 0 0]
  set chosen {}
  set gaps [lmap cell $cells {expr {Inf}}]
  while {[llength $chosen] < $clusters} {
    set point [nearest_point $target $points]
    lappend chosen $point
    set gaps [lmap cell $cells gap $gaps {expr {min($gap, [distance $cell $point])}}]
    set far 0
    set index 0
    foreach gap $gaps {
      if {$gap > [lindex $gaps $far]} {
        set far $index
      }
      incr index
    }
    set target [lindex $cells $far]
  }
  set start_largest [tcl::mathfunc::max {*}$gaps]
  set start_mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]

  # Medians
  # Each cluster then moves to the free point nearest the median of the cells that it serves,
  # until no cluster moves.
  for {set round 1} {$round <= 30} {incr round} {
    set served [dict create]
    foreach cell $cells {
      dict lappend served [lindex [nearest_index $cell $chosen] 0] $cell
    }
    set moved {}
    set index 0
    foreach point $chosen {
      if {[dict exists $served $index]} {
        set group [dict get $served $index]
        set middle [list [median [lmap cell $group {lindex $cell 0}]] [median [lmap cell $group {lindex $cell 1}]]]
        set point [nearest_point $middle $points]
      }
      lappend moved $point
      incr index
    }
    if {$moved eq $chosen} {
      break
    }
    set chosen $moved
  }
  set gaps [lmap cell $cells {lindex [nearest_index $cell $chosen] 1}]
  puts [format "SPARES spread: %d clusters of %d cells at %d free points over the logic, farthest first %.1f um largest and %.1f um mean, after %d rounds of medians %.1f and %.1f um" \
    $clusters $cluster_size [llength $points] $start_largest $start_mean $round \
    [tcl::mathfunc::max {*}$gaps] [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]]
} else {
  error "SPARE_SPREAD_POINTS is $spread_points, not grid or logic"
}

set cluster 0
foreach point $chosen {
  lassign $point x y
  set members {}
  set number 0
  foreach cell $cluster_fixed {
    lappend members spare_${cluster}_$number $cell
    incr number
  }
  foreach pair $cluster_pairs {
    lappend members spare_${cluster}_$number [lindex $pair [expr {$cluster % 2}]]
    incr number
  }
  place_group $members [expr {$x - 1.0}] $y spare_$cluster
  incr cluster
}

# The tie nets are marked once every spare is on them, since a dont_touch net takes no pin.
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Each clock of SPARE_CLOCKS whose flops no cluster stands beside gets one cluster at the free
# point nearest to those flops' middle.
set used_clocks {}
foreach inst $spare_flops {
  lappend used_clocks [[[$inst findITerm CLK] getNet] getName]
}
foreach clock [dict keys $clock_nets] {
  set net [dict get $clock_nets $clock]
  if {$clusters == 0 || [$net getName] in $used_clocks} {
    continue
  }
  set places [lsearch -all -inline -index 2 $flop_places $clock]
  if {[llength $places] == 0} {
    continue
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set my [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set best {}
  for {set ring 0} {$ring <= 60 && $best eq {}} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && $best eq {}} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set x [expr {$mx + $dx}]
        set y [expr {$cy0 + round(($my + $dy - $cy0) / $row_height) * $row_height}]
        if {[free_point $x $y]} {
          set best [list $x $y $ring]
          break
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free point for a spare cluster on $clock"
  }
  lassign $best x y distance
  set members {}
  set number 0
  foreach cell $cluster_fixed {
    lappend members spare_${cluster}_$number $cell
    incr number
  }
  foreach pair $cluster_pairs {
    lappend members spare_${cluster}_$number [lindex $pair [expr {$cluster % 2}]]
    incr number
  }
  set forced_clock $net
  place_group $members [expr {$x - 1.0}] $y spare_$cluster
  set forced_clock ""
  puts [format "SPARES cluster %d for %s at %.1f %.1f, %.1f um from its flops' middle" $cluster $clock $x $y $distance]
  incr cluster
}

# LEGALIZE
# The spares stand where they were put and the whole placement is legalized once.
detailed_placement
check_placement

# DISTANCES
# From every logic cell to the nearest group of spares, taken at its tie cell
set groups {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lappend groups [centre_um $inst]
  }
}

# Each cell takes the region of the first prefix of SPARE_REGIONS that its name starts with.
# Synthesis names most gates by number only, so such a cell takes the region of the nearest
# named cell along its nets. Nets of more than 16 pins are not followed, to keep clocks, resets
# and enables from carrying a region across the level.
set regions {}
set region_of [dict create]
set queue {}
if {[info exists ::env(SPARE_REGIONS)]} {
  set regions [dict keys $::env(SPARE_REGIONS)]
  foreach inst $logic_cells {
    set name [string map {\\ {}} [$inst getName]]
    dict for {region prefixes} $::env(SPARE_REGIONS) {
      foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
          dict set region_of $inst $region
          lappend queue $inst
          break
        }
      }
      if {[dict exists $region_of $inst]} {
        break
      }
    }
  }
}
foreach region $regions {
  if {$region ni [dict values $region_of]} {
    error "no logic cell in region $region, [dict get $::env(SPARE_REGIONS) $region]"
  }
}
set is_logic [dict create]
foreach inst $logic_cells {
  dict set is_logic $inst 1
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set region [dict get $region_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $is_logic $neighbour] && ![dict exists $region_of $neighbour]} {
        dict set region_of $neighbour $region
        lappend queue $neighbour
      }
    }
  }
}

set gaps [dict create]
foreach inst $logic_cells {
  set gap [lindex [nearest_index [centre_um $inst] $groups] 1]
  dict lappend gaps all $gap
  if {[llength $regions] > 0} {
    if {[dict exists $region_of $inst]} {
      dict lappend gaps [dict get $region_of $inst] $gap
    } else {
      dict lappend gaps other $gap
    }
  }
}
foreach region [concat all $regions other] {
  if {[llength $groups] == 0 || ![dict exists $gaps $region]} {
    continue
  }
  set values [dict get $gaps $region]
  puts [format "SPARES distance to the nearest of %d groups, %s: %d logic cells, largest %.1f um, mean %.1f um" \
    [llength $groups] $region [llength $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# REPORT
set area 0.0
set counts [dict create]
foreach inst [concat $spare_gates $spare_flops] {
  set name [[$inst getMaster] getName]
  dict incr counts $name
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
foreach inst $spare_flops {
  dict incr counts "SDFHx1 on [[[$inst findITerm CLK] getNet] getName]"
}
foreach name [lsort [dict keys $counts]] {
  puts [format "SPARES cell %s %d" $name [dict get $counts $name]]
}
puts [format "SPARES %d gates, %d flops, %d tie cells, %.2f um2, against %d placed cells (%.2f%%)" \
  [llength $spare_gates] [llength $spare_flops] $tie_count $area $placed \
  [expr {100.0 * ([llength $spare_gates] + [llength $spare_flops]) / $placed}]]

write_db $::env(OUTPUT_DB)
