# SETTINGS
# Name and value pairs from the command line (top, out, sdc, files and the optional ones below)
array set arg {vt {RVT LVT} blackbox {} macro_libs {} threads 4 effort medium}
array set arg $argv
set top $arg(top)
set out $arg(out)
file mkdir $out

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), so the standard cells come first
# and the SRAM views, which are in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $arg(vt) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro_lib $arg(macro_libs) {
  read_liberty $macro_lib
}

# CELLS
# The platform bars the weak cells, scan flops and clock gates. Scan replaces every flop by an
# SDFH after the floorplan, so flops without such a twin (the Q-output x4 flops, latches and
# the asynchronous-reset flop, which only the reset synchronizer instantiates) are barred too.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*
}

# SPARE MENU
# With a menu (the kinds of the layout's spare cells), every other gate is barred as well, so
# that a late change maps onto cells that spares provide. Flops and the SRAMs stay free.
if {[info exists arg(menu)] && $arg(menu) ne ""} {
  foreach cell [get_lib_cells *_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![string match DFF* $name] && $name ni $arg(menu)} {
      lappend barred $name
    }
  }
}
set_dont_use $barred

# DESIGN
set files {}
set list_file [open $arg(files)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list_file
set rtl_options [list -top $top]
foreach box $arg(blackbox) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $files

# REGISTERS
# Registers keep their names and polarity, including constant and equal ones, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $arg(threads)

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $arg(sdc)

# BUILD
synthesize -effort $arg(effort) -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_delay min -path_count 5 > $out/hold_paths.txt
