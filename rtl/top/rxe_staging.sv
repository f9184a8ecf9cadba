// ---------------------------------------------------------------
// rxe_staging.sv  Packet staging buffers and descriptor queues
// ---------------------------------------------------------------

module rxe_staging
  import rxe_pkg::*;
#(
  parameter  int DESCRIPTORS = 8,
  parameter  int BACKLOG     = 56,
  localparam int CW          = $clog2(CONTEXTS),
  localparam int DW          = $clog2(DESCRIPTORS),
  localparam int BLW         = $clog2(BACKLOG),
  localparam int RW          = $clog2(DESCRIPTORS + BACKLOG + 1)
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Beats from ingress
  input  logic                                         beat_valid,
  input  logic [1:0]                                   beat_engine,
  input  logic [CW-1:0]                                beat_context,
  input  logic [4:0]                                   beat_count,
  input  logic [127:0]                                 beat_data,
  input  logic                                         beat_end,
  input  logic                                         beat_clear,
  output logic                                         space_ok,

  // Descriptor state
  output logic [ENGINES-1:0][DESCRIPTORS-1:0]          desc_data_ready,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0]          desc_clear_ready,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0]          desc_complete,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0][CW-1:0]  desc_context,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0][8:0]     desc_read,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0][8:0]     desc_end,
  output logic [ENGINES-1:0][DESCRIPTORS-1:0][3:0]     desc_last_count,
  output logic [ENGINES-1:0][DW-1:0]                   desc_head,

  // Distributor picks, one cycle late
  input  logic                                         update_valid,
  input  logic [1:0]                                   update_engine,
  input  logic [DW-1:0]                                update_index,
  input  logic                                         update_clear,
  input  logic [8:0]                                   update_next,

  // Read port
  input  logic                                         read_valid,
  input  logic                                         read_sram,
  input  logic [7:0]                                   read_address,
  output logic [1:0]                                   write_busy,
  output logic [1:0][255:0]                            read_data
);

  // ---------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------
  // Each engine owns 128 rows of 32 bytes in one SRAM. A packet
  // starts on a row, and its words are 16 bytes except the last.
  localparam int ROWS = 128;

  // Up to four beats are accepted before they reach the room check
  // below. Together with the open row they can emit seven rows and
  // open four packets, so that much room is kept back.
  localparam int ROW_MARGIN         = 8;
  localparam int DESCRIPTOR_MARGIN  = 4;

  // ---------------------------------------------------------------
  // Row assembly
  // ---------------------------------------------------------------
  logic         open_q;
  logic         first_q;
  logic [4:0]   fill_q;
  logic [255:0] assembly_q;
  logic [7:0]   alloc_row_q [ENGINES];

  logic [4:0]   fill;
  logic         first;
  logic [5:0]   total;
  logic         full_row;
  logic [4:0]   remainder;
  logic         has_content;
  logic         push_full;
  logic         push_tail;
  logic         tail_has_row;
  logic [7:0]   row_base;
  logic [6:0]   shift;
  logic [127:0] rotated;
  logic [255:0] merged;
  logic [127:0] overflow;
  logic [255:0] carry_row;

  assign fill         = open_q ? fill_q : 5'd0;
  assign first        = open_q ? first_q : 1'b1;
  assign total        = {1'b0, fill} + {1'b0, beat_count};
  assign full_row     = total[5];
  assign remainder    = total[4:0];
  assign has_content  = open_q || (beat_count != 5'd0) || beat_clear;
  assign push_full    = beat_valid && full_row;
  assign push_tail    = beat_valid && beat_end && has_content && !(full_row && (remainder == 5'd0));
  assign tail_has_row = (remainder != 5'd0);
  assign row_base     = alloc_row_q[beat_engine];

  // Byte alignment
  assign shift   = {fill[3:0], 3'b000};
  assign rotated = (beat_data << shift) | (beat_data >> (8'd128 - {1'b0, shift}));

  // Bytes past the packet's end are written as zero.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      if (p < int'(fill)) begin
        merged[8*p +: 8] = assembly_q[8*p +: 8];
      end else if (p < int'(total)) begin
        merged[8*p +: 8] = rotated[8*(p%16) +: 8];
      end else begin
        merged[8*p +: 8] = 8'd0;
      end
    end
    for (int q = 0; q < 16; q++) begin
      overflow[8*q +: 8] = (q < int'(remainder)) ? rotated[8*q +: 8] : 8'd0;
    end
  end

  assign carry_row = full_row ? {128'd0, overflow} : merged;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q  <= 1'b0;
      first_q <= 1'b0;
      fill_q  <= 5'd0;
      for (int e = 0; e < ENGINES; e++) begin
        alloc_row_q[e] <= 8'd0;
      end
    end else if (beat_valid) begin
      open_q  <= !beat_end && has_content;
      first_q <= first && !push_full;
      fill_q  <= remainder;
      alloc_row_q[beat_engine] <= row_base + 8'(push_full) + 8'(push_tail && tail_has_row);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      assembly_q <= carry_row;
    end
  end

  // ---------------------------------------------------------------
  // Row events
  // ---------------------------------------------------------------
  typedef struct packed {
    logic          valid;
    logic          has_row;
    logic [1:0]    engine;
    logic [CW-1:0] context_id;
    logic [7:0]    row;
    logic [1:0]    words;
    logic          first;
    logic          last;
    logic [3:0]    last_count;
    logic          clear;
  } row_event_t;

  row_event_t full_event;
  row_event_t tail_event;
  row_event_t pending_q;
  row_event_t write_q;
  row_event_t pending_next;
  row_event_t write_next;
  logic [255:0] write_data_q;

  // A tail event closes the packet. It holds the partial last row, or
  // no row at all when the packet ended on a row boundary or was
  // cleared before any byte.
  always_comb begin
    full_event            = '0;
    full_event.valid      = push_full;
    full_event.has_row    = 1'b1;
    full_event.engine     = beat_engine;
    full_event.context_id    = beat_context;
    full_event.row        = row_base;
    full_event.words      = 2'd2;
    full_event.first      = first;
    full_event.last       = beat_end && (remainder == 5'd0);
    full_event.last_count = 4'd15;

    tail_event            = '0;
    tail_event.valid      = push_tail;
    tail_event.has_row    = tail_has_row;
    tail_event.engine     = beat_engine;
    tail_event.context_id    = beat_context;
    tail_event.row        = row_base + 8'(push_full);
    tail_event.words      = !tail_has_row ? 2'd0 : ((remainder > 5'd16) ? 2'd2 : 2'd1);
    tail_event.first      = first && !push_full;
    tail_event.last       = 1'b1;
    tail_event.last_count = 4'(remainder - 5'd1);
    tail_event.clear      = beat_clear;
  end

  // Two events come together only at a packet end that follows a beat
  // that emitted nothing, and the next beat then opens a new packet and
  // cannot fill a row. One pending event is enough, and its row is the
  // one just left in assembly_q, which is written out before the next
  // beat can replace it.
  always_comb begin
    if (pending_q.valid) begin
      write_next = pending_q;
    end else if (full_event.valid) begin
      write_next = full_event;
    end else begin
      write_next = tail_event;
    end
    pending_next       = tail_event;
    pending_next.valid = tail_event.valid && (pending_q.valid || full_event.valid);
  end

  always_ff @(posedge clk) begin
    write_q   <= write_next;
    pending_q <= pending_next;
    if (reset) begin
      write_q.valid   <= 1'b0;
      pending_q.valid <= 1'b0;
    end
  end

  // Outside a pending event every row written is the merged one,
  // because a partial tail row is only written alone when the beat
  // did not fill a row.
  always_ff @(posedge clk) begin
    write_data_q <= pending_q.valid ? assembly_q : merged;
  end

  // ---------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------
  // Engines 0 and 1 share u_sram0, engines 2 and 3 share u_sram1. A
  // row write takes the port, and the distributor holds its read.
  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][7:0]  sram_address;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_busy[s]   = write_q.valid && write_q.has_row && (write_q.engine[1] == 1'(s));
      sram_ce[s]      = write_busy[s] || (read_valid && (read_sram == 1'(s)));
      sram_we[s]      = write_busy[s];
      sram_address[s] = write_busy[s] ? {write_q.engine[0], write_q.row[6:0]} : read_address;
    end
  end

  rxe_sram_256x256 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_address[0]),
    .wdata (write_data_q),
    .rdata (read_data[0])
  );

  rxe_sram_256x256 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_address[1]),
    .wdata (write_data_q),
    .rdata (read_data[1])
  );

  // ---------------------------------------------------------------
  // Descriptor queues
  // ---------------------------------------------------------------
  // The distributor picks from the window, the DESCRIPTORS oldest
  // packets of each engine. Read and end pointers count 16-byte words.
  // The distributor adds one to the read pointer of the packet it picks
  // and hands it back on update_next in the next cycle, so the entries
  // hold no incrementer of their own. An entry that is still to be
  // updated is not picked again, and it cannot retire, because it is not
  // yet drained or still waits for its clear.
  logic [DESCRIPTORS-1:0]  valid_q    [ENGINES];
  logic [DESCRIPTORS-1:0]  complete_q [ENGINES];
  logic [DESCRIPTORS-1:0]  clear_q    [ENGINES];
  logic [CW-1:0]           context_q  [ENGINES][DESCRIPTORS];
  logic [8:0]              read_q     [ENGINES][DESCRIPTORS];
  logic [8:0]              end_q      [ENGINES][DESCRIPTORS];
  logic [3:0]              last_q     [ENGINES][DESCRIPTORS];
  logic [DW-1:0]           head_q     [ENGINES];
  logic [DW-1:0]           tail_q     [ENGINES];
  logic [RW-1:0]           reserved_q [ENGINES];
  logic [7:0]              release_q  [ENGINES];

  // Younger packets wait in a circular backlog in arrival order. Packets
  // of one engine lie back to back, so an entry keeps no start pointer:
  // the oldest one starts where the packet before it ended.
  typedef struct packed {
    logic [CW-1:0] context_id;
    logic [8:0]    end_pointer;
    logic [3:0]    last_count;
    logic          clear;
  } backlog_entry_t;

  backlog_entry_t [ENGINES-1:0][BACKLOG-1:0] backlog_q;
  backlog_entry_t [ENGINES-1:0]              backlog_oldest;
  logic [BLW-1:0]          backlog_head_q    [ENGINES];
  logic [BLW-1:0]          backlog_tail_q    [ENGINES];
  logic [BLW:0]            backlog_count_q   [ENGINES];
  logic [8:0]              backlog_start_q   [ENGINES];
  logic [ENGINES-1:0]      packet_open_q;

  logic [DESCRIPTORS-1:0]  drained    [ENGINES];
  logic [DESCRIPTORS-1:0]  finished   [ENGINES];
  logic [8:0]              head_read  [ENGINES];
  logic [ENGINES-1:0]      write_here;
  logic [ENGINES-1:0]      retire;
  logic [ENGINES-1:0]      reserve;
  logic [ENGINES-1:0]      room;
  logic [RW-1:0]           reserved_up    [ENGINES];
  logic [RW-1:0]           reserved_down  [ENGINES];
  logic [8:0]              write_end;

  logic [ENGINES-1:0]      backlog_busy;
  logic [ENGINES-1:0]      to_backlog;
  logic [ENGINES-1:0]      push;
  logic [ENGINES-1:0]      move;
  logic [BLW-1:0]          backlog_slot   [ENGINES];
  logic [8:0]              move_end       [ENGINES];

  logic [ENGINES-1:0]      window_write;
  logic [ENGINES-1:0]      window_first;
  logic [DW-1:0]           window_slot    [ENGINES];
  logic [CW-1:0]           window_context [ENGINES];
  logic [8:0]              window_read    [ENGINES];
  logic [8:0]              window_end     [ENGINES];
  logic [3:0]              window_last    [ENGINES];
  logic                    window_clear   [ENGINES];
  logic                    window_complete[ENGINES];

  assign write_end = {write_q.row, 1'b0} + 9'(write_q.words);

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < DESCRIPTORS; i++) begin
        drained[e][i]  = (read_q[e][i] == end_q[e][i]);
        finished[e][i] = complete_q[e][i] && !clear_q[e][i] && drained[e][i];
      end
      head_read[e]  = read_q[e][head_q[e]];
      write_here[e] = write_q.valid && (write_q.engine == 2'(e));
      retire[e]     = valid_q[e][head_q[e]] && finished[e][head_q[e]];
      reserve[e]    = beat_valid && (beat_engine == 2'(e)) && first && (push_full || push_tail);
      room[e]       = (8'(alloc_row_q[e] - release_q[e]) <= 8'(ROWS - ROW_MARGIN))
                   && (reserved_q[e] <= RW'(DESCRIPTORS + BACKLOG - DESCRIPTOR_MARGIN));
      reserved_up[e]   = reserved_q[e] + 1'b1;
      reserved_down[e] = reserved_q[e] - 1'b1;

      // A new packet joins the backlog while the backlog holds packets or
      // the window is full, and its later rows follow it there.
      backlog_busy[e]   = (backlog_count_q[e] != '0);
      to_backlog[e]     = backlog_busy[e] || (write_q.first && valid_q[e][tail_q[e]]);
      push[e]           = write_here[e] && write_q.first && to_backlog[e];

      // The oldest backlog entry moves into a free window slot, but not
      // in a cycle in which a row of that same packet is written to it.
      move[e]     = backlog_busy[e] && !valid_q[e][tail_q[e]]
                 && !(write_here[e] && !write_q.first && (backlog_count_q[e] == (BLW+1)'(1)));
      move_end[e] = backlog_oldest[e].end_pointer;

      // A new packet takes the tail entry, its later rows the one before
      if (write_q.first) begin
        backlog_slot[e] = backlog_tail_q[e];
      end else if (backlog_tail_q[e] == '0) begin
        backlog_slot[e] = BLW'(BACKLOG - 1);
      end else begin
        backlog_slot[e] = backlog_tail_q[e] - 1'b1;
      end

      // Window write
      window_write[e] = move[e] || (write_here[e] && !to_backlog[e]);
      window_first[e] = move[e] || write_q.first;
      window_slot[e]  = window_first[e] ? tail_q[e] : tail_q[e] - 1'b1;
      if (move[e]) begin
        window_context[e]  = backlog_oldest[e].context_id;
        window_read[e]     = backlog_start_q[e];
        window_end[e]      = move_end[e];
        window_last[e]     = backlog_oldest[e].last_count;
        window_clear[e]    = backlog_oldest[e].clear;
        window_complete[e] = !(packet_open_q[e] && (backlog_count_q[e] == (BLW+1)'(1)));
      end else begin
        window_context[e]  = write_q.context_id;
        window_read[e]     = {write_q.row, 1'b0};
        window_end[e]      = write_end;
        window_last[e]     = write_q.last_count;
        window_clear[e]    = write_q.clear;
        window_complete[e] = write_q.last;
      end
    end
  end

  assign space_ok = &room;

  // Queue pointers. A retired packet has read == end, so the next row
  // to free follows from the head read pointer alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open_q <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        valid_q[e]         <= '0;
        head_q[e]          <= '0;
        tail_q[e]          <= '0;
        reserved_q[e]      <= '0;
        release_q[e]       <= 8'd0;
        backlog_head_q[e]  <= '0;
        backlog_tail_q[e]  <= '0;
        backlog_count_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (window_write[e] && window_first[e]) begin
          valid_q[e][tail_q[e]] <= 1'b1;
          tail_q[e] <= tail_q[e] + 1'b1;
        end
        if (retire[e]) begin
          valid_q[e][head_q[e]] <= 1'b0;
          head_q[e]             <= head_q[e] + 1'b1;
        end
        // The reserve arrives late, so it only selects a count made ahead
        if (reserve[e] && !retire[e]) begin
          reserved_q[e] <= reserved_up[e];
        end else if (retire[e] && !reserve[e]) begin
          reserved_q[e] <= reserved_down[e];
        end
        if (retire[e]) begin
          release_q[e] <= 8'((head_read[e] + 9'd1) >> 1);
        end else if (valid_q[e][head_q[e]]) begin
          release_q[e] <= head_read[e][8:1];
        end

        if (push[e]) begin
          backlog_tail_q[e] <= (backlog_tail_q[e] == BLW'(BACKLOG - 1)) ? '0 : backlog_tail_q[e] + 1'b1;
        end
        if (move[e]) begin
          backlog_head_q[e] <= (backlog_head_q[e] == BLW'(BACKLOG - 1)) ? '0 : backlog_head_q[e] + 1'b1;
        end
        backlog_count_q[e] <= backlog_count_q[e] + (BLW+1)'(push[e]) - (BLW+1)'(move[e]);

        if (write_here[e] && write_q.first && !write_q.last) begin
          packet_open_q[e] <= 1'b1;
        end else if (write_here[e] && write_q.last) begin
          packet_open_q[e] <= 1'b0;
        end
      end
    end
  end

  // Start of the oldest backlog entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (push[e] && (!backlog_busy[e] || (move[e] && (backlog_count_q[e] == (BLW+1)'(1))))) begin
        backlog_start_q[e] <= {write_q.row, 1'b0};
      end else if (move[e]) begin
        backlog_start_q[e] <= {8'((move_end[e] + 9'd1) >> 1), 1'b0};
      end
    end
  end

  // Backlog fields
  // Each entry has a clock gate of its own, so its flops take the row
  // event without a hold path. Every row event of a packet carries its
  // context, so a later row rewrites the whole entry. The oldest entry is
  // read through an AND-OR of the decoded head.
  for (genvar e = 0; e < ENGINES; e++) begin : g_backlog
    backlog_entry_t                            entry_event;
    logic           [BACKLOG-1:0]              head_select;
    backlog_entry_t [BACKLOG-1:0]              selected;

    assign entry_event.context_id  = write_q.context_id;
    assign entry_event.end_pointer = write_end;
    assign entry_event.last_count  = write_q.last_count;
    assign entry_event.clear       = write_q.clear;

    for (genvar b = 0; b < BACKLOG; b++) begin : g_entry
      logic entry_clk;

      rxe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_here[e] && to_backlog[e] && (backlog_slot[e] == BLW'(b))),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        backlog_q[e][b] <= entry_event;
      end

      assign head_select[b] = (backlog_head_q[e] == BLW'(b));
      assign selected[b]    = head_select[b] ? backlog_q[e][b] : '0;
    end

    always_comb begin
      backlog_oldest[e] = '0;
      for (int b = 0; b < BACKLOG; b++) begin
        backlog_oldest[e] = backlog_oldest[e] | selected[b];
      end
    end
  end

  // Window fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < DESCRIPTORS; i++) begin
        if (window_write[e] && (window_slot[e] == DW'(i))) begin
          if (window_first[e]) begin
            context_q[e][i] <= window_context[e];
            read_q[e][i]    <= window_read[e];
          end
          end_q[e][i]      <= window_end[e];
          complete_q[e][i] <= window_complete[e];
          clear_q[e][i]    <= window_clear[e];
          last_q[e][i]     <= window_last[e];
        end
        if (update_valid && (update_engine == 2'(e)) && (update_index == DW'(i))) begin
          if (update_clear) begin
            clear_q[e][i] <= 1'b0;
          end else begin
            read_q[e][i] <= update_next;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Descriptor outputs
  // ---------------------------------------------------------------
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    assign desc_head[e] = head_q[e];
    for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_entry
      assign desc_data_ready[e][i]  = valid_q[e][i] && !drained[e][i];
      assign desc_clear_ready[e][i] = valid_q[e][i] && complete_q[e][i] && clear_q[e][i] && drained[e][i];
      assign desc_complete[e][i]    = complete_q[e][i];
      assign desc_context[e][i]     = context_q[e][i];
      assign desc_read[e][i]        = read_q[e][i];
      assign desc_end[e][i]         = end_q[e][i];
      assign desc_last_count[e][i]  = last_q[e][i];
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pending_q.valid && full_event.valid))
        else $error("staging: row event lost");
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(window_write[e] && window_first[e] && valid_q[e][tail_q[e]]))
          else $error("staging: descriptor window overflow");
        assert (!(push[e] && (backlog_count_q[e] == (BLW+1)'(BACKLOG))))
          else $error("staging: descriptor backlog overflow");
      end
    end
  end

endmodule
