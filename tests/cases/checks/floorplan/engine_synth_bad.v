// ---------------------------------------------------------------
// engine_synth_bad.v  Engine netlist far below the target area
// ---------------------------------------------------------------

module rxe_engine (clk, scan_en);
  input clk;
  input scan_en;

  fakeram_256x128 \u_forward/u_bank0/u_macro  (.clk(clk));
  fakeram_256x128 \u_forward/u_bank1/u_macro  (.clk(clk));
  fakeram_256x128 \u_reverse/u_bank0/u_macro  (.clk(clk));
  fakeram_256x128 \u_reverse/u_bank1/u_macro  (.clk(clk));
  fakeram_256x64 \u_history/u_macro  (.clk(clk));
  SDFHx1_ASAP7_75t_R \u_feed/beat_q[0]  (.CLK(clk), .SE(scan_en));
  SDFHx1_ASAP7_75t_R \u_feed/beat_q[1]  (.CLK(clk), .SE(scan_en));
  SDFHx1_ASAP7_75t_R \u_store/state_q[0]  (.CLK(clk), .SE(scan_en));
  SDFHx1_ASAP7_75t_R \u_store/state_q[1]  (.CLK(clk), .SE(scan_en));
endmodule
