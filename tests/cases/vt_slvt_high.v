// Two-level netlist with 6 SLVT cells among 14, 42.9%
module sum_stage(a, b, s);
  input [1:0] a;
  input [1:0] b;
  output [1:0] s;
  wire carry;
  XOR2xp5_ASAP7_75t_SL \bit0.sum  (.A(a[0]), .B(b[0]), .Y(s[0]));
  AND2x2_ASAP7_75t_L \bit0.carry  (.A(a[0]), .B(b[0]), .Y(carry));
  FAx1_ASAP7_75t_SL bit1 (.A(a[1]), .B(b[1]), .CI(carry), .SN(s[1]));
  BUFx2_ASAP7_75t_L spare_0 (.A(1'b0), .Y()), spare_1 (.A(1'b0), .Y());
endmodule

module jiaxing_sch(clk, a, b, s);
  input clk;
  input [3:0] a;
  input [3:0] b;
  output [3:0] s;
  wire [3:0] sum;
  /* two stages, then registers */
  sum_stage low (.a(a[1:0]), .b(b[1:0]), .s(sum[1:0]));
  sum_stage high (.a(a[3:2]), .b(b[3:2]), .s(sum[3:2]));
  DFFHQNx1_ASAP7_75t_SL \s_q[0]$_DFF_P_  (.CLK(clk), .D(sum[0]), .QN(s[0]));
  DFFHQNx1_ASAP7_75t_SL \s_q[1]$_DFF_P_  (.CLK(clk), .D(sum[1]), .QN(s[1]));
  DFFHQNx1_ASAP7_75t_L \s_q[2]$_DFF_P_  (.CLK(clk), .D(sum[2]), .QN(s[2]));
  DFFHQNx1_ASAP7_75t_L \s_q[3]$_DFF_P_  (.CLK(clk), .D(sum[3]), .QN(s[3]));
  fakeregfile_32x46 u_ram (.clk(clk));
endmodule
