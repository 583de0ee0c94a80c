// Ten cells, four of them SLVT
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  INVx1_ASAP7_75t_R u10 (.A(n9), .Y(y));
endmodule
