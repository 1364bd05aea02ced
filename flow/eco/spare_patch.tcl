set_thread_count 4

read_db $::env(INPUT_DB)
source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# The database escapes brackets in names, the netlists do not.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set touched [dict create]
set cell_count_before [llength [$block getInsts]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# TIE CELLS
# The spares' tie cells hold their free inputs. The base has only TIELO ties, but a TIEHI
# among the spares would serve the substitutes that tie an input high.
set ties {}
set high_ties {}
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match TIELO* $master_name]} {
    set net [[$inst findITerm L] getNet]
    lappend ties [list $net {*}[centre $inst]]
  } elseif {[string match TIEHI* $master_name]} {
    set net [[$inst findITerm H] getNet]
    lappend high_ties [list $net {*}[centre $inst]]
  } else {
    continue
  }
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] 1
  }
}

# FREE SPARES
# A spare is free while every signal input is on a tie net and, for a gate, its output is
# open. Tie cells themselves are not spares.
proc on_tie {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [dict exists $::tie_nets [$net getName]]}]
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match TIE* $master_name]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match SDFH* $master_name]} {
      if {[[$iterm getMTerm] getName] eq "D" && ![on_tie $iterm]} {
        set is_free 0
      }
    } elseif {[$iterm isInputSignal] && ![on_tie $iterm]} {
      set is_free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $master_name $inst
  }
}
dict for {master_name spares} $free {
  puts "ECO free spares $master_name [llength $spares]"
}

# Spares and tie nets are dont_touch in the base, which bars any new pin on them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach tie [concat $ties $high_ties] {
  [lindex $tie 0] setDoNotTouch 0
}

proc nearest_tie {x y {ties {}}} {
  if {$ties eq {}} {
    set ties $::ties
  }
  set best {}
  foreach tie $ties {
    lassign $tie net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# NEW NETS
foreach net_name $patch_nets {
  if {[dict exists $nets $net_name]} {
    error "new net $net_name is already in the base"
  }
  dict set nets $net_name [odb::dbNet_create $block [escaped $net_name]]
}

# IDEAL PLACES
# Each new cell's ideal place is the mean place of what it connects to: the drivers of its
# inputs and the loads of its outputs, with new cells among them moving over a few rounds.
set connections_of [dict create]
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  dict lappend connections_of $inst_name [list $pin $net_name]
}
set rewired_to [dict create]
foreach rewire $patch_rewired {
  lassign $rewire inst_name pin old_name net_name
  dict lappend rewired_to $net_name [dict get $instances $inst_name]
}
set cell_of_net [dict create]
foreach cell $patch_cells {
  lassign $cell name master_name
  foreach connection [dict get $connections_of $name] {
    lassign $connection pin net_name
    dict lappend cell_of_net $net_name $name
  }
}

proc base_pins {net_name} {
  # Places of the base's cells and ports on a net
  set found {}
  if {[dict exists $::nets $net_name]} {
    set net [dict get $::nets $net_name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]]} {
        lappend found [centre $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {[dict exists $::rewired_to $net_name]} {
    foreach inst [dict get $::rewired_to $net_name] {
      lappend found [centre $inst]
    }
  }
  return $found
}

set place [dict create]
set base_points [dict create]
foreach cell $patch_cells {
  set name [lindex $cell 0]
  set points {}
  foreach connection [dict get $connections_of $name] {
    lappend points {*}[base_pins [lindex $connection 1]]
  }
  dict set base_points $name $points
}
set all_points {}
dict for {name points} $base_points {
  lappend all_points {*}$points
}
set middle [list [expr {[tcl::mathop::+ 0 {*}[lmap p $all_points {lindex $p 0}]] / max(1, [llength $all_points])}] \
  [expr {[tcl::mathop::+ 0 {*}[lmap p $all_points {lindex $p 1}]] / max(1, [llength $all_points])}]]
foreach cell $patch_cells {
  dict set place [lindex $cell 0] $middle
}
for {set round 0} {$round < 40} {incr round} {
  foreach cell $patch_cells {
    set name [lindex $cell 0]
    set points [dict get $base_points $name]
    foreach connection [dict get $connections_of $name] {
      foreach other [dict get $cell_of_net [lindex $connection 1]] {
        if {$other ne $name} {
          lappend points [dict get $place $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
  }
}

# SUBSTITUTES
# Spares of another kind that can stand in for a cell, with inputs joined or tied, from
# ECO_SUBSTITUTES (flow/eco/substitutes.txt). None are read when it is empty.
set substitutes [dict create]
if {[info exists ::env(ECO_SUBSTITUTES)] && $::env(ECO_SUBSTITUTES) ne ""} {
  set handle [open $::env(ECO_SUBSTITUTES)]
  foreach line [split [read $handle] "\n"] {
    set words [string trim [lindex [split $line #] 0]]
    if {$words eq ""} {
      continue
    }
    set pins [dict create]
    foreach word [lrange $words 2 end] {
      if {![regexp {^(\w+)=(\w+)$} $word -> spare_pin source]} {
        error "unparsed substitute: $line"
      }
      dict set pins $spare_pin $source
    }
    dict lappend substitutes [lindex $words 0] [list [lindex $words 1] $pins]
  }
  close $handle
}

# At most so many spares of a kind may be used (ECO_SPARE_CAPS, kind and count), which only
# the substitution case sets.
set caps [dict create]
if {[info exists ::env(ECO_SPARE_CAPS)]} {
  foreach {kind count} $::env(ECO_SPARE_CAPS) {
    dict set caps $kind $count
  }
}

proc kind_of {master_name} {
  regexp {^(.*?)(_ASAP7_75t_\w+)?$} $master_name -> kind
  return $kind
}

proc nearest_free {master_name x y} {
  if {![dict exists $::free $master_name]} {
    return {}
  }
  set kind [kind_of $master_name]
  set count [expr {[dict exists $::used $master_name] ? [dict get $::used $master_name] : 0}]
  if {[dict exists $::caps $kind] && $count >= [dict get $::caps $kind]} {
    return {}
  }
  set best {}
  set index 0
  foreach spare [dict get $::free $master_name] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $index $distance]
    }
    incr index
  }
  return $best
}

# SPARES FOR THE NEW CELLS
# Each new cell takes the nearest free spare of its cell within ECO_SPARE_BOUND um of its
# ideal place, and where there is none, the nearest substitute within the bound. A new flop
# takes a free spare flop, which keeps its clock, scan enable and place in the chain. The
# cells whose ideal places are furthest from the middle of the change choose first, since
# they have the fewest spares near them.
set bound [expr {$::env(ECO_SPARE_BOUND) * $dbu}]
set order [lsort -real -decreasing -index 1 [lmap cell $patch_cells {
  lassign [dict get $place [lindex $cell 0]] x y
  list $cell [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
}]]
set spare_for [dict create]
set pins_of [dict create]
set master_of [dict create]
set used [dict create]
set distances {}
set substituted 0
foreach entry $order {
  lassign [lindex $entry 0] name master_name
  if {[string match TIE* $master_name]} {
    error "the patch ties $name to a constant, which this stage does not map onto spares"
  } elseif {[string match SDFH* $master_name]} {
    set master_name SDFHx1_ASAP7_75t_R
  }
  dict set master_of $name $master_name
  lassign [dict get $place $name] x y

  set choice {}
  set own [nearest_free $master_name $x $y]
  if {$own ne {} && [lindex $own 1] <= $bound} {
    set choice [list $master_name {*}$own {}]
  } elseif {[dict exists $substitutes [kind_of $master_name]]} {
    set suffix [string range $master_name [string length [kind_of $master_name]] end]
    foreach substitute [dict get $substitutes [kind_of $master_name]] {
      lassign $substitute spare_kind pins
      if {"1" in [dict values $pins] && $high_ties eq {}} {
        continue
      }
      set found [nearest_free $spare_kind$suffix $x $y]
      if {$found ne {} && [lindex $found 1] <= $bound && ($choice eq {} || [lindex $found 1] < [lindex $choice 2])} {
        set choice [list $spare_kind$suffix {*}$found $pins]
      }
    }
  }
  if {$choice eq {}} {
    set reason [expr {[dict size $substitutes] > 0 ? ", and no substitute is free within it" : ""}]
    if {$own eq {}} {
      error "no free spare $master_name is left for $name$reason"
    }
    error [format "the nearest free %s for %s is %.1f um away, over the bound of %s um%s" \
      $master_name $name [expr {[lindex $own 1] / $dbu}] $::env(ECO_SPARE_BOUND) $reason]
  }

  lassign $choice spare_master index distance pins
  set spare [lindex [dict get $free $spare_master] $index]
  dict set free $spare_master [lreplace [dict get $free $spare_master] $index $index]
  dict set spare_for $name $spare
  dict set pins_of $name $pins
  dict incr used $spare_master
  lappend distances [expr {$distance / $dbu}]
  if {$pins eq {}} {
    puts [format "ECO %s as %s (%s), %.1f um from its ideal place" $name [plain [$spare getName]] \
      $spare_master [expr {$distance / $dbu}]]
  } else {
    incr substituted
    puts [format "ECO substitute %s %s as %s %s (%s), %.1f um from its ideal place" $name $master_name \
      [plain [$spare getName]] $spare_master [join [lmap {pin source} $pins {string cat $pin = $source}]] \
      [expr {$distance / $dbu}]]
  }
}

# CONNECTIONS OF THE USED SPARES
# A used gate's inputs leave their tie net. A used flop's QN net already feeds the next flop of
# its chain, so the new logic joins that net, and the new register's own net goes.
foreach cell $patch_cells {
  lassign $cell name master_name
  set spare [dict get $spare_for $name]
  if {[string match SDFH* $master_name]} {
    foreach connection [dict get $connections_of $name] {
      lassign $connection pin net_name
      if {$pin eq "QN"} {
        set chain_net [[$spare findITerm QN] getNet]
        set made [dict get $nets $net_name]
        odb::dbNet_destroy $made
        dict set nets $net_name $chain_net
        dict set touched [plain [$chain_net getName]] 1
      }
    }
  }
}
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set spare [dict get $spare_for $inst_name]
  set master_name [[$spare getMaster] getName]
  if {[string match SDFH* $master_name] && $pin eq "QN"} {
    continue
  }

  # A substitute's inputs take the pins that its line names, the output keeps its name.
  set spare_pins [list $pin]
  set pins [dict get $pins_of $inst_name]
  set mterm [[$db findMaster [dict get $master_of $inst_name]] findMTerm $pin]
  if {$pins ne {} && $mterm ne "NULL" && [$mterm getIoType] eq "INPUT"} {
    set spare_pins [dict keys [dict filter $pins value $pin]]
  }
  if {$spare_pins eq {}} {
    error "no input of [$spare getName] stands for $pin of $inst_name"
  }

  foreach spare_pin $spare_pins {
    set iterm [$spare findITerm $spare_pin]
    if {$iterm eq "NULL"} {
      error "[$spare getName] has no pin $spare_pin for $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [plain [$old getName]] 1
      $iterm disconnect
    }
    $iterm connect [dict get $nets $net_name]
    dict set touched $net_name 1
  }
}

# Inputs that a substitute ties low stay on their cluster's tie net. Those tied high go to
# the nearest high tie.
dict for {inst_name pins} $pins_of {
  set spare [dict get $spare_for $inst_name]
  dict for {spare_pin source} $pins {
    set iterm [$spare findITerm $spare_pin]
    if {$source eq "0" && [lsearch -exact -index 0 $ties [$iterm getNet]] < 0} {
      error "[$spare getName]/$spare_pin is not on a low tie net"
    } elseif {$source eq "1"} {
      set tie_net [nearest_tie {*}[centre $spare] $high_ties]
      dict set touched [plain [[$iterm getNet] getName]] 1
      $iterm disconnect
      $iterm connect $tie_net
      dict set touched [plain [$tie_net getName]] 1
    }
  }
}

# DELAY BUFFERS KEPT
# Where an endpoint's old net comes from a buffer or delay cell that the patch would drop, and
# that buffer drives the endpoint alone, the buffer's input takes the new cone in its place,
# so the hold delay that the base's repair put there stays in the path.
set kept 0
set rewires {}
foreach rewire $patch_rewired {
  lassign $rewire inst_name pin old_name net_name
  while {[dict exists $nets $old_name]} {
    set old [dict get $nets $old_name]
    set driver [$old getFirstOutput]
    if {$driver eq "NULL" || [llength [$old getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    set buffer_name [plain [$buffer getName]]
    if {![regexp {^(HB\d|BUF)} [[$buffer getMaster] getName]] || $buffer_name ni $patch_removed} {
      break
    }
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set patch_removed [lsearch -all -inline -not -exact $patch_removed $buffer_name]
    set inst_name $buffer_name
    set pin [[$input getMTerm] getName]
    set old_name [plain [[$input getNet] getName]]
    incr kept
  }
  lappend rewires [list $inst_name $pin $old_name $net_name]
}
puts "ECO $kept delay buffers kept in the new paths"

# REWIRED ENDPOINTS
# Each changed register input, clock gate enable or SRAM pin leaves its old net for the
# new cone's output.
foreach rewire $rewires {
  lassign $rewire inst_name pin old_name net_name
  if {$inst_name eq ""} {
    error "output port $pin changes, which the partition's frozen pins do not allow"
  }
  set iterm [[dict get $instances $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [plain [$old getName]] ne $old_name} {
    error "$inst_name/$pin is not on $old_name in the base"
  }
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  dict set touched $old_name 1
  dict set touched [plain [[dict get $nets $net_name] getName]] 1
}

# REPLACED CELLS
# The old cones' cells that now drive nothing stay in place: their outputs are left open and
# their inputs go to the nearest tie net. Nets left with no pin go.
set replaced 0
set emptied {}
foreach inst_name $patch_removed {
  set inst [dict get $instances $inst_name]
  lassign [centre $inst] x y
  set tie_net [nearest_tie $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [lsearch -exact $patch_removed [plain [[$load getInst] getName]]] < 0} {
          error "$inst_name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      $iterm disconnect
    } else {
      $iterm disconnect
      $iterm connect $tie_net
      dict set touched [plain [$tie_net getName]] 1
    }
    lappend emptied $net
  }
  incr replaced
}
foreach net [lsort -unique $emptied] {
  set name [plain [$net getName]]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset nets $name
    dict unset touched $name
  } else {
    dict set touched $name 1
  }
}

# CHECKS
# The patch may change no cell, place or size.
if {[llength [$block getInsts]] != $cell_count_before} {
  error "the cell count changed from $cell_count_before to [llength [$block getInsts]]"
}
foreach name [dict keys $touched] {
  if {![dict exists $nets $name]} {
    dict unset touched $name
  }
}

# REPORT
dict for {master_name count} $used {
  puts "ECO spares used $master_name $count"
}
set total [llength $distances]
puts [format "ECO %d spares used, %.1f um from their ideal places on average and %.1f um at most; %d replaced cells tied off" \
  $total [expr {[tcl::mathop::+ 0 {*}$distances] / max(1, $total)}] [tcl::mathfunc::max 0 {*}$distances] $replaced]
puts "ECO $substituted of them substitutes for another kind"

# The used spares and their distances, for the ECO notes
set used_file [open $::env(OUTPUT_USED) w]
puts $used_file "cell spare master distance_um"
foreach cell $patch_cells {
  lassign $cell name master_name
  set spare [dict get $spare_for $name]
  lassign [dict get $place $name] x y
  lassign [centre $spare] sx sy
  puts $used_file [format "%s %s %s %.2f" $name [plain [$spare getName]] [[$spare getMaster] getName] \
    [expr {(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
}
close $used_file

# TOUCHED NETS
set touched_file [open $::env(OUTPUT_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $::env(OUTPUT_VERILOG)
