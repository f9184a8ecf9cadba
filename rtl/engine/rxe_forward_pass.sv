// ---------------------------------------------------------------
// rxe_forward_pass.sv  Forward DFA loop and context switch
// ---------------------------------------------------------------

module rxe_forward_pass
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SW      = (rxe_pkg::BEATS > 1) ? $clog2(rxe_pkg::BEATS) : 1,
  localparam int WORDS   = rxe_pkg::HISTORY_WORDS / CONTEXTS,
  localparam int DEPTH   = 8 * WORDS,
  localparam int VW      = $clog2(DEPTH + 2)
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // Input buffers
  input  logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0]       slot_full,
  input  logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0]       slot_clear,
  input  logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0][4:0]  slot_count,
  output logic [CW-1:0]                        read_context,
  output logic [SW-1:0]                        read_slot,
  output logic [3:0]                           read_index,
  input  logic [7:0]                           read_byte,
  output logic                                 release_valid,
  output logic [CW-1:0]                        release_context,

  // Sequencer
  input  logic [CONTEXTS-1:0]                  parked,
  output logic                                 match_valid,
  output logic [CW-1:0]                        match_context,
  output logic                                 scanned,

  // Context store
  output logic [CW-1:0]                        state_context,
  input  logic [7:0]                           state_value,
  input  logic                                 state_fresh,
  output logic [CW-1:0]                        base_context,
  input  logic [31:0]                          base_offset,
  input  logic [3:0]                           base_count,
  input  logic [63:0]                          base_partial,
  input  logic [7:0]                           base_pointer,
  input  logic [VW-1:0]                        base_valid_bytes,
  input  logic                                 base_fresh,
  output logic                                 save_valid,
  output logic [CW-1:0]                        save_context,
  output logic [7:0]                           save_state,
  output logic [31:0]                          save_offset,
  output logic [3:0]                           save_count,
  output logic [63:0]                          save_partial,
  output logic [7:0]                           save_pointer,
  output logic [VW-1:0]                        save_valid_bytes,
  output logic                                 save_fresh,
  input  logic                                 clear_valid,

  // Class map port
  output logic [7:0]                           class_byte,
  input  logic [3:0]                           class_value,

  // Capture pass
  input  logic                                 capture_valid,
  input  logic                                 capture_first,
  input  logic [7:0]                           capture_byte,
  output logic                                 capture_consumed,
  output logic                                 capture_tag_valid,
  output logic [2:0]                           capture_tag_slot,

  // Configuration and table words
  input  logic [7:0]                           forward_start,
  input  logic [7:0]                           anchored_start,
  input  logic [127:0]                         table_data,
  input  logic [7:0]                           table_row,
  input  logic [1:0]                           table_write,

  // History write
  output logic                                 history_write,
  output logic [7:0]                           history_address,
  output logic [63:0]                          history_data
);

  import rxe_pkg::*;

  localparam int AW = $clog2(BEATS + 1);

  function automatic logic [7:0] first_word(input logic [CW-1:0] context_index);
    return 8'(int'(context_index) * WORDS);
  endfunction

  function automatic logic [7:0] last_word(input logic [CW-1:0] context_index);
    return 8'(int'(context_index) * WORDS + WORDS - 1);
  endfunction

  function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
    return (slot == SW'(BEATS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------
  logic          advance;

  logic          pick_valid;
  logic [CW-1:0] pick_context;

  logic          f1_valid;
  logic [CW-1:0] f1_context;
  logic [SW-1:0] f1_slot;
  logic [3:0]    f1_index;
  logic          f1_end;
  logic          f1_clear;

  logic          f2_valid;
  logic [CW-1:0] f2_context;
  logic [SW-1:0] f2_slot;
  logic [3:0]    f2_index;
  logic          f2_end;
  logic          f2_clear;
  logic [7:0]    f2_byte;

  logic          f3_valid;
  logic [CW-1:0] f3_context;
  logic [SW-1:0] f3_slot;
  logic [3:0]    f3_index;
  logic          f3_end;
  logic          f3_clear;
  logic [7:0]    f3_byte;

  logic          loop_capture;
  logic [3:0]    loop_class;

  // Match flag and the read position that follows the match
  logic          match_q;
  logic [CW-1:0] match_context_q;
  logic [SW-1:0] match_slot_q;
  logic [3:0]    match_index_q;

  logic          squash_f1;
  logic          squash_f2;
  logic          squash_f3;

  assign squash_f1 = match_q && (f1_context == match_context_q);
  assign squash_f2 = match_q && (f2_context == match_context_q);
  assign squash_f3 = match_q && (f3_context == match_context_q);

  // The capture pass has priority on the class port and the banks, and
  // every forward stage holds while it has a byte.
  assign advance = !capture_valid;

  // ---------------------------------------------------------------
  // Context pick
  // ---------------------------------------------------------------
  logic [SW-1:0]       pick_slot   [CONTEXTS];
  logic [3:0]          pick_index  [CONTEXTS];
  logic [AW-1:0]       slots_ahead [CONTEXTS];
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] candidate_end;
  logic [CONTEXTS-1:0] candidate_clear;
  logic [CW-1:0]       last_pick;
  logic                last_pick_end;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_candidate
    logic [BEATS-1:0]      full;
    logic [BEATS-1:0]      clear;
    logic [BEATS-1:0][4:0] count;
    logic [4:0]            slot_bytes;

    assign full       = slot_full[c];
    assign clear      = slot_clear[c];
    assign count      = slot_count[c];
    assign slot_bytes = count[pick_slot[c]];

    assign candidate_clear[c] = clear[pick_slot[c]];
    assign candidate_end[c]   = candidate_clear[c] || ({1'b0, pick_index[c]} + 5'd1 == slot_bytes);
    assign eligible[c]        = full[pick_slot[c]]
                             && (slots_ahead[c] != AW'(BEATS))
                             && !parked[c]
                             && !(match_q && (match_context_q == CW'(c)));
  end

  // Stay on a context to the end of its slot, then round robin
  logic [CONTEXTS-1:0] above_last;
  logic [CONTEXTS-1:0] eligible_above;
  logic [CW-1:0]       lowest_above;
  logic [CW-1:0]       lowest_any;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      above_last[c] = (CW'(c) > last_pick);
    end
    eligible_above = eligible & above_last;

    lowest_above = '0;
    lowest_any   = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible_above[c]) begin
        lowest_above = CW'(c);
      end
      if (eligible[c]) begin
        lowest_any = CW'(c);
      end
    end

    pick_valid = advance && (|eligible);
    if (eligible[last_pick] && !last_pick_end) begin
      pick_context = last_pick;
    end else if (|eligible_above) begin
      pick_context = lowest_above;
    end else begin
      pick_context = lowest_any;
    end
  end

  logic          loop_live;
  logic          loop_byte;
  logic          loop_clear;

  assign loop_live  = f3_valid && !squash_f3;
  assign loop_byte  = loop_live && !f3_clear;
  assign loop_clear = loop_live && f3_clear;

  assign release_valid   = loop_live && f3_end;
  assign release_context = f3_context;

  // Pick positions run ahead of the committed ones. A match end rewinds
  // its context to the byte after the match, which drops the bytes of
  // that context still in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pick_slot[c]  <= '0;
        pick_index[c] <= '0;
        slots_ahead[c] <= '0;
      end
      last_pick     <= '0;
      last_pick_end <= 1'b1;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic pick_here;
        logic release_here;

        pick_here    = pick_valid && (pick_context == CW'(c));
        release_here = release_valid && (release_context == CW'(c));

        if (match_q && (match_context_q == CW'(c))) begin
          pick_slot[c]  <= match_slot_q;
          pick_index[c] <= match_index_q;
          slots_ahead[c] <= '0;
        end else begin
          if (pick_here) begin
            if (candidate_end[c]) begin
              pick_slot[c]  <= next_slot(pick_slot[c]);
              pick_index[c] <= '0;
            end else begin
              pick_index[c] <= pick_index[c] + 4'd1;
            end
          end
          slots_ahead[c] <= slots_ahead[c] + AW'(pick_here && candidate_end[c]) - AW'(release_here);
        end
      end
      if (pick_valid) begin
        last_pick     <= pick_context;
        last_pick_end <= candidate_end[pick_context];
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage 1: byte read from the input buffer
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else if (advance) begin
      f1_valid <= pick_valid;
    end else if (squash_f1) begin
      f1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f1_context <= pick_context;
      f1_slot    <= pick_slot[pick_context];
      f1_index   <= pick_index[pick_context];
      f1_end     <= candidate_end[pick_context];
      f1_clear   <= candidate_clear[pick_context];
    end
  end

  assign read_context = f1_context;
  assign read_slot    = f1_slot;
  assign read_index   = f1_index;

  // ---------------------------------------------------------------
  // Stage 2: class lookup
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else if (advance) begin
      f2_valid <= f1_valid && !squash_f1;
    end else if (squash_f2) begin
      f2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f2_context <= f1_context;
      f2_slot    <= f1_slot;
      f2_index   <= f1_index;
      f2_end     <= f1_end;
      f2_clear   <= f1_clear;
      f2_byte    <= read_byte;
    end
  end

  assign class_byte = capture_valid ? capture_byte : f2_byte;

  // ---------------------------------------------------------------
  // Stage 3: bank loop
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      f3_valid     <= 1'b0;
      loop_capture <= 1'b0;
    end else begin
      f3_valid     <= advance && f2_valid && !squash_f2;
      loop_capture <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_class <= class_value;
    if (advance) begin
      f3_context <= f2_context;
      f3_slot    <= f2_slot;
      f3_index   <= f2_index;
      f3_end     <= f2_end;
      f3_clear   <= f2_clear;
      f3_byte    <= f2_byte;
    end
  end

  // Entry select
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;
  logic [127:0] bank_row;
  logic [15:0]  entry;
  logic [7:0]   entry_next;

  assign bank_row   = loop_class[3] ? bank1_data : bank0_data;
  assign entry      = bank_row[ENTRY_WIDTH * loop_class[2:0] +: ENTRY_WIDTH];
  assign entry_next = entry[ENTRY_NEXT_MSB:ENTRY_NEXT_LSB];

  // ---------------------------------------------------------------
  // Working and loaded context
  // ---------------------------------------------------------------
  // The working registers hold the newest values of the last context
  // scanned, and the store receives them one cycle later. The load
  // register is filled from the store one stage ahead of the loop, and
  // takes the working registers instead when they hold the same context
  // (context A, B, A).
  logic          work_valid;
  logic          work_dirty;
  logic [CW-1:0] work_context;
  logic [7:0]    work_state;
  logic [31:0]   work_offset;
  logic [3:0]    work_count;
  logic [63:0]   work_partial;
  logic [7:0]    work_pointer;
  logic [VW-1:0] work_valid_bytes;
  logic          work_fresh;

  logic [31:0]   load_offset;
  logic [3:0]    load_count;
  logic [63:0]   load_partial;
  logic [7:0]    load_pointer;
  logic [VW-1:0] load_valid_bytes;

  assign base_context = f2_context;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (work_valid && (work_context == f2_context)) begin
        load_offset      <= work_offset;
        load_count       <= work_count;
        load_partial     <= work_partial;
        load_pointer     <= work_pointer;
        load_valid_bytes <= work_valid_bytes;
      end else if (base_fresh) begin
        load_offset      <= '0;
        load_count       <= '0;
        load_pointer     <= first_word(f2_context);
        load_valid_bytes <= '0;
      end else begin
        load_offset      <= base_offset;
        load_count       <= base_count;
        load_partial     <= base_partial;
        load_pointer     <= base_pointer;
        load_valid_bytes <= base_valid_bytes;
      end
    end
  end

  logic          base_from_work;
  logic [31:0]   byte_offset;
  logic [3:0]    byte_count;
  logic [63:0]   byte_partial;
  logic [7:0]    byte_pointer;
  logic [VW-1:0] byte_valid_bytes;

  assign base_from_work   = work_valid && (work_context == f3_context);
  assign byte_offset      = base_from_work ? work_offset      : load_offset;
  assign byte_count       = base_from_work ? work_count       : load_count;
  assign byte_partial     = base_from_work ? work_partial     : load_partial;
  assign byte_pointer     = base_from_work ? work_pointer     : load_pointer;
  assign byte_valid_bytes = base_from_work ? work_valid_bytes : load_valid_bytes;

  // Byte append
  logic          restart_word;
  logic [2:0]    insert_lane;
  logic [63:0]   next_partial;
  logic [3:0]    next_count;
  logic          word_full;
  logic [7:0]    next_pointer;
  logic [VW-1:0] next_valid_bytes;

  always_comb begin
    restart_word = (byte_count == 4'd0) || (byte_count == 4'd8);
    insert_lane  = restart_word ? 3'd0 : byte_count[2:0];
    next_count   = restart_word ? 4'd1 : byte_count + 4'd1;
    for (int lane = 0; lane < 8; lane++) begin
      next_partial[8 * lane +: 8] = (insert_lane == 3'(lane)) ? f3_byte : byte_partial[8 * lane +: 8];
    end
    word_full = (next_count == 4'd8);
    if (!word_full) begin
      next_pointer = byte_pointer;
    end else if (byte_pointer == last_word(f3_context)) begin
      next_pointer = first_word(f3_context);
    end else begin
      next_pointer = byte_pointer + 8'd1;
    end
    // Valid bytes saturate at DEPTH + 1, one more than the history
    // holds, to mark a stream with bytes older than the history.
    if (byte_valid_bytes == VW'(DEPTH + 1)) begin
      next_valid_bytes = byte_valid_bytes;
    end else begin
      next_valid_bytes = byte_valid_bytes + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_valid) begin
      work_valid <= 1'b0;
    end else if (loop_live) begin
      work_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      work_dirty <= 1'b0;
    end else begin
      work_dirty <= loop_live;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_byte) begin
      work_context     <= f3_context;
      work_state       <= entry_next;
      work_offset      <= byte_offset + 32'd1;
      work_count       <= next_count;
      work_partial     <= next_partial;
      work_pointer     <= next_pointer;
      work_valid_bytes <= next_valid_bytes;
      work_fresh       <= 1'b0;
    end else if (loop_clear) begin
      work_context     <= f3_context;
      work_offset      <= '0;
      work_count       <= '0;
      work_pointer     <= first_word(f3_context);
      work_valid_bytes <= '0;
      work_fresh       <= 1'b1;
    end
  end

  assign save_valid       = work_dirty;
  assign save_context     = work_context;
  assign save_state       = work_state;
  assign save_offset      = work_offset;
  assign save_count       = work_count;
  assign save_partial     = work_partial;
  assign save_pointer     = work_pointer;
  assign save_valid_bytes = work_valid_bytes;
  assign save_fresh       = work_fresh;

  // ---------------------------------------------------------------
  // History write staging
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      history_write <= 1'b0;
    end else begin
      history_write <= loop_byte && word_full;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_byte && word_full) begin
      history_address <= byte_pointer;
      history_data    <= next_partial;
    end
  end

  // ---------------------------------------------------------------
  // Match end and scan count
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      match_q <= 1'b0;
    end else begin
      match_q <= loop_byte && entry[ENTRY_ACCEPT];
    end
  end

  always_ff @(posedge clk) begin
    match_context_q <= f3_context;
    match_slot_q    <= f3_end ? next_slot(f3_slot) : f3_slot;
    match_index_q   <= f3_end ? 4'd0 : f3_index + 4'd1;
  end

  assign match_valid   = match_q;
  assign scanned       = loop_byte;
  assign match_context = match_context_q;

  // ---------------------------------------------------------------
  // Capture pass entries
  // ---------------------------------------------------------------
  logic [7:0] capture_state;

  always_ff @(posedge clk) begin
    if (loop_capture) begin
      capture_state <= entry_next;
    end
  end

  assign capture_consumed  = loop_capture;
  assign capture_tag_valid = entry[ENTRY_TAG_VALID];
  assign capture_tag_slot  = entry[ENTRY_TAG_MSB:ENTRY_TAG_LSB];

  // ---------------------------------------------------------------
  // Bank address
  // ---------------------------------------------------------------
  // Every term of the preset and of the loop select comes from a
  // register. Only the final 2:1 select is on the loop from rd_out.
  logic       next_forward;
  logic       use_loop;
  logic [7:0] load_state;
  logic [7:0] preset;
  logic [7:0] bank_address;
  logic [1:0] bank_enable;

  assign state_context = f2_context;
  assign next_forward  = advance && f2_valid && !squash_f2 && !f2_clear;

  always_comb begin
    if (loop_clear && (f3_context == f2_context)) begin
      load_state = forward_start;
    end else if (work_valid && (work_context == f2_context)) begin
      load_state = work_fresh ? forward_start : work_state;
    end else begin
      load_state = state_fresh ? forward_start : state_value;
    end

    if (|table_write) begin
      preset = table_row;
    end else if (capture_valid) begin
      preset = capture_first ? anchored_start : capture_state;
    end else begin
      preset = load_state;
    end

    if (capture_valid) begin
      use_loop = loop_capture && !capture_first;
    end else begin
      use_loop = next_forward && loop_byte && (f3_context == f2_context);
    end
  end

  assign bank_address = use_loop ? entry_next : preset;

  for (genvar b = 0; b < 2; b++) begin : g_bank_enable
    assign bank_enable[b] = capture_valid || next_forward || table_write[b];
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

endmodule
