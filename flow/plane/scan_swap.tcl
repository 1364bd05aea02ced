set_thread_count 4

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, under its own name.
# SI is looped to the flop's own QN until the chains are stitched by location after
# global placement, which keeps a tie net with thousands of loads out of the placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $old_master -> drive flavor]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$new_master eq "NULL"} {
    error "no scan twin for $old_master ($name)"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "SCAN swapped $swapped flops to scan flops"

# Only the reset synchronizers' flops (DFFASRHQNx1, at the top) may stay plain, because no
# scan flop has an asynchronous clear.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQNx1_* $master]} {
    error "plain flop left after the swap: [$inst getName] ($master)"
  }
}

write_db $::env(OUTPUT_DB)
