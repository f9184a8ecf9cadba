// ---------------------------------------------------------------
// rxe_sram_256x256.sv  Wrapper for the fakeram7_256x256 macro
// ---------------------------------------------------------------

module rxe_sram_256x256 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata
);

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
