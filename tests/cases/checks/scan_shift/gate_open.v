// ---------------------------------------------------------------
// gate_open.v  Two short chains that shift correctly
// ---------------------------------------------------------------

module scan_case (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk;
  wire in_buffered;
  wire f0_qn;
  wire f1_qn;
  wire f1_inverted;
  wire g0_qn;
  wire lockup_q;
  wire g1_qn;

  // Chain 0 through a clock gate and an inverter
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_in_buffer (.A(scan_in[0]), .Y(in_buffered));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(in_buffered), .QN(f0_qn));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(f0_qn), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_R u_inverter (.A(f1_qn), .Y(f1_inverted));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(f1_inverted), .QN(scan_out[0]));

  // Chain 1 through a lockup latch
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(g0_qn), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(g0_qn), .SE(scan_en), .SI(lockup_q), .QN(g1_qn));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(g1_qn), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R u_and (.A(g1_qn), .B(f0_qn), .Y(data_out));
endmodule
