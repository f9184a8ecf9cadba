// ---------------------------------------------------------------
// rxe_table_load.sv  Load and snapshot requests between clocks
// ---------------------------------------------------------------

module rxe_table_load
  import rxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 apb_pclk,
  input  logic                 apb_reset,
  input  logic                 scan_en,

  // Register file side (apb_pclk)
  input  logic                 go_start,
  input  logic                 go_snapshot,
  output logic                 go_done,
  output logic                 go_error,
  input  logic                 ctrl_pause,
  input  logic [127:0]         load_data_apb,
  input  logic [9:0]           load_addr_apb,
  input  logic [1:0]           load_kind_apb,
  output logic [2:0]           status_apb,

  // Core side (clk)
  input  logic                 feed_busy,
  input  logic [ENGINES-1:0]   stat_idle,
  output logic                 pause_core,
  output logic                 load_valid,
  output logic [1:0]           load_kind,
  output logic [9:0]           load_addr,
  output logic [127:0]         load_data,
  input  logic                 load_taken,
  output logic                 snapshot
);

  localparam logic [1:0] REQUEST_NONE     = 2'd0;
  localparam logic [1:0] REQUEST_LOAD     = 2'd1;
  localparam logic [1:0] REQUEST_SNAPSHOT = 2'd2;

  // ---------------------------------------------------------------
  // Request side (apb_pclk)
  // ---------------------------------------------------------------
  // Two-phase handshake: the request toggles, and the core answers by
  // copying the toggle into its acknowledge. The kind and the load
  // word are held while the two differ.
  typedef enum logic [1:0] {
    GO_IDLE,
    GO_SLOT,
    GO_ACK
  } go_state_t;

  go_state_t  go_state_q;
  go_state_t  go_state_next;
  logic       request_q;
  logic [1:0] request_kind_q;
  logic       acknowledge_q;
  logic       acknowledge_sync;
  logic       answer_error_q;
  logic       core_in_reset;
  logic       pending;
  logic       start_now;

  assign core_in_reset = status_apb[2];
  assign pending       = (request_q != acknowledge_sync);

  always_comb begin
    go_state_next = go_state_q;
    go_done       = 1'b0;
    go_error      = 1'b0;
    start_now     = 1'b0;
    case (go_state_q)
      GO_IDLE: begin
        if (go_start) begin
          if (core_in_reset) begin
            go_done  = 1'b1;
            go_error = 1'b1;
          end else if (!pending) begin
            start_now     = 1'b1;
            go_state_next = GO_ACK;
          end else begin
            go_state_next = GO_SLOT;
          end
        end
      end
      GO_SLOT: begin
        if (core_in_reset) begin
          go_done       = 1'b1;
          go_error      = 1'b1;
          go_state_next = GO_IDLE;
        end else if (!pending) begin
          start_now     = 1'b1;
          go_state_next = GO_ACK;
        end
      end
      default: begin
        if (core_in_reset) begin
          go_done       = 1'b1;
          go_error      = 1'b1;
          go_state_next = GO_IDLE;
        end else if (!pending) begin
          go_done       = 1'b1;
          go_error      = answer_error_q;
          go_state_next = GO_IDLE;
        end
      end
    endcase
  end

  // A request kind of zero is answered by the core without effect,
  // which realigns the toggles after an APB reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      go_state_q     <= GO_IDLE;
      request_q      <= 1'b0;
      request_kind_q <= REQUEST_NONE;
    end else begin
      go_state_q <= go_state_next;
      if (start_now) begin
        request_q      <= !request_q;
        request_kind_q <= go_snapshot ? REQUEST_SNAPSHOT : REQUEST_LOAD;
      end
    end
  end

  rxe_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------
  // Status to apb_pclk
  // ---------------------------------------------------------------
  logic paused_q;
  logic idle_q;

  rxe_sync #(.WIDTH(3), .STAGES(2)) u_status_sync (
    .clk (apb_pclk),
    .d   ({reset, idle_q, paused_q}),
    .q   (status_apb)
  );

  // ---------------------------------------------------------------
  // Pause and idle (clk)
  // ---------------------------------------------------------------
  // Paused is reported once no data word has been in the feed pipe
  // for seven cycles. That covers the last word's trip to the far
  // engines and the return of their idle flags.
  logic [2:0] drain_q;
  logic       engines_idle_q;
  logic       paused;

  rxe_sync #(.WIDTH(1), .STAGES(2)) u_pause_sync (
    .clk (clk),
    .d   (ctrl_pause),
    .q   (pause_core)
  );

  assign paused = pause_core && (drain_q == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_q        <= 3'd0;
      engines_idle_q <= 1'b0;
      paused_q       <= 1'b0;
      idle_q         <= 1'b0;
    end else begin
      if (!pause_core || feed_busy) begin
        drain_q <= 3'd0;
      end else if (drain_q != 3'd7) begin
        drain_q <= drain_q + 3'd1;
      end
      engines_idle_q <= &stat_idle;
      paused_q       <= paused;
      idle_q         <= paused && engines_idle_q;
    end
  end

  // ---------------------------------------------------------------
  // Answer side (clk)
  // ---------------------------------------------------------------
  // In reset the acknowledge follows the request, so a request that
  // meets the reset is answered with an error and never acted on.
  logic request_sync;
  logic new_request;
  logic take_load;
  logic take_snapshot;
  logic load_clk;

  rxe_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign new_request   = (request_sync != acknowledge_q);
  assign take_load     = new_request && (request_kind_q == REQUEST_LOAD) && idle_q;
  assign take_snapshot = new_request && (request_kind_q == REQUEST_SNAPSHOT);

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q  <= request_sync;
      answer_error_q <= 1'b1;
      load_valid     <= 1'b0;
      snapshot       <= 1'b0;
    end else begin
      if (new_request) begin
        acknowledge_q  <= request_sync;
        answer_error_q <= !(take_load || take_snapshot);
      end
      load_valid <= take_load || (load_valid && !load_taken);
      snapshot   <= take_snapshot;
    end
  end

  // The held word is data qualified by load_valid, so it has no reset
  // and the gate alone decides when it is taken.
  rxe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (take_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_kind <= load_kind_apb;
    load_addr <= load_addr_apb;
    load_data <= load_data_apb;
  end

endmodule
