// ---------------------------------------------------------------
// rxe_sync.sv  Flop chain synchronizer
// ---------------------------------------------------------------

module rxe_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage has a name of its own, so that scan insertion and the
  // crossing checks can keep it off the chains.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] later_stage [STAGES-1];

  always_ff @(posedge clk) begin
    first_stage    <= d;
    later_stage[0] <= first_stage;
    for (int i = 1; i < STAGES - 1; i++) begin
      later_stage[i] <= later_stage[i-1];
    end
  end

  assign q = later_stage[STAGES-2];

endmodule
