// ---------------------------------------------------------------
// rxe_class_map.sv  Byte-class map with two read ports
// ---------------------------------------------------------------

module rxe_class_map (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Configuration write
  input  logic         write,
  input  logic [2:0]   word,
  input  logic [127:0] data,

  // Read ports
  input  logic [7:0]   forward_byte,
  output logic [3:0]   forward_class,
  input  logic [7:0]   reverse_byte,
  output logic [3:0]   reverse_class
);

  logic       map_clk;
  logic [3:0] map [256];

  rxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset) begin
      for (int v = 0; v < 256; v++) begin
        map[v] <= 4'd0;
      end
    end else if (write) begin
      for (int k = 0; k < 32; k++) begin
        map[{word, 5'(k)}] <= data[4 * k +: 4];
      end
    end
  end

  assign forward_class = map[forward_byte];
  assign reverse_class = map[reverse_byte];

endmodule
