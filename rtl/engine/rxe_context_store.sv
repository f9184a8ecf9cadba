// ---------------------------------------------------------------
// rxe_context_store.sv  Per-context scan state and history pointers
// ---------------------------------------------------------------

module rxe_context_store
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int WORDS   = rxe_pkg::HISTORY_WORDS / CONTEXTS,
  localparam int DEPTH   = 8 * WORDS,
  localparam int VW      = $clog2(DEPTH + 2)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Save port
  input  logic                save_valid,
  input  logic [CW-1:0]       save_context,
  input  logic [7:0]          save_state,
  input  logic [31:0]         save_offset,
  input  logic [3:0]          save_count,
  input  logic [63:0]         save_partial,
  input  logic [7:0]          save_pointer,
  input  logic [VW-1:0]       save_valid_bytes,
  input  logic                save_fresh,

  // Configuration clear
  input  logic                clear_valid,
  input  logic [CONTEXTS-1:0] clear_mask,

  // Forward state port
  input  logic [CW-1:0]       state_context,
  output logic [7:0]          state_value,
  output logic                state_fresh,

  // Forward base port
  input  logic [CW-1:0]       base_context,
  output logic [31:0]         base_offset,
  output logic [3:0]          base_count,
  output logic [63:0]         base_partial,
  output logic [7:0]          base_pointer,
  output logic [VW-1:0]       base_valid_bytes,
  output logic                base_fresh,

  // Reverse snapshot port
  input  logic [CW-1:0]       reverse_context,
  output logic [31:0]         reverse_offset,
  output logic [3:0]          reverse_count,
  output logic [63:0]         reverse_partial,
  output logic [7:0]          reverse_pointer,
  output logic [VW-1:0]       reverse_valid_bytes
);

  import rxe_pkg::*;

  logic [7:0]    state       [CONTEXTS];
  logic [31:0]   offset      [CONTEXTS];
  logic [3:0]    count       [CONTEXTS];
  logic [63:0]   partial     [CONTEXTS];
  logic [7:0]    pointer     [CONTEXTS];
  logic [VW-1:0] valid_bytes [CONTEXTS];
  logic          fresh       [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic          save_here;
    logic          clear_here;
    logic          context_clk;
    logic [7:0]    state_q;
    logic [31:0]   offset_q;
    logic [3:0]    count_q;
    logic [63:0]   partial_q;
    logic [7:0]    pointer_q;
    logic [VW-1:0] valid_bytes_q;
    logic          fresh_q;

    assign save_here  = save_valid && (save_context == CW'(c));
    assign clear_here = clear_valid && clear_mask[c];

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (save_here || clear_here),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (save_here) begin
        state_q       <= save_state;
        offset_q      <= save_offset;
        count_q       <= save_count;
        partial_q     <= save_partial;
        pointer_q     <= save_pointer;
        valid_bytes_q <= save_valid_bytes;
      end
    end

    // Fresh flag, set by reset and clears
    always_ff @(posedge context_clk) begin
      if (reset || clear_here) begin
        fresh_q <= 1'b1;
      end else if (save_here) begin
        fresh_q <= save_fresh;
      end
    end

    assign state[c]       = state_q;
    assign offset[c]      = offset_q;
    assign count[c]       = count_q;
    assign partial[c]     = partial_q;
    assign pointer[c]     = pointer_q;
    assign valid_bytes[c] = valid_bytes_q;
    assign fresh[c]       = fresh_q;
  end

  // ---------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------
  assign state_value = state[state_context];
  assign state_fresh = fresh[state_context];

  assign base_offset      = offset[base_context];
  assign base_count       = count[base_context];
  assign base_partial     = partial[base_context];
  assign base_pointer     = pointer[base_context];
  assign base_valid_bytes = valid_bytes[base_context];
  assign base_fresh       = fresh[base_context];

  assign reverse_offset      = offset[reverse_context];
  assign reverse_count       = count[reverse_context];
  assign reverse_partial     = partial[reverse_context];
  assign reverse_pointer     = pointer[reverse_context];
  assign reverse_valid_bytes = valid_bytes[reverse_context];

endmodule
