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
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  DFFHQNx1_ASAP7_75t_R \ra$_DFF_P_  (.CLK(clk), .D(a), .QN(_01_));
  DFFHQNx1_ASAP7_75t_R \rb$_DFF_P_  (.CLK(clk), .D(b), .QN(_02_));
  DFFHQNx1_ASAP7_75t_R \rc$_DFF_P_  (.CLK(clk), .D(c), .QN(_03_));
  DFFHQNx1_ASAP7_75t_R \rd$_DFF_P_  (.CLK(clk), .D(d), .QN(_04_));
  DFFHQNx1_ASAP7_75t_R \re$_DFF_P_  (.CLK(clk), .D(e), .QN(_05_));
  AND3x1_ASAP7_75t_R _20_ (.A(_03_), .B(_01_), .C(_02_), .Y(_06_));
  AND2x2_ASAP7_75t_R _21_ (.A(_04_), .B(_05_), .Y(_07_));
  AND2x2_ASAP7_75t_R _22_ (.A(_06_), .B(_07_), .Y(_08_));
  DFFHQNx1_ASAP7_75t_R \rf$_DFF_P_  (.CLK(clk), .D(_08_), .QN(_09_));
  NOR2x1_ASAP7_75t_R _23_ (.A(_01_), .B(_02_), .Y(_10_));
  DFFHQNx1_ASAP7_75t_R \rg$_DFF_P_  (.CLK(clk), .D(_10_), .QN(_11_));
  INVx1_ASAP7_75t_R _24_ (.A(_05_), .Y(_12_));
  AND2x2_ASAP7_75t_R _25_ (.A(_04_), .B(_12_), .Y(_13_));
  AND2x2_ASAP7_75t_R _26_ (.A(_06_), .B(_13_), .Y(_14_));
  DFFHQNx1_ASAP7_75t_R \rh$_DFF_P_  (.CLK(clk), .D(_14_), .QN());
  BUFx2_ASAP7_75t_R _27_ (.A(_09_), .Y(y));
endmodule
