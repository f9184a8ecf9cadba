// ---------------------------------------------------------------
// final.v  Engine netlist cut off inside a module
// ---------------------------------------------------------------

module rxe_engine (clk, feed_valid);
  input clk;
  input feed_valid;
  DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk), .D(feed_valid)
