module clock_gating_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire gated_buffered;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_L u_clock_buffer (.A(gated_clk), .Y(gated_buffered));
  DFFHQNx1_ASAP7_75t_L q_reg_0 (.CLK(gated_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q_reg_1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L q_reg_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L q_reg_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule
