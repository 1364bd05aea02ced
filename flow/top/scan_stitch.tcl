set_thread_count 4

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. pin_rows.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The repairs below time the scan paths too, so scan enable is left free.
unset_case_analysis [get_ports scan_en]

proc centre {box dbu} {
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates,
# buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {core {} isp {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk_core {dict lappend flops core $inst}
    clk_isp {dict lappend flops isp $inst}
    default {error "scan flop [$inst getName] is clocked by neither clk_core nor clk_isp"}
  }
}
puts [format "SCAN %d flops on clk_core, %d on clk_isp" \
  [llength [dict get $flops core]] [llength [dict get $flops isp]]]

# SYNCHRONIZERS
# The first stage of a two-flop synchronizer may drive nothing but its second stage, so in
# the chain it is always followed by that stage. Second stages are the scan flops whose D
# the first stage's QN reaches, through inverters or buffers at most.
proc second_stages {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 4} {
      lappend found {*}[second_stages [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

set followers [dict create]
foreach inst [concat [dict get $flops core] [dict get $flops isp]] {
  if {[regexp {_sync\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    set stages [second_stages [[$inst findITerm QN] getNet]]
    if {[llength $stages] != 1} {
      error "synchronizer stage [$inst getName] reaches [llength $stages] second stages"
    }
    dict set followers $inst [lindex $stages 0]
  }
}
puts "SCAN [dict size $followers] synchronizer first stages, each followed by its second stage"

# CLOCK GATE GROUPS
# Flops behind one clock gate share their clock down to the gate's own small tree, so a chain
# that steps between them needs little hold repair. Once the chain enters such a group it takes
# all of it before it moves on; a step into another gate's group is timed across two branches.
set gates [dict create]
foreach inst [concat [dict get $flops core] [dict get $flops isp]] {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set gate ""
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
  }
  dict set gates $inst $gate
}

# ORDER BY NEAREST NEIGHBOUR
# From a starting point, the next flop is always the nearest one not yet taken, found in
# buckets of a few microns. A synchronizer's second stage is taken with its first stage.
set bucket 4.0

proc drop_from_bucket {buckets_name key inst} {
  upvar $buckets_name buckets
  set members [dict get $buckets $key]
  set members [lreplace $members [lsearch -exact $members $inst] [lsearch -exact $members $inst]]
  if {[llength $members] == 0} {
    dict unset buckets $key
  } else {
    dict set buckets $key $members
  }
}

proc order_flops {flops followers gates start bucket dbu} {
  set attached [dict values $followers]
  set places {}
  set buckets [dict create]
  set groups [dict create]
  foreach inst $flops {
    if {$inst in $attached} {
      continue
    }
    set place [centre [$inst getBBox] $dbu]
    dict set places $inst $place
    set key [list [expr {int([lindex $place 0] / $bucket)}] [expr {int([lindex $place 1] / $bucket)}]]
    dict lappend buckets $key $inst
    if {[dict get $gates $inst] ne ""} {
      dict lappend groups [dict get $gates $inst] $inst
    }
  }

  set order {}
  lassign $start x y
  set left [dict size $places]
  while {$left > 0} {
    set column [expr {int($x / $bucket)}]
    set row [expr {int($y / $bucket)}]
    set best ""
    set best_distance 1e30
    for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets [list $i $j]]} {
            continue
          }
          foreach inst [dict get $buckets [list $i $j]] {
            lassign [dict get $places $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
              set best $inst
              set best_distance $distance
            }
          }
        }
      }
    }

    set gate [dict get $gates $best]
    set group [list $best]
    if {$gate ne ""} {
      set group [dict get $groups $gate]
      dict unset groups $gate
    }
    set next $best
    while {$next ne ""} {
      lassign [dict get $places $next] x y
      drop_from_bucket buckets [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] $next
      incr left -1
      lappend order $next
      if {[dict exists $followers $next]} {
        lappend order [dict get $followers $next]
      }
      set group [lreplace $group [lsearch -exact $group $next] [lsearch -exact $group $next]]

      set next ""
      set next_distance 1e30
      foreach inst $group {
        lassign [dict get $places $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $next_distance} {
          set next $inst
          set next_distance $distance
        }
      }
    }
  }
  return $order
}

# CHAIN ENDS
# Chains 0 to 3 run from scan_in[i] through the top's own clk_core flops into scan_in[i] of
# u_plane0, which the netlist already joins through the four partitions to scan_out[i].
# Chain 4 runs through the clk_isp flops from scan_in[4] to scan_out[4].
set scan_inputs [bus_bits $block scan_in]
set scan_outputs [bus_bits $block scan_out]
set first_plane [$block findInst u_plane0]
if {$first_plane eq "NULL"} {
  error "no partition u_plane0"
}

proc port_place {block name dbu} {
  return [centre [[lindex [[$block findBTerm $name] getBPins] 0] getBBox] $dbu]
}
proc pin_place {inst pin dbu} {
  return [centre [[$inst findITerm $pin] getBBox] $dbu]
}

# CORE CHAINS
# One path through all clk_core flops from the scan inputs, cut into four pieces of even
# length, so that each chain keeps to one area. A cut never falls between the two stages of
# a synchronizer. Each piece is turned where that shortens the wires to its ends.
set core_start [port_place $block [lindex $scan_inputs 0] $dbu]
set core_order [order_flops [dict get $flops core] $followers $gates $core_start $bucket $dbu]
set core_count [llength $core_order]
set pieces {}
set first 0
for {set chain 0} {$chain < 4} {incr chain} {
  if {$chain == 3} {
    set last $core_count
  } else {
    set base [expr {$first + 2 * round(double($core_count - $first) / (4 - $chain) / 2.0)}]
    set last $base
    for {set try 1} {[dict exists $followers [lindex $core_order [expr {$last - 1}]]]} {incr try} {
      set last [expr {$base + ($try % 2 ? 2 : -2) * (($try + 1) / 2)}]
    }
  }
  lappend pieces [lrange $core_order $first [expr {$last - 1}]]
  set first $last
}

proc wire {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc orient_piece {piece from to followers dbu} {
  set head [centre [[lindex $piece 0] getBBox] $dbu]
  set tail [centre [[lindex $piece end] getBBox] $dbu]
  if {[wire $from $tail] + [wire $head $to] >= [wire $from $head] + [wire $tail $to]} {
    return $piece
  }
  # Turned round, each synchronizer pair must keep its own order.
  set turned {}
  for {set i [expr {[llength $piece] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $piece $i]
    if {$i > 0 && [dict exists $followers [lindex $piece [expr {$i - 1}]]]} {
      lappend turned [lindex $piece [expr {$i - 1}]] $inst
      incr i -1
    } else {
      lappend turned $inst
    }
  }
  return $turned
}

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set from [port_place $block [lindex $scan_inputs $chain] $dbu]
  set to [pin_place $first_plane "scan_in\[$chain\]" $dbu]
  lappend chains [orient_piece [lindex $pieces $chain] $from $to $followers $dbu]
}

# ISP CHAIN
set isp_start [port_place $block [lindex $scan_inputs 4] $dbu]
lappend chains [order_flops [dict get $flops isp] $followers $gates $isp_start $bucket $dbu]

foreach order $chains {
  foreach inst $order {
    if {[dict exists $followers $inst] && [lindex $order [expr {[lsearch -exact $order $inst] + 1}]] ne [dict get $followers $inst]} {
      error "synchronizer stage [$inst getName] is not followed by its second stage"
    }
  }
}

# STITCH
# SI of each flop takes the QN of the one before it. The first flop takes the net that fed
# u_plane0's scan input, whose pin then takes the QN of the last flop. On chain 4 the scan
# output's port buffer, which synthesis tied low, is moved to the QN of the last flop.
proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] [$flop getName]_scan]
    $qn connect $net
  }
  return $net
}

proc stitch {order input_net} {
  set previous $input_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }
  return $previous
}

for {set chain 0} {$chain < 4} {incr chain} {
  set plane_input [$first_plane findITerm "scan_in\[$chain\]"]
  set feed [$plane_input getNet]
  if {$feed eq "NULL"} {
    error "u_plane0/scan_in\[$chain\] is not connected"
  }
  set tail [stitch [lindex $chains $chain] $feed]
  $plane_input disconnect
  $plane_input connect $tail
}

set out_net [[$block findBTerm [lindex $scan_outputs 4]] getNet]
set driver [$out_net getFirstOutput]
if {$driver eq "NULL"} {
  error "[lindex $scan_outputs 4] has no driver to take the chain's end"
}
set buffer_input [[$driver getInst] findITerm A]
set tie_net [$buffer_input getNet]
set isp_port [$block findBTerm [lindex $scan_inputs 4]]
set isp_input [$isp_port getNet]
if {$isp_input eq "NULL"} {
  set isp_input [odb::dbNet_create $block [lindex $scan_inputs 4]]
  $isp_port connect $isp_input
}
set tail [stitch [lindex $chains 4] $isp_input]
$buffer_input disconnect
$buffer_input connect $tail
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  set tie [[$tie_net getFirstOutput] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# CHAIN FILE
# One line a flop: chain, position from the scan input, instance, and the inversion of the
# flop's state against the bit that entered at the scan input. Chains 0 to 3 list the top's
# own segment, which ends at u_plane0's scan input and continues through chain i of each
# partition; chain 4 ends at its scan output.
set chain_file [open $::env(OUTPUT_CHAINS) w]
puts $chain_file "# chain position instance inversion"
for {set chain 0} {$chain < 5} {incr chain} {
  set order [lindex $chains $chain]
  set length [llength $order]
  if {$chain < 4} {
    set end "u_plane0/scan_in\[$chain\]"
  } else {
    set end [lindex $scan_outputs $chain]
  }
  puts $chain_file [format "# chain %d from %s to %s, %d flops, inversion at the output %d" \
    $chain [lindex $scan_inputs $chain] $end $length [expr {$length % 2}]]
  set position 0
  foreach flop $order {
    puts $chain_file "$chain $position [$flop getName] [expr {$position % 2}]"
    incr position
  }
}
close $chain_file

foreach order $chains scan_input $scan_inputs {
  set length 0.0
  set previous {}
  foreach flop $order {
    set here [centre [$flop getBBox] $dbu]
    if {$previous ne {}} {
      set length [expr {$length + [wire $here $previous]}]
    }
    set previous $here
  }
  set crossings 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $gates $from] ne [dict get $gates $to]} {
      incr crossings
    }
  }
  puts [format "SCAN chain from %s: %d flops, %.0f um between flops, %d steps between clock gates" \
    $scan_input [llength $order] $length $crossings]
}

# PORT BUFFERS AND SCAN ENABLE TREE
# Every port that switches meets a buffer first, the scan ports too. The fanout limit, set
# for this repair alone, makes scan enable a buffer tree rather than one net to every flop.
buffer_ports -inputs -outputs
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set scan_en_net [[$block findBTerm scan_en] getNet]
puts "SCAN scan_en port drives [llength [$scan_en_net getITerms]] pins"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUTPUT_DB)
