// ---------------------------------------------------------------
// top_rvt.v  Top of RVT cells holding four partitions
// ---------------------------------------------------------------

module rxe_top (clk, a, y);
  input clk;
  input a;
  output [3:0] y;
  wire [7:0] n;

  BUFx2_ASAP7_75t_R u_b0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_R u_b1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_R u_b2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_R u_b3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_b4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_b5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_b6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_b7 (.A(n[6]), .Y(n[7]));
  fakeram7_128x64 u_queue (.clk(clk));
  rxe_engine u_engine0 (.clk(clk), .a(n[7]), .y(y[0]));
  rxe_engine u_engine1 (.clk(clk), .a(n[7]), .y(y[1]));
  rxe_engine u_engine2 (.clk(clk), .a(n[7]), .y(y[2]));
  rxe_engine u_engine3 (.clk(clk), .a(n[7]), .y(y[3]));
endmodule
