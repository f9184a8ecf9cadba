// ---------------------------------------------------------------
// rxe_result_formatter.sv  Match records into result words
// ---------------------------------------------------------------

module rxe_result_formatter
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic          clk,
  input  logic          reset,

  // Records with captures
  input  logic          capture_valid,
  output logic          capture_ready,
  input  logic [CW-1:0] capture_context,
  input  logic [31:0]   capture_end,
  input  logic [31:0]   capture_start,
  input  logic          capture_truncated,
  input  logic [7:0]    capture_tag_mask,
  input  logic [127:0]  capture_tags,

  // Records without captures
  input  logic          short_valid,
  output logic          short_ready,
  input  logic [CW-1:0] short_context,
  input  logic [31:0]   short_end,
  input  logic [31:0]   short_start,
  input  logic          short_found,
  input  logic          short_truncated,

  // Context release
  output logic          record_taken,
  output logic [CW-1:0] record_context,

  // Hub
  input  logic          match_ready,
  output logic          match_valid,
  output logic          match_last,
  output logic [63:0]   match_data,

  output logic          empty
);

  import rxe_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam int FW         = $clog2(FIFO_DEPTH);

  // ---------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------
  logic [63:0] words [4];
  logic [2:0]  words_left;
  logic        take;
  logic        fifo_full;
  logic        push;

  assign take           = (words_left == 3'd0);
  assign capture_ready  = take;
  assign short_ready    = take && !capture_valid;
  assign record_taken   = take && (capture_valid || short_valid);
  assign record_context = capture_valid ? capture_context : short_context;
  assign push           = (words_left != 3'd0) && !fifo_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= 3'd0;
    end else if (record_taken) begin
      words_left <= capture_valid ? 3'd4 : 3'd2;
    end else if (push) begin
      words_left <= words_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      words[0] <= '0;
      words[1] <= '0;
      if (capture_valid) begin
        words[0][RECORD_CONTEXT_MSB:RECORD_CONTEXT_LSB]   <= 4'(capture_context);
        words[0][RECORD_CAPTURES]                         <= 1'b1;
        words[0][RECORD_TRUNCATED]                        <= capture_truncated;
        words[0][RECORD_FOUND]                            <= 1'b1;
        words[0][RECORD_TAG_MASK_MSB:RECORD_TAG_MASK_LSB] <= capture_tag_mask;
        words[0][RECORD_END_MSB:RECORD_END_LSB]           <= capture_end;
        words[1][RECORD_START_MSB:RECORD_START_LSB]       <= capture_start;
        words[2]                                          <= capture_tags[0 +: 64];
        words[3]                                          <= capture_tags[64 +: 64];
      end else begin
        words[0][RECORD_CONTEXT_MSB:RECORD_CONTEXT_LSB]   <= 4'(short_context);
        words[0][RECORD_TRUNCATED]                        <= short_truncated;
        words[0][RECORD_FOUND]                            <= short_found;
        words[0][RECORD_END_MSB:RECORD_END_LSB]           <= short_end;
        words[1][RECORD_START_MSB:RECORD_START_LSB]       <= short_start;
      end
    end else if (push) begin
      words[0] <= words[1];
      words[1] <= words[2];
      words[2] <= words[3];
    end
  end

  // ---------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------
  logic [64:0]   fifo [FIFO_DEPTH];
  logic [FW-1:0] write_pointer;
  logic [FW-1:0] read_pointer;
  logic [FW:0]   fifo_count;
  logic          ready_q;
  logic          pop;

  assign fifo_full = (fifo_count == (FW + 1)'(FIFO_DEPTH));
  assign pop       = ready_q && (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= {words_left == 3'd1, words[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (FW + 1)'(push) - (FW + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------
  // Words leave only in the cycle after the registered copy of
  // match_ready was high. The hub takes every word it sees.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q     <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      ready_q     <= match_ready;
      match_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {match_last, match_data} <= fifo[read_pointer];
    end
  end

  assign empty = (words_left == 3'd0) && (fifo_count == '0) && !match_valid;

endmodule
