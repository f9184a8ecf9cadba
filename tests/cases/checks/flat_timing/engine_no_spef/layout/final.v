// ---------------------------------------------------------------
// final.v  Engine netlist given without its parasitics
// ---------------------------------------------------------------

module rxe_engine (clk);
  input clk;
endmodule
