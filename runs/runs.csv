run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
plane_01,merge_plane,5cd30eb,synthesis,+4 (layout estimate),0,,,,6956,29177,plane_01_first_synthesis.rst
top_01,merge_engine,5cd30eb,synthesis,-5 (layout estimate),,,,,,20081,plane_01_first_synthesis.rst
plane_02,merge_plane,5cd30eb,placement,+19.8,0,,0 (worst spot 98%),,,30001,plane_02_first_placement.rst
top_02,merge_engine,5cd30eb,placement,+119,0,,0 (worst spot 105%),,,,plane_02_first_placement.rst
