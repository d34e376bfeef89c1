module vt_share_slvt (a, b, y);
  input a;
  input b;
  output [3:0] y;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(y[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(y[1]));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(y[2]));
  INVx1_ASAP7_75t_L u_inv2 (.A(a), .Y(y[3]));
endmodule
