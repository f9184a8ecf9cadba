// ---------------------------------------------------------------
// rxe_clock_gate.sv  Latch-based clock gate with reset enable
// ---------------------------------------------------------------

module rxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // The reset is ORed into the enable so that gated flops with a
  // synchronous reset still see the clock while reset is asserted.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | reset | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
