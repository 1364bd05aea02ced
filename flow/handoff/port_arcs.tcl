# The worst path from every input port and to every output port, setup and hold, as the
# timer's JSON reports. flow/handoff/model_timing.py reads the port arcs from them.
proc write_port_arcs {folder} {
  file mkdir $folder
  foreach name {inputs_max inputs_min outputs_max outputs_min} {
    close [open $folder/$name.json w]
  }
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      report_checks -from $port -path_delay $delay -format json >> $folder/inputs_$delay.json
    }
  }
  foreach port [all_outputs] {
    foreach delay {max min} {
      report_checks -to $port -path_delay $delay -format json >> $folder/outputs_$delay.json
    }
  }
  puts "port arcs written to $folder"
}
