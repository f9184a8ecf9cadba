// ---------------------------------------------------------------
// final.v  Engine netlist with a SPEF of no nets
// ---------------------------------------------------------------

module rxe_engine (clk);
  input clk;
endmodule
