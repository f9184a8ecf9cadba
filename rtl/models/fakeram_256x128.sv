// ---------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the 256x128 macro
// ---------------------------------------------------------------

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [127:0]   rd_out;
  input  logic [7:0]     addr_in;
  input  logic           we_in;
  input  logic [127:0]   wd_in;
  input  logic           clk;
  input  logic           ce_in;

  logic [127:0] mem [256];

  // A write replaces the word, unlike the kit model, which ORs it in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
