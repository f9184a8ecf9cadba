// ---------------------------------------------------------------
// rxe_clock_gate_icg.sv  Clock gate on the kit's ICG cell
// ---------------------------------------------------------------

module rxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
