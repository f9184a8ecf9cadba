// ---------------------------------------------------------------
// rxe_counters.sv  Event counters and snapshot copies
// ---------------------------------------------------------------

module rxe_counters
  import rxe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Ingress events, one engine per cycle
  input  logic [1:0]                     ingress_engine,
  input  logic                           ingress_packet,
  input  logic [4:0]                     ingress_bytes,
  input  logic                           ingress_drop,
  input  logic                           ingress_error,

  // Records taken from the engines
  input  logic                           record_valid,
  input  logic [1:0]                     record_engine,

  // Bytes scanned by the forward passes
  input  logic [ENGINES-1:0]             scanned,

  input  logic                           snapshot,
  output logic [ENGINES-1:0][5:0][31:0]  snapshot_data
);

  // Counter index k within an engine
  localparam int PACKETS = 0;
  localparam int BYTES   = 1;
  localparam int MATCHES = 2;
  localparam int DROPS   = 3;
  localparam int ERRORS  = 4;
  localparam int SCANNED = 5;
  localparam int KINDS   = 6;

  // ---------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------
  logic [4:0] step_q [ENGINES][KINDS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        for (int k = 0; k < KINDS; k++) begin
          step_q[e][k] <= 5'd0;
        end
      end else begin
        step_q[e][PACKETS] <= 5'((ingress_engine == 2'(e)) && ingress_packet);
        step_q[e][BYTES]   <= (ingress_engine == 2'(e)) ? ingress_bytes : 5'd0;
        step_q[e][MATCHES] <= 5'(record_valid && (record_engine == 2'(e)));
        step_q[e][DROPS]   <= 5'((ingress_engine == 2'(e)) && ingress_drop);
        step_q[e][ERRORS]  <= 5'((ingress_engine == 2'(e)) && ingress_error);
        step_q[e][SCANNED] <= 5'(scanned[e]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------
  logic [31:0] count_q [ENGINES][KINDS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < KINDS; k++) begin
        if (reset) begin
          count_q[e][k] <= 32'd0;
        end else begin
          count_q[e][k] <= count_q[e][k] + 32'(step_q[e][k]);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Snapshot copies
  // ---------------------------------------------------------------
  // All twenty-four are copied in one cycle. The copies change only
  // then and in the first cycles of a core reset, where a COUNT read
  // is undefined; the APB side reads them once the answer is back.
  //
  // The copies have no reset term of their own. The gate is open during
  // reset and the counters clear at its first edge, so the copies are
  // zero from the second.
  logic snapshot_clk;

  rxe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      always_ff @(posedge snapshot_clk) begin
        snapshot_data[e][k] <= count_q[e][k];
      end
    end
  end

endmodule
