// ---------------------------------------------------------------
// unparsed.v  Netlist with a behavioral statement
// ---------------------------------------------------------------

module rxe_engine (clk, a, y);
  input clk;
  input a;
  output y;

  BUFx2_ASAP7_75t_SL u_buffer (.A(a), .Y(y));
  always @(posedge clk) y <= a;
endmodule
