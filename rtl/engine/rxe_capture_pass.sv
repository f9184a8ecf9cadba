// ---------------------------------------------------------------
// rxe_capture_pass.sv  Anchored pass and capture tag registers
// ---------------------------------------------------------------

module rxe_capture_pass
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int WORDS   = rxe_pkg::HISTORY_WORDS / CONTEXTS,
  localparam int DEPTH   = 8 * WORDS,
  localparam int VW      = $clog2(DEPTH + 2)
) (
  input  logic          clk,
  input  logic          reset,

  // Job from the reverse pass
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [CW-1:0] job_context,
  input  logic [31:0]   job_end,
  input  logic [31:0]   job_start,
  input  logic          job_truncated,
  input  logic [7:0]    job_word,
  input  logic [2:0]    job_lane,
  input  logic          job_in_partial,
  input  logic [63:0]   job_partial,
  input  logic [7:0]    job_partial_word,

  // History port
  output logic          history_request,
  output logic [7:0]    history_address,
  input  logic          history_grant,
  input  logic [63:0]   history_data,

  // Forward bank loop
  output logic          token_valid,
  output logic          token_first,
  output logic [7:0]    token_byte,
  input  logic          consumed,
  input  logic          tag_valid,
  input  logic [2:0]    tag_slot,

  // Record
  output logic          record_valid,
  input  logic          record_ready,
  output logic [CW-1:0] record_context,
  output logic [31:0]   record_end,
  output logic [31:0]   record_start,
  output logic          record_truncated,
  output logic [7:0]    record_tag_mask,
  output logic [127:0]  record_tags
);

  import rxe_pkg::*;

  function automatic logic [7:0] following_word(input logic [CW-1:0] context_index,
                                                input logic [7:0]    word);
    logic [7:0] last;
    last = 8'(int'(context_index) * WORDS + WORDS - 1);
    if (word == last) begin
      return 8'(int'(context_index) * WORDS);
    end
    return word + 8'd1;
  endfunction

  // ---------------------------------------------------------------
  // Job registers
  // ---------------------------------------------------------------
  logic          busy;
  logic          finish;
  logic [CW-1:0] walk_context;
  logic [31:0]   end_offset;
  logic [31:0]   start_offset;
  logic          truncated;
  logic [63:0]   partial;
  logic [7:0]    partial_word;
  logic [2:0]    start_lane;

  // Window on the history, oldest byte first
  logic [63:0]   window;
  logic [2:0]    window_lane;
  logic          window_valid;
  logic [63:0]   spare;
  logic [2:0]    spare_lane;
  logic          spare_valid;
  logic          read_pending;
  logic [2:0]    pending_lane;
  logic [7:0]    read_word;
  logic          read_first;
  logic [VW-1:0] emit_left;
  logic [VW-1:0] consume_left;
  logic [15:0]   consume_index;

  assign job_ready = !busy && !record_valid;

  // ---------------------------------------------------------------
  // Byte fetch
  // ---------------------------------------------------------------
  logic        start;
  logic        emit;
  logic [63:0] source;
  logic [2:0]  source_lane;
  logic [3:0]  window_left;
  logic        fetch_needed;
  logic        fetch_partial;

  assign start         = job_valid && job_ready;
  assign source        = window_valid ? window : spare;
  assign source_lane   = window_valid ? window_lane : spare_lane;
  assign emit          = busy && (emit_left != '0) && (window_valid || spare_valid);
  assign window_left   = window_valid ? 4'd8 - {1'b0, window_lane} : 4'd0;
  assign fetch_needed  = busy && !spare_valid && !read_pending && (emit_left > VW'(window_left));

  // The newest word is taken from the snapshot because it is not in the
  // SRAM yet. The first word can have the same address, because the
  // oldest word of a full ring shares the slot of the partial word.
  assign fetch_partial   = !read_first && (read_word == partial_word);
  assign history_request = fetch_needed && !fetch_partial;
  assign history_address = read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      window_valid <= 1'b0;
      spare_valid  <= 1'b0;
      read_pending <= 1'b0;
    end else if (start) begin
      busy         <= 1'b1;
      window_valid <= job_in_partial;
      spare_valid  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end

      if (history_request && history_grant) begin
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
      end

      if (read_pending || (fetch_needed && fetch_partial)) begin
        spare_valid <= 1'b1;
      end else if (emit && !window_valid) begin
        spare_valid <= 1'b0;
      end

      if (emit) begin
        window_valid <= (source_lane != 3'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_context <= job_context;
      end_offset   <= job_end;
      start_offset <= job_start;
      truncated    <= job_truncated;
      partial      <= job_partial;
      partial_word <= job_partial_word;
      start_lane   <= job_lane;
      window       <= job_partial;
      window_lane  <= job_lane;
      read_word    <= job_word;
      read_first   <= 1'b1;
      emit_left    <= VW'(job_end - job_start + 32'd1);
    end else begin
      if (history_request && history_grant) begin
        pending_lane <= read_first ? start_lane : 3'd0;
        read_word    <= following_word(walk_context, read_word);
        read_first   <= 1'b0;
      end
      if (fetch_needed && fetch_partial) begin
        spare      <= partial;
        spare_lane <= 3'd0;
        read_word  <= following_word(walk_context, read_word);
      end
      if (read_pending) begin
        spare      <= history_data;
        spare_lane <= pending_lane;
      end
      if (emit) begin
        window      <= source;
        window_lane <= source_lane + 3'd1;
        emit_left   <= emit_left - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Token to the forward bank loop
  // ---------------------------------------------------------------
  logic first_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid   <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      token_valid <= emit;
      if (start) begin
        first_pending <= 1'b1;
      end else if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      token_byte  <= source[8 * source_lane +: 8];
      token_first <= first_pending;
    end
  end

  // ---------------------------------------------------------------
  // Tag registers
  // ---------------------------------------------------------------
  logic        tag_write;
  logic [2:0]  tag_write_slot;
  logic [15:0] tag_write_value;
  logic [15:0] tags [TAGS];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write <= 1'b0;
      finish    <= 1'b0;
    end else begin
      tag_write <= consumed && tag_valid;
      finish    <= consumed && (consume_left == VW'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      consume_left  <= VW'(job_end - job_start + 32'd1);
      consume_index <= '0;
    end else if (consumed) begin
      consume_left  <= consume_left - 1'b1;
      consume_index <= consume_index + 16'd1;
    end
    if (consumed) begin
      tag_write_slot  <= tag_slot;
      tag_write_value <= consume_index;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_tag_mask <= '0;
    end else if (tag_write) begin
      record_tag_mask[tag_write_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAGS; k++) begin
      if (start) begin
        tags[k] <= '0;
      end else if (tag_write && (tag_write_slot == 3'(k))) begin
        tags[k] <= tag_write_value;
      end
    end
  end

  // ---------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (finish) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  assign record_context   = walk_context;
  assign record_end       = end_offset;
  assign record_start     = start_offset;
  assign record_truncated = truncated;

  for (genvar k = 0; k < TAGS; k++) begin : g_tag
    assign record_tags[RECORD_TAG_WIDTH * k +: RECORD_TAG_WIDTH] = tags[k];
  end

endmodule
