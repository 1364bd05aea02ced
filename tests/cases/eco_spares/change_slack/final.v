module merge_plane (clk_core);
 input clk_core;
 wire reject_flag;
 wire reject_net_1;
 wire reject_net_2;
 wire hold_net;
 SDFHx1_ASAP7_75t_R spare_9_9 (.CLK(clk_core),
    .QN(reject_flag),
    .D(hold_net),
    .SE(spare_9_lo),
    .SI(spare_9_lo));
 NOR2x1_ASAP7_75t_R spare_9_1 (.A(reject_flag),
    .B(_201_),
    .Y(reject_net_1));
 AOI21x1_ASAP7_75t_R spare_9_2 (.A1(reject_flag),
    .A2(reject_flag),
    .B(_202_),
    .Y(_203_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_203_),
    .Y(reject_net_2));
 SDFHx1_ASAP7_75t_R \u_accumulator.contrib_e[0]$_DFF_P_  (.CLK(clk_core),
    .QN(_301_),
    .D(reject_net_1),
    .SE(scan_en),
    .SI(_300_));
 SDFHx1_ASAP7_75t_R \u_accumulator.contrib_e[1]$_DFF_P_  (.CLK(clk_core),
    .QN(_302_),
    .D(reject_net_2),
    .SE(scan_en),
    .SI(_301_));
endmodule
