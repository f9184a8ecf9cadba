// ---------------------------------------------------------------
// final.v  Two-flop engine without table SRAMs
// ---------------------------------------------------------------

module rxe_engine (clk, feed_valid, match_valid);
  input clk;
  input feed_valid;
  output match_valid;
  wire valid_n;
  wire match_n;
  DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk), .D(feed_valid), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_R match_q (.CLK(clk), .D(valid_n), .QN(match_n));
  INVx1_ASAP7_75t_R out_inv (.A(match_n), .Y(match_valid));
endmodule
