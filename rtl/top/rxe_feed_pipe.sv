// ---------------------------------------------------------------
// rxe_feed_pipe.sv  Feed bus spine registers
// ---------------------------------------------------------------

module rxe_feed_pipe
  import rxe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // Word from the distributor
  input  logic [ENGINES-1:0]             word_valid,
  input  logic [1:0]                     word_kind,
  input  logic [3:0]                     word_context,
  input  logic [4:0]                     word_count,
  input  logic [9:0]                     word_addr,
  input  logic [127:0]                   word_data,

  // Engine feed pins
  output logic [ENGINES-1:0]             feed_valid,
  output logic [ENGINES-1:0][1:0]        feed_kind,
  output logic [ENGINES-1:0][3:0]        feed_context,
  output logic [ENGINES-1:0][4:0]        feed_count,
  output logic [ENGINES-1:0][9:0]        feed_addr,
  output logic [ENGINES-1:0][127:0]      feed_data,

  // A data or clear word is on its way
  output logic                           busy
);

  // u_engine2 and u_engine3 lie past the notch corner, so their copy
  // of the bus takes one more register on the east branch.
  localparam logic [ENGINES-1:0] FAR = 4'b1100;

  // ---------------------------------------------------------------
  // Hub stage
  // ---------------------------------------------------------------
  logic [ENGINES-1:0] hub_valid_q;
  logic [1:0]         hub_kind_q;
  logic [3:0]         hub_context_q;
  logic [4:0]         hub_count_q;
  logic [9:0]         hub_addr_q;
  logic [127:0]       hub_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_valid_q <= '0;
    end else begin
      hub_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid != '0) begin
      hub_kind_q    <= word_kind;
      hub_context_q <= word_context;
      hub_count_q   <= word_count;
      hub_addr_q    <= word_addr;
      hub_data_q    <= word_data;
    end
  end

  // ---------------------------------------------------------------
  // East stage
  // ---------------------------------------------------------------
  logic [ENGINES-1:0] east_valid_q;
  logic [1:0]         east_kind_q;
  logic [3:0]         east_context_q;
  logic [4:0]         east_count_q;
  logic [9:0]         east_addr_q;
  logic [127:0]       east_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid_q <= '0;
    end else begin
      east_valid_q <= hub_valid_q & FAR;
    end
  end

  always_ff @(posedge clk) begin
    if ((hub_valid_q & FAR) != '0) begin
      east_kind_q    <= hub_kind_q;
      east_context_q <= hub_context_q;
      east_count_q   <= hub_count_q;
      east_addr_q    <= hub_addr_q;
      east_data_q    <= hub_data_q;
    end
  end

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (FAR[e]) begin
        feed_valid[e]   = east_valid_q[e];
        feed_kind[e]    = east_kind_q;
        feed_context[e] = east_context_q;
        feed_count[e]   = east_count_q;
        feed_addr[e]    = east_addr_q;
        feed_data[e]    = east_data_q;
      end else begin
        feed_valid[e]   = hub_valid_q[e];
        feed_kind[e]    = hub_kind_q;
        feed_context[e] = hub_context_q;
        feed_count[e]   = hub_count_q;
        feed_addr[e]    = hub_addr_q;
        feed_data[e]    = hub_data_q;
      end
    end
  end

  // Load words are left out, because they do not stop an engine
  // from being idle.
  assign busy = ((hub_valid_q != '0) && !hub_kind_q[1])
             || ((east_valid_q != '0) && !east_kind_q[1]);

endmodule
