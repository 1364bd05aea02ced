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

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
set scan_inputs [bus_bits $block scan_in]
set scan_outputs [bus_bits $block scan_out]
set chain_count [llength $scan_inputs]
set flop_count [llength $flops]

# CHAIN LENGTHS
# Every chain gets an even number of flops. Each SDFH flop drives only QN, so a chain of
# even length passes the scan data to its output uninverted.
set lengths {}
set left $flop_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {2 * round(double($left) / ($chain_count - $chain) / 2.0)}]
  if {$chain == $chain_count - 1} {
    set length $left
  }
  lappend lengths $length
  incr left -$length
}
if {$flop_count % 2} {
  puts "SCAN one chain has an odd length, because there are $flop_count flops"
}

# ORDER
# Chain 0 takes the northern band of flops, the last chain the southern one. Each band is
# cut into stripes about eight rows high, an even number of them, walked east on the first
# stripe and west on the next, so that every chain starts and ends near the west edge where
# its ports are.
set stripe_target 2.16
set by_y [lsort -real -decreasing -index 2 $flops]
set first 0
set chains {}
foreach length $lengths {
  set band [lrange $by_y $first [expr {$first + $length - 1}]]
  incr first $length
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set stripes [expr {max(2, 2 * round(($top - $bottom) / $stripe_target / 2.0))}]
  set stripe_height [expr {($top - $bottom) / $stripes + 1e-6}]

  set groups [lrepeat $stripes {}]
  foreach flop $band {
    set stripe [expr {min($stripes - 1, int(($top - [lindex $flop 2]) / $stripe_height))}]
    lset groups $stripe [concat [lindex $groups $stripe] [list $flop]]
  }
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {$stripe % 2 == 0} {
      lappend order {*}[lsort -real -increasing -index 1 [lindex $groups $stripe]]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 [lindex $groups $stripe]]
    }
  }
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# STITCH
# SI of the first flop takes the scan input, SI of every other flop the QN of the flop
# before it. The scan output's port buffer, which synthesis tied low, is moved to the QN
# of the last flop.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous_net [port_net $block [lindex $scan_inputs $chain]]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous_net
    }
  }

  set out_net [port_net $block [lindex $scan_outputs $chain]]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[lindex $scan_outputs $chain] has no driver to take the chain's end"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $previous_net
}

# Tie cells that drove only the scan outputs go
foreach net [lsort -unique $tie_nets] {
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# CHAIN FILE
# One line a flop: chain, position from the scan input, instance, and the inversion of the
# flop's state against the bit that entered at the scan input. A flop holds the value at
# SI, and passes on its inverse, so the inversion alternates along the chain. Names are
# written without the database's escapes, as the netlist's escaped identifiers spell them.
set chain_file [open $::env(OUTPUT_CHAINS) w]
puts $chain_file "# chain position instance inversion"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set length [llength $order]
  puts $chain_file [format "# chain %d from %s to %s, %d flops, inversion at the output %d" \
    $chain [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] $length [expr {$length % 2}]]
  set position 0
  foreach flop $order {
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    incr position
  }
}
close $chain_file

# Wire between the flops of each chain, as the sum of their distances
foreach order $chains scan_input $scan_inputs {
  set length 0.0
  set previous {}
  foreach flop $order {
    set box [$flop getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$previous ne {}} {
      lassign $previous previous_x previous_y
      set length [expr {$length + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
    }
    set previous [list $x $y]
  }
  puts [format "SCAN chain from %s: %d flops, %.0f um between flops" $scan_input [llength $order] $length]
}

# PORT BUFFERS AND SCAN ENABLE TREE
# Every port meets a buffer first, the scan ports too. Design repair builds the enable's
# buffer tree for slew and load.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUTPUT_DB)
