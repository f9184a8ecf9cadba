// ---------------------------------------------------------------
// banned.v  Netlist with each kind of banned master
// ---------------------------------------------------------------

module rxe_engine (a, b, y, sum, carry);
  input a;
  input b;
  output y;
  output sum;
  output carry;
  wire n1;
  wire n2;
  wire n3;

  HAxp5_ASAP7_75t_R \u_offset.add_0  (.A(a), .B(b), .CON(carry), .SN(sum));
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVxp67_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R u_hold (.A(n2), .Y(n3));
  AOI21xp5_ASAP7_75t_L u_aoi (.A1(n3), .A2(a), .B(b), .Y(y));
  NAND4xp25_ASAP7_75t_R u_nand4 (.A(a), .B(b), .C(a), .D(b), .Y());
  FILLERxp5_ASAP7_75t_R u_fill ();
  FILLER_ASAP7_75t_R u_fill_two ();
endmodule
