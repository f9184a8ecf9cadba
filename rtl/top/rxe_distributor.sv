// ---------------------------------------------------------------
// rxe_distributor.sv  Feed bus scheduler and engine credits
// ---------------------------------------------------------------

module rxe_distributor
  import rxe_pkg::*;
#(
  localparam int CW      = $clog2(CONTEXTS),
  localparam int BW      = $clog2(BEATS + 1)
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         pause,

  // Load word from the register file
  input  logic                                         load_valid,
  input  logic [1:0]                                   load_kind,
  input  logic [9:0]                                   load_addr,
  input  logic [127:0]                                 load_data,
  output logic                                         load_taken,

  // Credit returns
  input  logic [ENGINES-1:0]                           stat_credit_valid,
  input  logic [ENGINES-1:0][3:0]                      stat_credit_context,
  input  logic [ENGINES-1:0]                           stat_scanned,

  // Current packet of each context in staging
  input  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_data_ready,
  input  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_clear_ready,
  input  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_complete,
  input  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_read,
  input  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_end,
  input  logic [ENGINES-1:0][CONTEXTS-1:0][3:0]        desc_last_count,
  input  logic [ENGINES-1:0][CONTEXTS-1:0][CONTEXTS-1:0] desc_older,
  input  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_loading,

  // Pick, one cycle late
  output logic                                         update_valid,
  output logic [1:0]                                   update_engine,
  output logic [CW-1:0]                                update_index,
  output logic                                         update_clear,
  output logic [8:0]                                   update_next,

  // Staging read port
  output logic                                         read_valid,
  output logic                                         read_sram,
  output logic [7:0]                                   read_address,
  input  logic [1:0]                                   write_busy,
  input  logic [1:0][255:0]                            read_data,

  // Feed word, registered in the feed pipe
  output logic [ENGINES-1:0]                           word_valid,
  output logic [1:0]                                   word_kind,
  output logic [3:0]                                   word_context,
  output logic [4:0]                                   word_count,
  output logic [9:0]                                   word_addr,
  output logic [127:0]                                 word_data,

  output logic                                         busy
);

  // ---------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------
  logic [BW-1:0]                     credit_q [ENGINES][CONTEXTS];
  logic [ENGINES-1:0][CONTEXTS-1:0]  credit_up;
  logic [ENGINES-1:0][CONTEXTS-1:0]  credit_down;
  logic                              pick_valid;
  logic [1:0]                        pick_engine;
  logic [CW-1:0]                     pick_context;

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit_engine
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_credit_context
      assign credit_up[e][c]   = stat_credit_valid[e] && (stat_credit_context[e] == 4'(c));
      assign credit_down[e][c] = pick_valid && (pick_engine == 2'(e)) && (pick_context == CW'(c));

      always_ff @(posedge clk) begin
        if (reset) begin
          credit_q[e][c] <= BW'(BEATS);
        end else begin
          credit_q[e][c] <= credit_q[e][c] + BW'(credit_up[e][c]) - BW'(credit_down[e][c]);
          assert (!(credit_up[e][c] && !credit_down[e][c] && (credit_q[e][c] == BW'(BEATS))))
            else $error("distributor: credit returned above BEATS");
          assert (!(credit_down[e][c] && (credit_q[e][c] == '0)))
            else $error("distributor: word sent without credit");
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Candidate per engine
  // ---------------------------------------------------------------
  // The oldest current packet with a word to send and a credit for its
  // context. A candidate is one cycle old when it is used, and staging
  // moves a picked packet one cycle after the pick, so an engine picked
  // in one cycle is skipped in the next two. A candidate built from a
  // packet that had not yet moved could send its last word twice, or
  // send a clear word for a drained packet.
  function automatic logic [CONTEXTS-1:0] oldest(
    input logic [CONTEXTS-1:0]               request,
    input logic [CONTEXTS*CONTEXTS-1:0]      older
  );
    logic [CONTEXTS-1:0] choice;
    choice = request;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if ((i != j) && request[j] && older[j*CONTEXTS + i]) begin
          choice[i] = 1'b0;
        end
      end
    end
    return choice;
  endfunction

  // A younger packet is sent only once the engine has scanned nothing
  // for STALL_CYCLES cycles while the oldest packet lacks a credit. The
  // engine takes its contexts in turn word by word, and staging frees
  // space only behind the oldest packet, so younger packets fed early
  // fill staging with words already read. The value is above the 10
  // cycles from a pick to its first scanned byte at the far engines.
  localparam int STALL_CYCLES = 16;
  localparam int SCW          = $clog2(STALL_CYCLES + 1);

  logic [ENGINES-1:0][CONTEXTS-1:0]     pending;
  logic [ENGINES-1:0][CONTEXTS-1:0]     request;
  logic [ENGINES-1:0][CONTEXTS-1:0]     credited;
  logic [ENGINES-1:0][CONTEXTS-1:0]     eligible;
  logic [ENGINES-1:0]                   first_credited;
  logic [ENGINES-1:0]                   blocked;
  logic [ENGINES-1:0][SCW-1:0]          stall_count_q;
  logic [ENGINES-1:0]                   skip_q;
  logic [ENGINES-1:0]                   candidate_valid_q;
  logic [ENGINES-1:0][CONTEXTS-1:0]     candidate_q;

  for (genvar e = 0; e < ENGINES; e++) begin : g_candidate
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      assign pending[e][c]  = desc_data_ready[e][c] || desc_clear_ready[e][c];
      assign credited[e][c] = (credit_q[e][c] != '0);
    end

    // A context that is loading its next packet stands for that packet,
    // which has words to send and no credit yet.
    assign request[e]        = pending[e] | desc_loading[e];
    assign eligible[e]       = pending[e] & credited[e];
    assign first_credited[e] = |(oldest(request[e], desc_older[e]) & eligible[e]);
    assign blocked[e]        = (request[e] != '0) && !first_credited[e];

    // Younger packets after a stall
    always_ff @(posedge clk) begin
      if (reset || !blocked[e]) begin
        stall_count_q[e] <= '0;
        skip_q[e]        <= 1'b0;
      end else if (!stat_scanned[e] && !skip_q[e]) begin
        stall_count_q[e] <= stall_count_q[e] + 1'b1;
        skip_q[e]        <= (stall_count_q[e] == SCW'(STALL_CYCLES - 1));
      end
    end

    always_ff @(posedge clk) begin
      candidate_q[e] <= oldest(eligible[e], desc_older[e]);
      if (reset) begin
        candidate_valid_q[e] <= 1'b0;
      end else begin
        candidate_valid_q[e] <= (eligible[e] != '0) && (first_credited[e] || skip_q[e]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Candidate fields
  // ---------------------------------------------------------------
  logic [ENGINES-1:0]          field_data;
  logic [ENGINES-1:0]          field_complete;
  logic [ENGINES-1:0][CW-1:0]  field_context;
  logic [ENGINES-1:0][8:0]     field_read;
  logic [ENGINES-1:0][8:0]     field_end;
  logic [ENGINES-1:0][3:0]     field_last_count;

  for (genvar e = 0; e < ENGINES; e++) begin : g_field
    logic [CONTEXTS-1:0][CW-1:0]    context_bits;
    logic [CONTEXTS-1:0][8:0]       read_bits;
    logic [CONTEXTS-1:0][8:0]       end_bits;
    logic [CONTEXTS-1:0][3:0]       last_count_bits;

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      assign context_bits[c]    = candidate_q[e][c] ? CW'(c) : '0;
      assign read_bits[c]       = candidate_q[e][c] ? desc_read[e][c] : '0;
      assign end_bits[c]        = candidate_q[e][c] ? desc_end[e][c] : '0;
      assign last_count_bits[c] = candidate_q[e][c] ? desc_last_count[e][c] : '0;
    end

    always_comb begin
      field_context[e]    = '0;
      field_read[e]       = '0;
      field_end[e]        = '0;
      field_last_count[e] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        field_context[e]    = field_context[e] | context_bits[c];
        field_read[e]       = field_read[e] | read_bits[c];
        field_end[e]        = field_end[e] | end_bits[c];
        field_last_count[e] = field_last_count[e] | last_count_bits[c];
      end
    end

    assign field_data[e]     = |(candidate_q[e] & desc_data_ready[e]);
    assign field_complete[e] = |(candidate_q[e] & desc_complete[e]);
  end

  // ---------------------------------------------------------------
  // Engine choice
  // ---------------------------------------------------------------
  typedef struct packed {
    logic          valid;
    logic          clear;
    logic [1:0]    engine;
    logic [7:0]    address;
    logic          half;
    logic [CW-1:0] context_id;
    logic [4:0]    count;
  } read_t;

  typedef struct packed {
    logic          valid;
    logic          clear;
    logic [1:0]    engine;
    logic          half;
    logic [CW-1:0] context_id;
    logic [4:0]    count;
  } data_t;

  read_t               read_q;
  data_t               data_q;
  logic                stall;
  logic [ENGINES-1:0]  picked_q;
  logic [ENGINES-1:0]  settling_q;
  logic [1:0]          turn_q;
  logic [ENGINES-1:0]  ready;
  logic                found;
  logic [1:0]          chosen;

  assign stall = read_q.valid && !read_q.clear && write_busy[read_q.engine[1]];
  assign ready = candidate_valid_q & ~picked_q & ~settling_q;

  // Round robin from turn_q
  always_comb begin
    found  = 1'b0;
    chosen = turn_q;
    for (int k = 0; k < ENGINES; k++) begin
      if (!found && ready[2'(turn_q + 2'(k))]) begin
        found  = 1'b1;
        chosen = 2'(turn_q + 2'(k));
      end
    end
  end

  // Load words go first and only reach idle engines, so data picks
  // stop while one waits.
  logic [8:0] chosen_read;
  logic [8:0] chosen_next;
  logic       chosen_last;
  logic       pick_clear;

  assign chosen_read  = field_read[chosen];
  assign chosen_next  = chosen_read + 9'd1;
  assign chosen_last  = field_complete[chosen] && (chosen_next == field_end[chosen]);
  assign pick_valid   = found && !pause && !load_valid && !(read_q.valid && stall);
  assign pick_engine  = chosen;
  assign pick_clear   = !field_data[chosen];
  assign pick_context = field_context[chosen];

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_q   <= '0;
      settling_q <= '0;
      turn_q     <= 2'd0;
    end else begin
      picked_q   <= pick_valid ? (ENGINES'(1) << chosen) : '0;
      settling_q <= picked_q;
      if (pick_valid) begin
        turn_q <= chosen + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Descriptor update
  // ---------------------------------------------------------------
  // The pick reaches the 16 current packets through a register, which
  // keeps the candidate fields, the pick and the packet write out of one
  // cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      update_engine <= chosen;
      update_index  <= field_context[chosen];
      update_clear  <= pick_clear;
      update_next   <= chosen_next;
    end
  end

  // ---------------------------------------------------------------
  // Read and data registers
  // ---------------------------------------------------------------
  // read_q addresses the SRAM in its cycle and is held while a row
  // write has the port. data_q is its copy in the cycle that the
  // SRAM drives its data.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q.valid <= 1'b0;
      data_q.valid <= 1'b0;
    end else begin
      if (!stall) begin
        read_q.valid <= pick_valid;
      end
      data_q.valid <= read_q.valid && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_q.clear   <= pick_clear;
      read_q.engine  <= chosen;
      read_q.address <= {chosen[0], chosen_read[7:1]};
      read_q.half    <= chosen_read[0];
      read_q.context_id <= field_context[chosen];
      if (pick_clear) begin
        read_q.count <= 5'd0;
      end else if (chosen_last) begin
        read_q.count <= {1'b0, field_last_count[chosen]} + 5'd1;
      end else begin
        read_q.count <= 5'd16;
      end
    end
    if (read_q.valid && !stall) begin
      data_q.clear   <= read_q.clear;
      data_q.engine  <= read_q.engine;
      data_q.half    <= read_q.half;
      data_q.context_id <= read_q.context_id;
      data_q.count   <= read_q.count;
    end
  end

  assign read_valid   = read_q.valid && !read_q.clear && !stall;
  assign read_sram    = read_q.engine[1];
  assign read_address = read_q.address;

  // ---------------------------------------------------------------
  // Feed word
  // ---------------------------------------------------------------
  logic [255:0] row;

  assign row        = read_data[data_q.engine[1]];
  assign load_taken = load_valid && !data_q.valid;

  always_comb begin
    word_valid   = '0;
    word_kind    = FEED_DATA;
    word_context = 4'(data_q.context_id);
    word_count   = data_q.count;
    word_addr    = 10'd0;
    word_data    = 128'd0;
    if (data_q.valid) begin
      word_valid[data_q.engine] = 1'b1;
      word_kind = data_q.clear ? FEED_CLEAR : FEED_DATA;
      if (!data_q.clear) begin
        word_data = data_q.half ? row[255:128] : row[127:0];
      end
    end else if (load_valid) begin
      word_valid   = '1;
      word_kind    = load_kind;
      word_context = 4'd0;
      word_count   = 5'd0;
      word_addr    = load_addr;
      word_data    = load_data;
    end
  end

  assign busy = read_q.valid || data_q.valid;

endmodule
