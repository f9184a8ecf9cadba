// ---------------------------------------------------------------
// engine_slvt_heavy.v  Partition with a third of its cells SLVT
// ---------------------------------------------------------------

module rxe_engine (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  INVx2_ASAP7_75t_SL u_loop0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buffer (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx2_ASAP7_75t_SL u_decap ();
endmodule
