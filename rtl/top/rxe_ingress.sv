// ---------------------------------------------------------------
// rxe_ingress.sv  Ingress registers, flow decode and drops
// ---------------------------------------------------------------

module rxe_ingress
  import rxe_pkg::*;
#(
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          rst_n_async,

  // AXI4-Stream port
  input  logic [127:0]  in_tdata,
  input  logic [15:0]   in_tkeep,
  input  logic          in_tlast,
  input  logic [7:0]    in_tuser,
  input  logic          in_tvalid,
  output logic          in_tready,

  // Staging room for every engine
  input  logic          space_ok,

  // Beats to staging
  output logic          beat_valid,
  output logic [1:0]    beat_engine,
  output logic [CW-1:0] beat_context,
  output logic [4:0]    beat_count,
  output logic [127:0]  beat_data,
  output logic          beat_end,
  output logic          beat_clear,

  // Counter events
  output logic [1:0]    event_engine,
  output logic          event_packet,
  output logic [4:0]    event_bytes,
  output logic          event_drop,
  output logic          event_error
);

  // ---------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------
  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic         port_last;
  logic [7:0]   port_user;
  logic         accept;

  // The ready register is forced low by the asynchronously asserted
  // reset, because it only clears on the second clock edge of reset.
  assign in_tready = ready_q && rst_n_async;
  assign accept    = in_tvalid && in_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q    <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready_q    <= space_ok;
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= in_tdata;
      port_keep <= in_tkeep;
      port_last <= in_tlast;
      port_user <= in_tuser;
    end
  end

  // ---------------------------------------------------------------
  // Keep decode
  // ---------------------------------------------------------------
  logic        keep_packed;
  logic [16:0] keep_extended;
  logic [4:0]  keep_count;

  assign keep_packed   = !(|(port_keep[15:1] & ~port_keep[14:0]));
  assign keep_extended = {1'b0, port_keep};

  always_comb begin
    keep_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (keep_extended[i] && !keep_extended[i+1]) begin
        keep_count = keep_count | 5'(i + 1);
      end
    end
  end

  // ---------------------------------------------------------------
  // Flow decode and drop state
  // ---------------------------------------------------------------
  logic       in_packet_q;
  logic       dropping_q;
  logic [7:0] flow_q;
  logic       first;
  logic [7:0] flow;
  logic       flow_ok;
  logic       drop_before;
  logic       keep_error;
  logic       kept;

  assign first       = !in_packet_q;
  assign flow        = first ? port_user : flow_q;
  assign flow_ok     = (flow[7:6] == 2'b00) && ({28'd0, flow[5:2]} < CONTEXTS);
  assign drop_before = first ? !flow_ok : dropping_q;
  assign keep_error  = port_valid && !drop_before && !keep_packed;
  assign kept        = port_valid && !drop_before && keep_packed;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet_q <= 1'b0;
      dropping_q  <= 1'b0;
    end else if (port_valid) begin
      in_packet_q <= !port_last;
      dropping_q  <= !port_last && (drop_before || !keep_packed);
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && first) begin
      flow_q <= port_user;
    end
  end

  // ---------------------------------------------------------------
  // Beat and counter registers
  // ---------------------------------------------------------------
  // Beats with no byte are removed here unless they end the packet,
  // so they never reach staging or take an engine credit.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      event_packet <= 1'b0;
      event_bytes  <= 5'd0;
      event_drop   <= 1'b0;
      event_error  <= 1'b0;
    end else begin
      beat_valid   <= (kept && ((keep_count != 5'd0) || port_last)) || keep_error;
      event_packet <= kept && port_last;
      event_bytes  <= kept ? keep_count : 5'd0;
      event_drop   <= port_valid && first && !flow_ok;
      event_error  <= keep_error;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      beat_engine  <= flow[1:0];
      beat_context <= flow[2 +: CW];
      beat_count   <= keep_error ? 5'd0 : keep_count;
      beat_data    <= port_data;
      beat_end     <= port_last || keep_error;
      beat_clear   <= keep_error;
      event_engine <= flow[1:0];
    end
  end

endmodule
