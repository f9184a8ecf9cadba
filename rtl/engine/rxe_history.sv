// ---------------------------------------------------------------
// rxe_history.sv  History SRAM and its port arbitration
// ---------------------------------------------------------------

module rxe_history (
  input  logic        clk,

  // Forward write, always served in its own cycle
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // Reverse and capture reads
  input  logic        reverse_request,
  input  logic [7:0]  reverse_address,
  output logic        reverse_grant,
  input  logic        capture_request,
  input  logic [7:0]  capture_address,
  output logic        capture_grant,

  output logic [63:0] read_data
);

  logic [7:0] address;

  assign reverse_grant = !write && reverse_request;
  assign capture_grant = !write && !reverse_request && capture_request;

  always_comb begin
    if (write) begin
      address = write_address;
    end else if (reverse_request) begin
      address = reverse_address;
    end else begin
      address = capture_address;
    end
  end

  rxe_sram_256x64 u_history (
    .clk   (clk),
    .ce    (write || reverse_request || capture_request),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
