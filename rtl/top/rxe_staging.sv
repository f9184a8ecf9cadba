// ---------------------------------------------------------------
// rxe_staging.sv  Packet staging buffers and descriptor queues
// ---------------------------------------------------------------

module rxe_staging
  import rxe_pkg::*;
#(
  parameter  int PACKETS = 64,
  localparam int CW      = $clog2(CONTEXTS),
  localparam int PW      = $clog2(PACKETS),
  localparam int RW      = $clog2(PACKETS + 1)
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

  // Current packet of each context
  output logic [ENGINES-1:0][CONTEXTS-1:0]             desc_data_ready,
  output logic [ENGINES-1:0][CONTEXTS-1:0]             desc_clear_ready,
  output logic [ENGINES-1:0][CONTEXTS-1:0]             desc_complete,
  output logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_read,
  output logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_end,
  output logic [ENGINES-1:0][CONTEXTS-1:0][3:0]        desc_last_count,
  output logic [ENGINES-1:0][CONTEXTS-1:0][CONTEXTS-1:0] desc_older,
  output logic [ENGINES-1:0][CONTEXTS-1:0]             desc_loading,

  // Distributor picks, one cycle late
  input  logic                                         update_valid,
  input  logic [1:0]                                   update_engine,
  input  logic [CW-1:0]                                update_index,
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
  logic         row_complete;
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
  // Row ends come from compares of the beat's count with the open row,
  // because the sum arrives too late for the row count and the merge.
  assign full_row     = (beat_count > ~fill);
  assign row_complete = (beat_count == 5'(-fill));
  assign remainder    = total[4:0];
  assign has_content  = open_q || (beat_count != 5'd0) || beat_clear;
  assign push_full    = beat_valid && full_row;
  assign push_tail    = beat_valid && beat_end && has_content && !(full_row && row_complete);
  assign tail_has_row = !row_complete;
  assign row_base     = alloc_row_q[beat_engine];

  // Byte alignment
  assign shift   = {fill[3:0], 3'b000};
  assign rotated = (beat_data << shift) | (beat_data >> (8'd128 - {1'b0, shift}));

  // Bytes past the packet's end are written as zero.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      if (p < int'(fill)) begin
        merged[8*p +: 8] = assembly_q[8*p +: 8];
      end else if (5'(p - int'(fill)) < beat_count) begin
        merged[8*p +: 8] = rotated[8*(p%16) +: 8];
      end else begin
        merged[8*p +: 8] = 8'd0;
      end
    end
    for (int q = 0; q < 16; q++) begin
      overflow[8*q +: 8] = (6'(q + 32 - int'(fill)) < {1'b0, beat_count}) ? rotated[8*q +: 8] : 8'd0;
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
      // The steps arrive late, so they only select a sum made ahead
      for (int e = 0; e < ENGINES; e++) begin
        if (beat_engine == 2'(e)) begin
          case ({push_full, push_tail && tail_has_row})
            2'b11:        alloc_row_q[e] <= alloc_row_q[e] + 8'd2;
            2'b10, 2'b01: alloc_row_q[e] <= alloc_row_q[e] + 8'd1;
            default:      ;
          endcase
        end
      end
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
  // Packet list
  // ---------------------------------------------------------------
  // Every packet of an engine has an entry in a circular list in arrival
  // order, and its rows lie back to back in the engine's SRAM rows, so
  // an entry keeps no start pointer: a packet starts where the one
  // before it ended. Each context has one current packet, the oldest of
  // its packets not yet sent in full, and the distributor picks among
  // the current packets only. A waiting entry becomes current once its
  // context has none, whatever its place in the list, so a packet is
  // never held behind packets of another context.
  typedef struct packed {
    logic [CW-1:0] context_id;
    logic [8:0]    end_pointer;
    logic [3:0]    last_count;
    logic          clear;
  } entry_t;

  entry_t [ENGINES-1:0][PACKETS-1:0] list_q;
  entry_t [ENGINES-1:0]              port_data;
  logic   [PACKETS-1:0]              waiting_q     [ENGINES];
  logic   [PW-1:0]                   head_q        [ENGINES];
  logic   [PW-1:0]                   tail_q        [ENGINES];
  logic   [RW-1:0]                   count_q       [ENGINES];
  logic   [8:0]                      head_start_q  [ENGINES];
  logic   [RW-1:0]                   reserved_q    [ENGINES];
  logic   [7:0]                      release_q     [ENGINES];
  logic   [ENGINES-1:0]              packet_open_q;

  // Current packets. Read and end pointers count 16-byte words. The
  // distributor adds one to the read pointer of the packet it picks and
  // hands it back on update_next in the next cycle, so the current
  // packets hold no incrementer of their own.
  logic   [CONTEXTS-1:0]             current_q     [ENGINES];
  logic   [CONTEXTS-1:0]             complete_q    [ENGINES];
  logic   [CONTEXTS-1:0]             clear_q       [ENGINES];
  logic   [PW-1:0]                   index_q       [ENGINES][CONTEXTS];
  logic   [8:0]                      read_q        [ENGINES][CONTEXTS];
  logic   [8:0]                      end_q         [ENGINES][CONTEXTS];
  logic   [3:0]                      last_q        [ENGINES][CONTEXTS];
  logic   [CONTEXTS-1:0]             older_q       [ENGINES][CONTEXTS];

  // A context whose current packet is sent in full while a later packet
  // of it waits keeps the place of the sent packet until that one is
  // loaded, from the cycle that the last word's pointer arrives. The
  // distributor counts it as the oldest packet with words to send, so the
  // gap of the search and load does not let a younger packet of another
  // context ahead of it.
  logic   [CONTEXTS-1:0]             loading_q     [ENGINES];
  logic   [PW-1:0]                   newest_q      [ENGINES][CONTEXTS];
  logic   [CONTEXTS-1:0]             has_next      [ENGINES];

  // List port. One entry is read in each cycle, at the index registered
  // in the cycle before, to retire the head, to find the start of a
  // packet from the end of the one before it, or to make it current.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_RETIRE,
    PORT_START,
    PORT_LOAD
  } port_op_t;

  port_op_t                          port_op_q     [ENGINES];
  port_op_t                          port_op_next  [ENGINES];
  logic   [PW-1:0]                   port_index_q  [ENGINES];
  logic   [PW-1:0]                   port_index_next [ENGINES];
  logic   [PW-1:0]                   load_index_q  [ENGINES];
  logic   [8:0]                      load_start_q  [ENGINES];

  logic   [8:0]                      write_end;
  logic   [ENGINES-1:0]              write_here;
  logic   [PW-1:0]                   write_slot    [ENGINES];
  logic   [ENGINES-1:0]              push;
  logic   [ENGINES-1:0]              retire;
  logic   [ENGINES-1:0]              load;
  logic   [ENGINES-1:0]              reserve;
  logic   [ENGINES-1:0]              room;
  logic   [RW-1:0]                   reserved_up   [ENGINES];
  logic   [RW-1:0]                   reserved_down [ENGINES];
  logic   [CONTEXTS-1:0]             drained       [ENGINES];
  logic   [CONTEXTS-1:0]             finished      [ENGINES];
  logic   [CONTEXTS-1:0]             holds_head    [ENGINES];
  logic   [8:0]                      head_read     [ENGINES];
  logic   [ENGINES-1:0]              head_waiting;
  logic   [ENGINES-1:0]              can_retire;
  logic   [8:0]                      port_next_start [ENGINES];

  logic   [ENGINES-1:0]              found;
  logic   [PW-1:0]                   found_index   [ENGINES];

  entry_t [ENGINES-1:0]              load_entry;
  logic   [ENGINES-1:0]              load_bypass;
  logic   [ENGINES-1:0]              load_complete;
  logic   [CW-1:0]                   load_context  [ENGINES];

  assign write_end = {write_q.row, 1'b0} + 9'(write_q.words);

  // Search for an entry to load
  // A sweep reads the list eight entries a cycle in age order, from the
  // head at its start round to the entry before it, and stays on a group
  // while it holds an entry to load. A context met with an entry that is
  // passed over is skipped to the end of the sweep, so a context's
  // packets become current in arrival order. Slots that the head has left
  // since the sweep started are passed over as well, because the tail can
  // write new packets there ahead of older ones that the sweep has not
  // reached.
  localparam int GROUPS = PACKETS / 8;
  localparam int GW     = $clog2(GROUPS);

  for (genvar e = 0; e < ENGINES; e++) begin : g_search
    logic [PW-1:0]       sweep_head_q;
    logic [GW:0]         sweep_step_q;
    logic [CONTEXTS-1:0] skipped_q;
    logic [GW-1:0]       group;
    logic signed [PW+2:0] retired_end_q;
    logic signed [PW+2:0] retired_stay;
    logic signed [PW+2:0] retired_step;
    logic signed [PW+2:0] retired_start;
    logic [7:0]          in_range;
    logic [7:0]          group_waiting;
    logic [7:0]          loadable;
    logic [CONTEXTS-1:0] passed;
    logic [2:0]          first;

    assign group = sweep_head_q[PW-1:3] + sweep_step_q[GW-1:0];

    // Entries of the group below retired_end_q lie in slots that the head
    // has left since the sweep started. It counts the retires since the
    // start from the sweep's first slot, less eight a step, and is kept in
    // flops with its next values made ahead, because the sum had no room
    // ahead of the search (-230 ps on the placed top).
    assign retired_stay  = retired_end_q + (PW+3)'(retire[e]);
    assign retired_step  = retired_stay - (PW+3)'(8);
    assign retired_start = (PW+3)'(head_q[e][2:0]) + (PW+3)'(retire[e]);

    always_comb begin
      passed   = '0;
      first    = '0;
      for (int k = 0; k < 8; k++) begin
        if (sweep_step_q == '0) begin
          in_range[k] = (3'(k) >= sweep_head_q[2:0]);
        end else if (sweep_step_q == (GW+1)'(GROUPS)) begin
          in_range[k] = (3'(k) < sweep_head_q[2:0]);
        end else begin
          in_range[k] = 1'b1;
        end
        in_range[k] = in_range[k] && ($signed((PW+3)'(k)) >= retired_end_q);
        group_waiting[k] = in_range[k] && waiting_q[e][{group, 3'(k)}];
        loadable[k] = group_waiting[k] && !current_q[e][list_q[e][{group, 3'(k)}].context_id]
                   && !skipped_q[list_q[e][{group, 3'(k)}].context_id];
        if (group_waiting[k]) begin
          passed[list_q[e][{group, 3'(k)}].context_id] = 1'b1;
        end
      end
      for (int k = 7; k >= 0; k--) begin
        if (loadable[k]) begin
          first = 3'(k);
        end
      end
      found[e]       = (loadable != '0);
      found_index[e] = {group, first};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sweep_head_q  <= '0;
        sweep_step_q  <= '0;
        retired_end_q <= '0;
        skipped_q     <= '0;
      end else if (!found[e] && (sweep_step_q == (GW+1)'(GROUPS))) begin
        sweep_head_q  <= head_q[e];
        sweep_step_q  <= '0;
        retired_end_q <= retired_start;
        skipped_q     <= '0;
      end else if (!found[e]) begin
        sweep_step_q  <= sweep_step_q + 1'b1;
        retired_end_q <= retired_step;
        skipped_q     <= skipped_q | passed;
      end else begin
        retired_end_q <= retired_stay;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      write_here[e] = write_q.valid && (write_q.engine == 2'(e));
      write_slot[e] = write_q.first ? tail_q[e] : tail_q[e] - 1'b1;
      push[e]       = write_here[e] && write_q.first;
      reserve[e]    = beat_valid && (beat_engine == 2'(e)) && first && (full_row || (beat_end && has_content));
      room[e]       = (8'(alloc_row_q[e] - release_q[e]) <= 8'(ROWS - ROW_MARGIN))
                   && (reserved_q[e] <= RW'(PACKETS - DESCRIPTOR_MARGIN));
      reserved_up[e]   = reserved_q[e] + 1'b1;
      reserved_down[e] = reserved_q[e] - 1'b1;

      // Current packets
      head_read[e] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        drained[e][c]    = (read_q[e][c] == end_q[e][c]);
        finished[e][c]   = complete_q[e][c] && !clear_q[e][c] && drained[e][c];
        holds_head[e][c] = (current_q[e][c] || loading_q[e][c]) && (index_q[e][c] == head_q[e]);
        has_next[e][c]   = (newest_q[e][c] != index_q[e][c])
                        || (push[e] && (write_q.context_id == CW'(c)));
        head_read[e]     = head_read[e] | (holds_head[e][c] ? read_q[e][c] : '0);
      end

      // The head retires once it is neither waiting nor current. A retire
      // moves the head, so two never follow each other.
      head_waiting[e] = waiting_q[e][head_q[e]];
      can_retire[e]   = (count_q[e] != '0) && !head_waiting[e] && (holds_head[e] == '0)
                     && (port_op_q[e] != PORT_RETIRE);
      port_next_start[e] = {8'((port_data[e].end_pointer + 9'd1) >> 1), 1'b0};

      retire[e] = (port_op_q[e] == PORT_RETIRE);
      load[e]   = (port_op_q[e] == PORT_LOAD);

      // A row written to the entry in the cycle it is loaded goes straight
      // to the current packet.
      load_bypass[e]   = write_here[e] && (write_slot[e] == load_index_q[e]);
      if (load_bypass[e]) begin
        load_entry[e]    = {port_data[e].context_id, write_end, write_q.last_count, write_q.clear};
        load_complete[e] = write_q.last;
      end else begin
        load_entry[e]    = port_data[e];
        load_complete[e] = !(packet_open_q[e] && (load_index_q[e] == tail_q[e] - 1'b1));
      end
      load_context[e] = load_entry[e].context_id;

      // Next port operation. A load is always two reads, its start from
      // the packet before and then the entry itself, and the search is
      // not run again in the cycle of a load, which would find the same
      // entry.
      port_op_next[e]    = PORT_IDLE;
      port_index_next[e] = port_index_q[e];
      if (port_op_q[e] == PORT_START) begin
        port_op_next[e]    = PORT_LOAD;
        port_index_next[e] = load_index_q[e];
      end else if (can_retire[e]) begin
        port_op_next[e]    = PORT_RETIRE;
        port_index_next[e] = head_q[e];
      end else if (found[e] && (port_op_q[e] != PORT_LOAD)) begin
        port_op_next[e]    = PORT_START;
        port_index_next[e] = found_index[e] - 1'b1;
      end
    end
  end

  assign space_ok = &room;

  // List pointers. The reserve arrives late, so it only selects a count
  // made ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open_q <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        waiting_q[e]    <= '0;
        head_q[e]       <= '0;
        tail_q[e]       <= '0;
        count_q[e]      <= '0;
        reserved_q[e]   <= '0;
        release_q[e]    <= 8'd0;
        port_op_q[e]    <= PORT_IDLE;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        port_op_q[e] <= port_op_next[e];

        if (push[e]) begin
          waiting_q[e][tail_q[e]] <= 1'b1;
          tail_q[e] <= tail_q[e] + 1'b1;
        end
        if (load[e]) begin
          waiting_q[e][load_index_q[e]] <= 1'b0;
        end
        if (retire[e]) begin
          head_q[e] <= head_q[e] + 1'b1;
        end
        count_q[e] <= count_q[e] + RW'(push[e]) - RW'(retire[e]);

        if (reserve[e] && !retire[e]) begin
          reserved_q[e] <= reserved_up[e];
        end else if (retire[e] && !reserve[e]) begin
          reserved_q[e] <= reserved_down[e];
        end

        // Rows are freed up to the head's read pointer
        if (retire[e]) begin
          release_q[e] <= port_next_start[e][8:1];
        end else if (count_q[e] != '0) begin
          release_q[e] <= (holds_head[e] != '0) ? head_read[e][8:1] : head_start_q[e][8:1];
        end

        if (write_here[e] && write_q.first && !write_q.last) begin
          packet_open_q[e] <= 1'b1;
        end else if (write_here[e] && write_q.last) begin
          packet_open_q[e] <= 1'b0;
        end
      end
    end
  end

  // Start of the head and of the packet being loaded
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      port_index_q[e] <= port_index_next[e];
      if (port_op_next[e] == PORT_START) begin
        load_index_q[e] <= found_index[e];
      end

      if (push[e] && ((count_q[e] == '0) || (retire[e] && (count_q[e] == RW'(1))))) begin
        head_start_q[e] <= {write_q.row, 1'b0};
      end else if (retire[e]) begin
        head_start_q[e] <= port_next_start[e];
      end

      // The entry before the head may have been written again
      if (port_op_q[e] == PORT_START) begin
        load_start_q[e] <= (load_index_q[e] == head_q[e]) ? head_start_q[e] : port_next_start[e];
      end
    end
  end

  // List entries
  // Each entry has a clock gate of its own, so its flops take the row
  // event without a hold path. Every row event of a packet carries its
  // context, so a later row rewrites the whole entry. The port reads
  // through an AND-OR of the decoded index.
  for (genvar e = 0; e < ENGINES; e++) begin : g_list
    entry_t                    entry_event;
    logic   [PACKETS-1:0]      port_select;
    entry_t [PACKETS-1:0]      selected;

    assign entry_event.context_id  = write_q.context_id;
    assign entry_event.end_pointer = write_end;
    assign entry_event.last_count  = write_q.last_count;
    assign entry_event.clear       = write_q.clear;

    for (genvar b = 0; b < PACKETS; b++) begin : g_entry
      logic entry_clk;

      rxe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_here[e] && (write_slot[e] == PW'(b))),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        list_q[e][b] <= entry_event;
      end

      assign port_select[b] = (port_index_q[e] == PW'(b));
      assign selected[b]    = port_select[b] ? list_q[e][b] : '0;
    end

    always_comb begin
      port_data[e] = '0;
      for (int b = 0; b < PACKETS; b++) begin
        port_data[e] = port_data[e] | selected[b];
      end
    end
  end

  // Current packet fields
  // The sent packet's entry stays in the list while its context is
  // loading, because its index gives the context's age.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < ENGINES; e++) begin
        current_q[e] <= '0;
        loading_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (load[e] && (load_context[e] == CW'(c))) begin
            current_q[e][c] <= 1'b1;
            loading_q[e][c] <= 1'b0;
          end else if (current_q[e][c] && finished[e][c]) begin
            current_q[e][c] <= 1'b0;
            loading_q[e][c] <= has_next[e][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (push[e] && (write_q.context_id == CW'(c))) begin
          newest_q[e][c] <= tail_q[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (load[e] && (load_context[e] == CW'(c))) begin
          index_q[e][c]    <= load_index_q[e];
          read_q[e][c]     <= load_start_q[e];
          end_q[e][c]      <= load_entry[e].end_pointer;
          last_q[e][c]     <= load_entry[e].last_count;
          clear_q[e][c]    <= load_entry[e].clear;
          complete_q[e][c] <= load_complete[e];
        end else if (write_here[e] && !write_q.first && (write_q.context_id == CW'(c))
                     && current_q[e][c] && (index_q[e][c] == write_slot[e])) begin
          end_q[e][c]      <= write_end;
          last_q[e][c]     <= write_q.last_count;
          clear_q[e][c]    <= write_q.clear;
          complete_q[e][c] <= write_q.last;
        end
        if (update_valid && (update_engine == 2'(e)) && (update_index == CW'(c))) begin
          if (update_clear) begin
            clear_q[e][c] <= 1'b0;
          end else begin
            read_q[e][c] <= update_next;
          end
        end
      end
    end
  end

  // Age order of the current packets. It changes only when a packet is
  // loaded, because every current packet stays in the list while the head
  // moves, so it is kept in flops rather than taken from the pointers on
  // the way to the pick.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int d = 0; d < CONTEXTS; d++) begin
          if (load[e] && (load_context[e] == CW'(c)) && (c != d)) begin
            older_q[e][c][d] <= (PW'(load_index_q[e] - head_q[e]) < PW'(index_q[e][d] - head_q[e]));
          end else if (load[e] && (load_context[e] == CW'(d)) && (c != d)) begin
            older_q[e][c][d] <= (PW'(index_q[e][c] - head_q[e]) < PW'(load_index_q[e] - head_q[e]));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Descriptor outputs
  // ---------------------------------------------------------------
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      assign desc_data_ready[e][c]  = current_q[e][c] && !drained[e][c];
      assign desc_clear_ready[e][c] = current_q[e][c] && complete_q[e][c] && clear_q[e][c] && drained[e][c];
      assign desc_complete[e][c]    = complete_q[e][c];
      assign desc_read[e][c]        = read_q[e][c];
      assign desc_end[e][c]         = end_q[e][c];
      assign desc_last_count[e][c]  = last_q[e][c];
      assign desc_older[e][c]       = older_q[e][c];
      assign desc_loading[e][c]     = loading_q[e][c] || (current_q[e][c] && finished[e][c] && has_next[e][c]);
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
        assert (!(push[e] && (count_q[e] == RW'(PACKETS))))
          else $error("staging: packet list overflow");
        assert (!(load[e] && current_q[e][load_context[e]]))
          else $error("staging: context already has a current packet");
        assert (!(retire[e] && (port_index_q[e] != head_q[e])))
          else $error("staging: retire away from the head");
        for (int b = 0; b < PACKETS; b++) begin
          assert (!(load[e] && waiting_q[e][b] && (list_q[e][b].context_id == load_context[e])
                    && (PW'(b - head_q[e]) < PW'(load_index_q[e] - head_q[e]))))
            else $error("staging: packet made current ahead of an older one of its context");
        end
      end
    end
  end

endmodule
