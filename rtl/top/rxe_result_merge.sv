// ---------------------------------------------------------------
// rxe_result_merge.sv  Record merge, result queue, output stage
// ---------------------------------------------------------------

module rxe_result_merge
  import rxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  // Engine record words
  input  logic [ENGINES-1:0]          match_valid,
  input  logic [ENGINES-1:0]          match_last,
  input  logic [ENGINES-1:0][63:0]    match_data,
  output logic [ENGINES-1:0]          match_ready,

  // Results port
  output logic [63:0]                 res_data,
  output logic                        res_last,
  output logic                        res_valid,
  input  logic                        res_ready,

  // Counter event
  output logic                        record_valid,
  output logic [1:0]                  record_engine
);

  localparam int RECEIVE = 4;
  localparam int QUEUE   = 128;
  localparam int SLOTS   = 3;
  localparam int CREDITS = SLOTS + 1;

  // ---------------------------------------------------------------
  // Receive buffers
  // ---------------------------------------------------------------
  // The hub takes every word an engine sends, because the engine acts
  // on a registered copy of match_ready. Ready is high only while all
  // four entries are free, which covers the words already on their way.
  logic [63:0]         receive_data_q  [ENGINES][RECEIVE];
  logic [RECEIVE-1:0]  receive_last_q  [ENGINES];
  logic [1:0]          receive_write_q [ENGINES];
  logic [1:0]          receive_read_q  [ENGINES];
  logic [2:0]          receive_count_q [ENGINES];
  logic [2:0]          count_next      [ENGINES];
  logic [ENGINES-1:0]  take;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      count_next[e] = receive_count_q[e] + 3'(match_valid[e]) - 3'(take[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        receive_write_q[e] <= 2'd0;
        receive_read_q[e]  <= 2'd0;
        receive_count_q[e] <= 3'd0;
        match_ready[e]     <= 1'b0;
      end else begin
        receive_count_q[e] <= count_next[e];
        match_ready[e]     <= (count_next[e] == 3'd0);
        if (match_valid[e]) begin
          receive_write_q[e] <= receive_write_q[e] + 2'd1;
        end
        if (take[e]) begin
          receive_read_q[e] <= receive_read_q[e] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (match_valid[e]) begin
        receive_data_q[e][receive_write_q[e]] <= match_data[e];
        receive_last_q[e][receive_write_q[e]] <= match_last[e];
      end
    end
  end

  // ---------------------------------------------------------------
  // Record arbitration
  // ---------------------------------------------------------------
  // An engine keeps its turn from the header to the last word of its
  // record, so records never interleave.
  logic                locked_q;
  logic [1:0]          current_q;
  logic [1:0]          turn_q;
  logic [ENGINES-1:0]  waiting;
  logic                found;
  logic [1:0]          chosen;
  logic [63:0]         chosen_data;
  logic                chosen_last;

  logic                merged_valid_q;
  logic [63:0]         merged_data_q;
  logic                merged_free;
  logic                merged_taken;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      waiting[e] = (receive_count_q[e] != 3'd0) && (!locked_q || (current_q == 2'(e)));
    end
    found  = 1'b0;
    chosen = turn_q;
    for (int k = 0; k < ENGINES; k++) begin
      if (!found && waiting[2'(turn_q + 2'(k))]) begin
        found  = 1'b1;
        chosen = 2'(turn_q + 2'(k));
      end
    end
  end

  assign chosen_data = receive_data_q[chosen][receive_read_q[chosen]];
  assign chosen_last = receive_last_q[chosen][receive_read_q[chosen]];
  assign merged_free = !merged_valid_q || merged_taken;

  always_comb begin
    take = '0;
    if (found && merged_free) begin
      take[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked_q       <= 1'b0;
      current_q      <= 2'd0;
      turn_q         <= 2'd0;
      merged_valid_q <= 1'b0;
      record_valid   <= 1'b0;
    end else begin
      record_valid <= 1'b0;
      if (found && merged_free) begin
        locked_q  <= !chosen_last;
        current_q <= chosen;
        if (chosen_last) begin
          turn_q       <= chosen + 2'd1;
          record_valid <= 1'b1;
        end
      end
      merged_valid_q <= (found && merged_free) || (merged_valid_q && !merged_taken);
    end
  end

  // The header gets the engine number in flow bits 1:0.
  always_ff @(posedge clk) begin
    if (found && merged_free) begin
      merged_data_q <= chosen_data;
      if (!locked_q) begin
        merged_data_q[RECORD_ENGINE_MSB:RECORD_ENGINE_LSB] <= chosen;
      end
    end
    if (found && merged_free && chosen_last) begin
      record_engine <= chosen;
    end
  end

  // ---------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------
  // The queue is bypassed while it is empty. With a backlog, writes
  // and reads take turns on its single port.
  logic [7:0]        queue_count_q;
  logic [6:0]        queue_write_q;
  logic [6:0]        queue_read_q;
  logic              queue_reading_q;
  logic              read_turn_q;
  logic [63:0]       queue_rdata;
  logic [2:0]        credit_q;
  logic              credit_return_q;

  logic              bypass;
  logic              want_write;
  logic              want_read;
  logic              do_read;
  logic              do_write;

  assign bypass     = merged_valid_q && (queue_count_q == 8'd0) && !queue_reading_q && (credit_q != 3'd0);
  assign want_write = merged_valid_q && !bypass && (queue_count_q != 8'(QUEUE))
                   && !((queue_count_q == 8'd0) && queue_reading_q);
  assign want_read  = (queue_count_q != 8'd0) && (credit_q != 3'd0);
  assign do_read    = want_read && (!want_write || read_turn_q);
  assign do_write   = want_write && !do_read;

  assign merged_taken = bypass || do_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q   <= 8'd0;
      queue_write_q   <= 7'd0;
      queue_read_q    <= 7'd0;
      queue_reading_q <= 1'b0;
      read_turn_q     <= 1'b0;
      credit_q        <= 3'(CREDITS);
    end else begin
      queue_count_q   <= queue_count_q + 8'(do_write) - 8'(do_read);
      queue_reading_q <= do_read;
      credit_q        <= credit_q - 3'(bypass || do_read) + 3'(credit_return_q);
      if (do_write) begin
        queue_write_q <= queue_write_q + 7'd1;
        read_turn_q   <= 1'b1;
      end
      if (do_read) begin
        queue_read_q <= queue_read_q + 7'd1;
        read_turn_q  <= 1'b0;
      end
    end
  end

  rxe_sram_128x64 u_queue (
    .clk   (clk),
    .ce    (do_write || do_read),
    .we    (do_write),
    .addr  (do_write ? queue_write_q : queue_read_q),
    .wdata (merged_data_q),
    .rdata (queue_rdata)
  );

  // ---------------------------------------------------------------
  // Spine register
  // ---------------------------------------------------------------
  // The queue holds 64-bit words only. Records leave whole and in
  // order, so res_last is rebuilt from the word's place in its record,
  // which ends at word 1, or at word 3 when the header's captures bit
  // is set.
  logic        spine_valid_q;
  logic [63:0] spine_data_q;
  logic        spine_last_q;
  logic [1:0]  position_q;
  logic        long_q;
  logic        spine_load;
  logic [63:0] spine_word;
  logic        spine_last;

  assign spine_load = bypass || queue_reading_q;
  assign spine_word = bypass ? merged_data_q : queue_rdata;
  assign spine_last = (position_q == 2'd3) || ((position_q == 2'd1) && !long_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid_q <= 1'b0;
      spine_last_q  <= 1'b0;
      position_q    <= 2'd0;
      long_q        <= 1'b0;
    end else begin
      spine_valid_q <= spine_load;
      if (spine_load) begin
        spine_last_q <= spine_last;
        position_q   <= spine_last ? 2'd0 : position_q + 2'd1;
        if (position_q == 2'd0) begin
          long_q <= spine_word[RECORD_CAPTURES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spine_load) begin
      spine_data_q <= spine_word;
    end
  end

  // ---------------------------------------------------------------
  // Output stage at the east edge
  // ---------------------------------------------------------------
  // res_ready only steers the output register and its three slots
  // here. The hub sees it as a registered credit return, and holds a
  // credit for each of the four places.
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [63:0] slot_data_q [SLOTS];
  logic        slot_last_q [SLOTS];
  logic [1:0]  slot_write_q;
  logic [1:0]  slot_read_q;
  logic [1:0]  slot_count_q;

  logic        sent;
  logic        out_free;
  logic        from_slot;
  logic        direct;
  logic        to_slot;

  assign sent      = out_valid_q && res_ready;
  assign out_free  = !out_valid_q || sent;
  assign from_slot = out_free && (slot_count_q != 2'd0);
  assign direct    = out_free && (slot_count_q == 2'd0) && spine_valid_q;
  assign to_slot   = spine_valid_q && !direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q     <= 1'b0;
      slot_write_q    <= 2'd0;
      slot_read_q     <= 2'd0;
      slot_count_q    <= 2'd0;
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= sent;
      if (out_free) begin
        out_valid_q <= from_slot || direct;
      end
      slot_count_q <= slot_count_q + 2'(to_slot) - 2'(from_slot);
      if (to_slot) begin
        slot_write_q <= (slot_write_q == 2'(SLOTS - 1)) ? 2'd0 : slot_write_q + 2'd1;
      end
      if (from_slot) begin
        slot_read_q <= (slot_read_q == 2'(SLOTS - 1)) ? 2'd0 : slot_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_slot) begin
      slot_data_q[slot_write_q] <= spine_data_q;
      slot_last_q[slot_write_q] <= spine_last_q;
    end
    if (from_slot) begin
      out_data_q <= slot_data_q[slot_read_q];
    end else if (direct) begin
      out_data_q <= spine_data_q;
    end
  end

  // res_last is a control output, so it has a known value from reset on
  always_ff @(posedge clk) begin
    if (reset) begin
      out_last_q <= 1'b0;
    end else if (from_slot) begin
      out_last_q <= slot_last_q[slot_read_q];
    end else if (direct) begin
      out_last_q <= spine_last_q;
    end
  end

  // res_valid is forced low by an asynchronously asserted reset of its
  // own, placed with the output stage at the east edge. The hub's reset
  // synchronizer is some 390 um away, too far for the port budget.
  logic out_rst_n;

  rxe_reset_sync out_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (out_rst_n)
  );

  assign res_valid = out_valid_q && out_rst_n;
  assign res_data  = out_data_q;
  assign res_last  = out_last_q;

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(match_valid[e] && (receive_count_q[e] == 3'(RECEIVE)) && !take[e]))
          else $error("result merge: receive buffer overflow");
      end
      assert (!(to_slot && (slot_count_q == 2'(SLOTS)) && !from_slot))
        else $error("result merge: output slot overflow");
    end
  end

endmodule
