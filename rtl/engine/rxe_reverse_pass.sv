// ---------------------------------------------------------------
// rxe_reverse_pass.sv  Backward walk for the leftmost start
// ---------------------------------------------------------------

module rxe_reverse_pass
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int WORDS   = rxe_pkg::HISTORY_WORDS / CONTEXTS,
  localparam int DEPTH   = 8 * WORDS,
  localparam int VW      = $clog2(DEPTH + 2)
) (
  input  logic          clk,
  input  logic          reset,

  // Dispatch and context snapshot
  input  logic          start,
  input  logic [CW-1:0] start_context,
  output logic          ready,
  input  logic [31:0]   snapshot_offset,
  input  logic [3:0]    snapshot_count,
  input  logic [63:0]   snapshot_partial,
  input  logic [7:0]    snapshot_pointer,
  input  logic [VW-1:0] snapshot_valid_bytes,

  // History port
  output logic          history_request,
  output logic [7:0]    history_address,
  input  logic          history_grant,
  input  logic [63:0]   history_data,

  // Class map port
  output logic [7:0]    class_byte,
  input  logic [3:0]    class_value,

  // Configuration and table words
  input  logic [7:0]    reverse_start,
  input  logic [127:0]  table_data,
  input  logic [7:0]    table_row,
  input  logic [1:0]    table_write,

  // Result
  output logic          done_valid,
  input  logic          done_ready,
  output logic [CW-1:0] done_context,
  output logic [31:0]   done_end,
  output logic [31:0]   done_start,
  output logic          done_found,
  output logic          done_truncated,
  output logic [7:0]    done_word,
  output logic [2:0]    done_lane,
  output logic          done_in_partial,
  output logic [63:0]   done_partial,
  output logic [7:0]    done_partial_word,

  output logic          first_access
);

  import rxe_pkg::*;

  function automatic logic [7:0] previous_word(input logic [CW-1:0] context_index,
                                               input logic [7:0]    word);
    logic [7:0] first;
    first = 8'(int'(context_index) * WORDS);
    if (word == first) begin
      return 8'(int'(context_index) * WORDS + WORDS - 1);
    end
    return word - 8'd1;
  endfunction

  // ---------------------------------------------------------------
  // Walk control
  // ---------------------------------------------------------------
  logic          busy;
  logic          stop;
  logic [CW-1:0] walk_context;
  // The limits hold the offset one past their byte. The stored offset
  // is then taken at dispatch without a subtract.
  logic [31:0]   end_limit;
  logic          older_bytes;
  logic [63:0]   partial;
  logic [7:0]    partial_word;

  // Window on the history, newest byte first
  logic [63:0]   window;
  logic [2:0]    window_lane;
  logic          window_valid;
  logic [7:0]    window_word;
  logic          window_partial;
  logic [63:0]   spare;
  logic          spare_valid;
  logic [7:0]    spare_word;
  logic          read_pending;
  logic [7:0]    read_word;
  logic [7:0]    pending_word;
  logic [VW-1:0] fetch_left;
  logic [31:0]   fetch_limit;
  logic          fetch_first;

  // Token stages
  logic          r2_valid;
  logic [7:0]    r2_byte;
  logic [31:0]   r2_offset;
  logic [7:0]    r2_word;
  logic [2:0]    r2_lane;
  logic          r2_partial;
  logic          r2_last;
  logic          r2_first;

  logic          r3_valid;
  logic [3:0]    r3_class;
  logic [31:0]   r3_offset;
  logic [7:0]    r3_word;
  logic [2:0]    r3_lane;
  logic          r3_partial;
  logic          r3_last;

  // Result
  logic          found;
  logic          truncated;
  logic [31:0]   candidate_offset;
  logic [7:0]    candidate_word;
  logic [2:0]    candidate_lane;
  logic          candidate_partial;
  logic [31:0]   oldest_offset;
  logic          result_valid;

  assign ready = !busy && !result_valid;

  // ---------------------------------------------------------------
  // Byte fetch
  // ---------------------------------------------------------------
  logic          emit;
  logic [63:0]   source;
  logic [2:0]    source_lane;
  logic [7:0]    source_word;
  logic          source_partial;
  logic [3:0]    window_left;
  logic [VW-1:0] walk_bytes;

  assign source         = window_valid ? window : spare;
  assign source_lane    = window_valid ? window_lane : 3'd7;
  assign source_word    = window_valid ? window_word : spare_word;
  assign source_partial = window_valid && window_partial;
  assign emit           = busy && !stop && (fetch_left != '0) && (window_valid || spare_valid);
  assign window_left    = window_valid ? {1'b0, window_lane} + 4'd1 : 4'd0;

  assign history_request = busy && !stop && !spare_valid && !read_pending
                        && (fetch_left > VW'(window_left));
  assign history_address = read_word;

  assign walk_bytes = (snapshot_valid_bytes > VW'(DEPTH)) ? VW'(DEPTH) : snapshot_valid_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      read_pending <= 1'b0;
      spare_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else if (start) begin
      busy         <= 1'b1;
      read_pending <= 1'b0;
      spare_valid  <= 1'b0;
      window_valid <= 1'b1;
    end else if (stop) begin
      busy         <= 1'b0;
      read_pending <= 1'b0;
      spare_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      if (history_request && history_grant) begin
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
      end

      if (read_pending) begin
        spare_valid <= 1'b1;
      end else if (emit && !window_valid) begin
        spare_valid <= 1'b0;
      end

      if (emit) begin
        window_valid <= (source_lane != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_context   <= start_context;
      end_limit      <= snapshot_offset;
      older_bytes    <= (snapshot_valid_bytes > VW'(DEPTH));
      partial        <= snapshot_partial;
      window         <= snapshot_partial;
      window_lane    <= 3'(snapshot_count - 4'd1);
      window_partial <= 1'b1;
      fetch_left     <= walk_bytes;
      fetch_limit    <= snapshot_offset;
      fetch_first    <= 1'b1;
      if (snapshot_count == 4'd8) begin
        partial_word <= previous_word(start_context, snapshot_pointer);
        window_word  <= previous_word(start_context, snapshot_pointer);
        read_word    <= previous_word(start_context, previous_word(start_context, snapshot_pointer));
      end else begin
        partial_word <= snapshot_pointer;
        window_word  <= snapshot_pointer;
        read_word    <= previous_word(start_context, snapshot_pointer);
      end
    end else begin
      if (history_request && history_grant) begin
        pending_word <= read_word;
        read_word    <= previous_word(walk_context, read_word);
      end
      if (read_pending) begin
        spare      <= history_data;
        spare_word <= pending_word;
      end
      if (emit) begin
        window         <= source;
        window_lane    <= source_lane - 3'd1;
        window_word    <= source_word;
        window_partial <= source_partial;
        fetch_left     <= fetch_left - 1'b1;
        fetch_limit    <= fetch_limit - 32'd1;
        fetch_first    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Class lookup stage
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      r2_byte    <= source[8 * source_lane +: 8];
      r2_offset  <= fetch_limit - 32'd1;
      r2_word    <= source_word;
      r2_lane    <= source_lane;
      r2_partial <= source_partial;
      r2_last    <= (fetch_left == VW'(1));
      r2_first   <= fetch_first;
    end
  end

  assign class_byte = r2_byte;

  // ---------------------------------------------------------------
  // Bank loop
  // ---------------------------------------------------------------
  logic          r2_live;
  logic          r3_live;
  logic [127:0]  bank0_data;
  logic [127:0]  bank1_data;
  logic [127:0]  bank_row;
  logic [15:0]   entry;
  logic [7:0]    entry_next;
  logic [7:0]    held_state;
  logic          use_loop;
  logic [7:0]    preset;
  logic [7:0]    bank_address;
  logic [1:0]    bank_enable;

  assign r2_live = r2_valid && !stop;
  assign r3_live = r3_valid && !stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_live;
    end
  end

  always_ff @(posedge clk) begin
    r3_class <= class_value;
    if (r2_live) begin
      r3_offset  <= r2_offset;
      r3_word    <= r2_word;
      r3_lane    <= r2_lane;
      r3_partial <= r2_partial;
      r3_last    <= r2_last;
    end
  end

  assign bank_row   = r3_class[3] ? bank1_data : bank0_data;
  assign entry      = bank_row[ENTRY_WIDTH * r3_class[2:0] +: ENTRY_WIDTH];
  assign entry_next = entry[ENTRY_NEXT_MSB:ENTRY_NEXT_LSB];

  always_ff @(posedge clk) begin
    if (r3_live) begin
      held_state <= entry_next;
    end
  end

  always_comb begin
    if (|table_write) begin
      preset = table_row;
    end else if (r2_first) begin
      preset = reverse_start;
    end else begin
      preset = held_state;
    end
  end

  assign use_loop     = r2_live && !r2_first && r3_live;
  assign bank_address = use_loop ? entry_next : preset;
  assign first_access = r2_live && r2_first;

  for (genvar b = 0; b < 2; b++) begin : g_bank_enable
    assign bank_enable[b] = r2_live || table_write[b];
  end

  rxe_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (table_write[0]),
    .addr  (bank_address),
    .wdata (table_data),
    .rdata (bank0_data)
  );

  rxe_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (table_write[1]),
    .addr  (bank_address),
    .wdata (table_data),
    .rdata (bank1_data)
  );

  // ---------------------------------------------------------------
  // Walk result
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stop         <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stop <= r3_live && (entry[ENTRY_DEAD] || r3_last);
      if (stop) begin
        result_valid <= 1'b1;
      end else if (done_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      found <= 1'b0;
    end else if (r3_live && entry[ENTRY_ACCEPT]) begin
      found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_live) begin
      oldest_offset <= r3_offset;
      truncated     <= r3_last && !entry[ENTRY_DEAD] && older_bytes;
      if (entry[ENTRY_ACCEPT]) begin
        candidate_offset  <= r3_offset;
        candidate_word    <= r3_word;
        candidate_lane    <= r3_lane;
        candidate_partial <= r3_partial;
      end
    end
  end

  assign done_valid        = result_valid;
  assign done_context      = walk_context;
  assign done_end          = end_limit - 32'd1;
  assign done_start        = found ? candidate_offset : oldest_offset;
  assign done_found        = found;
  assign done_truncated    = truncated;
  assign done_word         = candidate_word;
  assign done_lane         = candidate_lane;
  assign done_in_partial   = candidate_partial;
  assign done_partial      = partial;
  assign done_partial_word = partial_word;

endmodule
