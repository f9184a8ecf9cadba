// ---------------------------------------------------------------
// rxe_sequencer.sv  Context ownership and pass hand-offs
// ---------------------------------------------------------------

module rxe_sequencer #(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int QW      = $clog2(CONTEXTS + 1)
) (
  input  logic                clk,
  input  logic                reset,

  // Forward pass
  input  logic                match_valid,
  input  logic [CW-1:0]       match_context,
  output logic [CONTEXTS-1:0] parked,

  // Reverse pass
  output logic                reverse_start,
  output logic [CW-1:0]       reverse_context,
  input  logic                reverse_ready,
  input  logic                reverse_first_access,
  input  logic                reverse_done,
  input  logic                reverse_found,
  output logic                reverse_release,

  // Capture pass
  input  logic                capture_enable,
  output logic                capture_job_valid,
  input  logic                capture_job_ready,

  // Result formatter
  output logic                short_record_valid,
  input  logic                short_record_ready,
  input  logic                record_taken,
  input  logic [CW-1:0]       record_context
);

  // ---------------------------------------------------------------
  // Match-end queue
  // ---------------------------------------------------------------
  // A parked context holds at most one match end, and CONTEXTS
  // entries cannot overflow.
  logic [CW-1:0] queue [CONTEXTS];
  logic [CW-1:0] queue_head;
  logic [CW-1:0] queue_tail;
  logic [QW-1:0] queue_count;
  logic          queue_push;
  logic          queue_pop;

  assign queue_push = match_valid;
  assign queue_pop  = (queue_count != '0) && reverse_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= match_context;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == CW'(CONTEXTS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == CW'(CONTEXTS - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + QW'(queue_push) - QW'(queue_pop);
    end
  end

  assign reverse_start   = queue_pop;
  assign reverse_context = queue[queue_head];

  // ---------------------------------------------------------------
  // Hand-off after the reverse pass
  // ---------------------------------------------------------------
  logic to_capture;

  assign to_capture         = capture_enable && reverse_found;
  assign capture_job_valid  = reverse_done && to_capture;
  assign short_record_valid = reverse_done && !to_capture;
  assign reverse_release    = to_capture ? capture_job_ready : short_record_ready;

  // ---------------------------------------------------------------
  // Parked contexts
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (match_valid && (match_context == CW'(c))) begin
          parked[c] <= 1'b1;
        end else if (record_taken && (record_context == CW'(c))) begin
          parked[c] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Reverse start latency
  // ---------------------------------------------------------------
  // Counts from the match-end flag to the first reverse-bank access of
  // a walk that found the reverse pass idle.
  logic       latency_active;
  logic [3:0] latency_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      latency_active <= 1'b0;
      latency_count  <= '0;
    end else if (match_valid && reverse_ready && (queue_count == '0)) begin
      latency_active <= 1'b1;
      latency_count  <= 4'd1;
    end else if (latency_active) begin
      if (reverse_first_access) begin
        latency_active <= 1'b0;
      end else if (latency_count != 4'hf) begin
        latency_count <= latency_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && latency_active && reverse_first_access) begin
      assert (latency_count <= 4'd6);
    end
  end

endmodule
