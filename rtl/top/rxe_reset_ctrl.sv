// ---------------------------------------------------------------
// rxe_reset_ctrl.sv  Reset synchronizers and registered resets
// ---------------------------------------------------------------

module rxe_reset_ctrl
  import rxe_pkg::*;
(
  input  logic               clk,
  input  logic               apb_pclk,
  input  logic               rst_n,
  input  logic               apb_presetn,
  input  logic               scan_mode,

  output logic               core_rst_n_async,
  output logic               core_reset,
  output logic [ENGINES-1:0] engine_rst_n,

  output logic               apb_rst_n_async,
  output logic               apb_reset
);

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  rxe_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_async)
  );

  rxe_reset_sync u_apb_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_async)
  );

  // ---------------------------------------------------------------
  // Registered resets
  // ---------------------------------------------------------------
  // One register per partition, so that each can be placed at the
  // spine next to its engine.
  always_ff @(posedge clk) begin
    core_reset   <= !core_rst_n_async;
    engine_rst_n <= {ENGINES{core_rst_n_async}};
  end

  always_ff @(posedge apb_pclk) begin
    apb_reset <= !apb_rst_n_async;
  end

endmodule
