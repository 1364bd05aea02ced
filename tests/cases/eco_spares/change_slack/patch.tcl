set patch_cells {
  {{reject_1} {NOR2x1_ASAP7_75t_R}}
}
set patch_rewired {
  {{u_accumulator.contrib_e[0]$_DFF_P_} {D} {_101_} {reject_net_1} 1}
  {{u_accumulator.contrib_e[1]$_DFF_P_} {D} {_102_} {reject_net_2} 1}
}
set patch_flops {
  {{u_sequencer.acc_reject$_SDFFE_PP0P_} {clk_core} {{spare_9_9}}}
}
