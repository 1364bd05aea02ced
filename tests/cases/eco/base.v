module top(clk, scan_en, scan_in, a, b, c, d, e, y);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  wire na;
  wire qa;
  wire qb;
  wire qc;
  wire qd;
  wire qe;
  wire qf;
  wire qg;
  wire g1;
  wire g2;
  wire g2b;
  wire ig;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(na));
  SDFHx1_ASAP7_75t_R \ra$_DFF_P_  (.CLK(clk), .D(na), .SE(scan_en), .SI(scan_in), .QN(qa));
  SDFHx1_ASAP7_75t_R \rb$_DFF_P_  (.CLK(clk), .D(b), .SE(scan_en), .SI(qa), .QN(qb));
  SDFHx1_ASAP7_75t_R \rc$_DFF_P_  (.CLK(clk), .D(c), .SE(scan_en), .SI(qb), .QN(qc));
  SDFHx1_ASAP7_75t_R \rd$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(qc), .QN(qd));
  SDFHx1_ASAP7_75t_R \re$_DFF_P_  (.CLK(clk), .D(e), .SE(scan_en), .SI(qd), .QN(qe));
  AND3x1_ASAP7_75t_R _10_ (.A(qa), .B(qb), .C(qc), .Y(g1));
  AND3x1_ASAP7_75t_R _11_ (.A(g1), .B(qd), .C(qe), .Y(g2));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(g2), .Y(g2b));
  SDFHx1_ASAP7_75t_R \rf$_DFF_P_  (.CLK(clk), .D(g2b), .SE(scan_en), .SI(qe), .QN(qf));
  INVx1_ASAP7_75t_R _12_ (.A(qa), .Y(ig));
  SDFHx1_ASAP7_75t_R \rg$_DFF_P_  (.CLK(clk), .D(ig), .SE(scan_en), .SI(qf), .QN(qg));
  BUFx2_ASAP7_75t_R output1 (.A(qf), .Y(y));
endmodule
