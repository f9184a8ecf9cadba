// ---------------------------------------------------------------
// rxe_staging_tb.sv  Random packet order check of rxe_staging
// ---------------------------------------------------------------

module rxe_staging_tb;
  import rxe_pkg::*;

  localparam int PACKETS = 64;
  localparam int CW      = $clog2(CONTEXTS);
  localparam int PW      = $clog2(PACKETS);

  // The model keeps every packet that is not yet sent in a ring per
  // engine, far larger than the list and the beats in flight.
  localparam int RING        = 256;
  localparam int PHASE       = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int MAX_BEATS   = 4;

  // ---------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------
  logic                                           clk;
  logic                                           reset;
  logic                                           beat_valid;
  logic [1:0]                                     beat_engine;
  logic [CW-1:0]                                  beat_context;
  logic [4:0]                                     beat_count;
  logic [127:0]                                   beat_data;
  logic                                           beat_end;
  logic                                           beat_clear;
  logic                                           space_ok;
  logic [ENGINES-1:0][CONTEXTS-1:0]               desc_data_ready;
  logic [ENGINES-1:0][CONTEXTS-1:0]               desc_clear_ready;
  logic [ENGINES-1:0][CONTEXTS-1:0]               desc_complete;
  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]          desc_read;
  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]          desc_end;
  logic [ENGINES-1:0][CONTEXTS-1:0][3:0]          desc_last_count;
  logic [ENGINES-1:0][CONTEXTS-1:0][CONTEXTS-1:0] desc_older;
  logic [ENGINES-1:0][CONTEXTS-1:0]               desc_loading;
  logic                                           update_valid;
  logic [1:0]                                     update_engine;
  logic [CW-1:0]                                  update_index;
  logic                                           update_clear;
  logic [8:0]                                     update_next;
  logic [1:0]                                     write_busy;
  logic [1:0][255:0]                              read_data;

  rxe_staging #(
    .PACKETS (PACKETS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_engine      (beat_engine),
    .beat_context     (beat_context),
    .beat_count       (beat_count),
    .beat_data        (beat_data),
    .beat_end         (beat_end),
    .beat_clear       (beat_clear),
    .space_ok         (space_ok),
    .desc_data_ready  (desc_data_ready),
    .desc_clear_ready (desc_clear_ready),
    .desc_complete    (desc_complete),
    .desc_read        (desc_read),
    .desc_end         (desc_end),
    .desc_last_count  (desc_last_count),
    .desc_older       (desc_older),
    .desc_loading     (desc_loading),
    .update_valid     (update_valid),
    .update_engine    (update_engine),
    .update_index     (update_index),
    .update_clear     (update_clear),
    .update_next      (update_next),
    .read_valid       (1'b0),
    .read_sram        (1'b0),
    .read_address     (8'd0),
    .write_busy       (write_busy),
    .read_data        (read_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------
  // The bench draws from a xorshift generator of its own, and only in
  // statements, never in a short-circuit operand. A seed then gives the
  // same run on every Verilator version (5.032 and 5.046 were compared).
  logic [63:0] random_state;

  function automatic int unsigned roll(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[62:31] % 64'(bound));
  endfunction

  function automatic logic chance(input int unsigned percent);
    return roll(100) < percent;
  endfunction

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------
  int unsigned seed;
  int          run_cycles;
  int          cycle;
  logic        traffic_on;

  // Phase settings, drawn again every PHASE cycles. Contexts are taken
  // in strict turn in half the phases, because that fills each group of
  // the list with packets of a few contexts that load one after another,
  // and a sweep then stays on a group while the head moves through it.
  // Random contexts alone bring the tail into such a group in only a
  // few cycles a run.
  int          focus_engine;
  int          focus_percent;
  int          offer_percent;
  int          pick_percent;
  int          tiny_percent;
  int          context_base;
  int          context_span;
  logic        context_turns;
  int          context_turn [ENGINES];
  int          pick_order;
  int          slow_context;

  task automatic new_phase();
    focus_engine  = int'(roll(ENGINES));
    focus_percent = int'(roll(4)) * 30;
    offer_percent = 60 + int'(roll(41));
    pick_percent  = 40 + int'(roll(61));
    if (chance(50)) focus_percent = 100;
    if (chance(50)) offer_percent = 100;
    if (chance(50)) pick_percent  = 100;
    tiny_percent  = int'(roll(4)) * 33;
    context_base  = int'(roll(CONTEXTS));
    context_turns = chance(50);
    if (context_turns) begin
      context_span = 2 + int'(roll(CONTEXTS - 1));
    end else begin
      context_span = 1 + int'(roll(CONTEXTS - 1));
      if (chance(70)) context_span = CONTEXTS;
    end
    pick_order    = int'(roll(4));
    slow_context  = int'(roll(CONTEXTS));
  endtask

  // ---------------------------------------------------------------
  // Packet model
  // ---------------------------------------------------------------
  // Packets are numbered per engine in arrival order, and packet n of
  // an engine lies in list slot n mod PACKETS.
  localparam int WAITING = 0;
  localparam int CURRENT = 1;
  localparam int SENT    = 2;

  logic [CW-1:0] packet_context [ENGINES][RING];
  int            packet_bytes   [ENGINES][RING];
  logic          packet_clear   [ENGINES][RING];
  int            packet_state   [ENGINES][RING];
  int            packet_words   [ENGINES][RING];

  int   arrived     [ENGINES];
  int   oldest      [ENGINES];
  int   current_of  [ENGINES][CONTEXTS];
  logic has_current [ENGINES][CONTEXTS];

  int   packet_total;
  int   load_total;
  int   clear_total;
  int   wraps       [ENGINES];
  int   guarded     [ENGINES];
  int   full_cycles [ENGINES];  // cycles at 60 or more entries
  logic failed;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("STAGING FAIL: seed %0d cycle %0d: %s", seed, cycle, reason);
    end
    failed = 1'b1;
  endtask

  function automatic int words_of(input int bytes);
    return (bytes + 15) / 16;
  endfunction

  // A packet behind the oldest unsent one is sent, and its ring entry
  // may already hold a later packet.
  function automatic logic is_current(input int e, input int c);
    return has_current[e][c] && (current_of[e][c] >= oldest[e])
        && (packet_state[e][current_of[e][c] % RING] == CURRENT);
  endfunction

  // ---------------------------------------------------------------
  // Beat source
  // ---------------------------------------------------------------
  // A packet of 1 to 32 bytes is cut into beats of 1 to 16 bytes, as
  // ingress hands them on. A clear beat ends a packet early with no
  // byte, as a keep error does. An empty end beat either closes a
  // packet or, alone, makes no packet at all.
  int          source_beats;
  int          source_index;
  int          source_engine;
  int          source_context;
  int          source_count  [MAX_BEATS];
  logic        source_end    [MAX_BEATS];
  logic        source_clear  [MAX_BEATS];

  task automatic new_packet();
    int bytes;
    int left;
    int pieces;
    int later;
    int lowest;
    int most;
    logic extra;

    if (chance(focus_percent)) begin
      source_engine = focus_engine;
    end else begin
      source_engine = int'(roll(ENGINES));
    end
    if (context_turns) begin
      context_turn[source_engine] = (context_turn[source_engine] + 1) % context_span;
      source_context = (context_base + context_turn[source_engine]) % CONTEXTS;
    end else begin
      source_context = (context_base + int'(roll(context_span))) % CONTEXTS;
    end

    if (chance(tiny_percent)) begin
      bytes = 1 + int'(roll(4));
    end else if (chance(70)) begin
      bytes = 1 + int'(roll(16));
    end else begin
      bytes = 17 + int'(roll(16));
    end

    // Beat counts
    pieces = (bytes > 16) ? 2 : 1;
    extra = chance(10);
    if (extra && (bytes > pieces)) begin
      pieces = pieces + 1;
    end
    left = bytes;
    for (int b = 0; b < pieces; b++) begin
      later  = pieces - 1 - b;
      lowest = (left - 16 * later > 1) ? left - 16 * later : 1;
      most   = (left - later < 16) ? left - later : 16;
      source_count[b] = left;
      if (later > 0) source_count[b] = lowest + int'(roll(most - lowest + 1));
      source_end[b]   = 1'b0;
      source_clear[b] = 1'b0;
      left = left - source_count[b];
    end
    source_beats = pieces;

    // Empty packet, clear or empty end beat
    if (chance(2)) begin
      source_count[0] = 0;
      source_beats    = 1;
    end else if (chance(5)) begin
      source_beats = int'(roll(source_beats + 1));
      source_count[source_beats] = 0;
      source_clear[source_beats] = 1'b1;
      source_beats = source_beats + 1;
    end else if (chance(5)) begin
      source_count[source_beats] = 0;
      source_clear[source_beats] = 1'b0;
      source_beats = source_beats + 1;
    end
    source_end[source_beats - 1] = 1'b1;
    source_index = 0;
  endtask

  // The first beat with content opens the packet in the model
  task automatic enter_packet();
    int slot;
    int bytes;
    logic clear;

    bytes = 0;
    clear = 1'b0;
    for (int b = 0; b < source_beats; b++) begin
      bytes = bytes + source_count[b];
      clear = clear | source_clear[b];
    end
    if ((bytes == 0) && !clear) begin
      return;
    end

    if (arrived[source_engine] - oldest[source_engine] >= RING) begin
      fail("model ring overflow");
      return;
    end
    slot = arrived[source_engine] % RING;
    packet_context[source_engine][slot] = CW'(source_context);
    packet_bytes[source_engine][slot]   = bytes;
    packet_clear[source_engine][slot]   = clear;
    packet_state[source_engine][slot]   = WAITING;
    packet_words[source_engine][slot]   = 0;
    arrived[source_engine] = arrived[source_engine] + 1;
    packet_total = packet_total + 1;
    if (clear) clear_total = clear_total + 1;
  endtask

  // Ingress timing. A beat is accepted on the ready of the cycle before
  // and reaches staging two cycles after it is accepted.
  logic         ready_q;
  logic         port_valid;
  logic [1:0]   port_engine;
  logic [CW-1:0] port_context;
  logic [4:0]   port_count;
  logic [127:0] port_data;
  logic         port_end;
  logic         port_clear;

  // ---------------------------------------------------------------
  // Load check
  // ---------------------------------------------------------------
  // Every load must be the oldest waiting packet of its context, and
  // its context must have sent its current packet in full.
  task automatic check_load(input int e, input int index, input int context_id);
    int found;
    int first_waiting;

    found = -1;
    for (int n = oldest[e]; n < arrived[e]; n++) begin
      if ((found < 0) && (n % PACKETS == index) && (packet_state[e][n % RING] == WAITING)) begin
        found = n;
      end
    end
    if (found < 0) begin
      fail($sformatf("engine %0d loads slot %0d, which holds no waiting packet", e, index));
      return;
    end
    if (int'(packet_context[e][found % RING]) != context_id) begin
      fail($sformatf("engine %0d loads packet %0d as context %0d, sent on context %0d",
                     e, found, context_id, packet_context[e][found % RING]));
      return;
    end
    if (is_current(e, context_id)) begin
      fail($sformatf("engine %0d context %0d loads packet %0d while packet %0d is unsent",
                     e, context_id, found, current_of[e][context_id]));
      return;
    end

    first_waiting = -1;
    for (int n = oldest[e]; n < arrived[e]; n++) begin
      if ((first_waiting < 0) && (packet_state[e][n % RING] == WAITING)
          && (int'(packet_context[e][n % RING]) == context_id)) begin
        first_waiting = n;
      end
    end
    if (first_waiting != found) begin
      fail($sformatf("engine %0d context %0d: packet %0d (slot %0d) made current ahead of packet %0d (slot %0d)",
                     e, context_id, found, found % PACKETS, first_waiting, first_waiting % PACKETS));
      return;
    end

    packet_state[e][found % RING] = CURRENT;
    current_of[e][context_id]     = found;
    has_current[e][context_id]    = 1'b1;
    load_total = load_total + 1;
  endtask

  // ---------------------------------------------------------------
  // Pick check
  // ---------------------------------------------------------------
  // The words of a packet run from the end of the packet before it, and
  // the last one carries the byte count of the packet's tail.
  task automatic check_pick(input int e, input int c, input logic clear);
    int n;
    int bytes;

    if (!is_current(e, c)) begin
      fail($sformatf("engine %0d context %0d offers a word with no current packet", e, c));
      return;
    end
    n     = current_of[e][c];
    bytes = packet_bytes[e][n % RING];

    if (clear) begin
      if (!packet_clear[e][n % RING]) begin
        fail($sformatf("engine %0d context %0d offers a clear for packet %0d, sent without one", e, c, n));
      end else if (packet_words[e][n % RING] != words_of(bytes)) begin
        fail($sformatf("engine %0d context %0d offers the clear of packet %0d after %0d of %0d words",
                       e, c, n, packet_words[e][n % RING], words_of(bytes)));
      end
      packet_state[e][n % RING] = SENT;
      return;
    end

    packet_words[e][n % RING] = packet_words[e][n % RING] + 1;
    if (packet_words[e][n % RING] > words_of(bytes)) begin
      fail($sformatf("engine %0d context %0d offers word %0d of packet %0d, which has %0d bytes",
                     e, c, packet_words[e][n % RING], n, bytes));
      return;
    end

    if (desc_complete[e][c] && (9'(desc_read[e][c] + 9'd1) == desc_end[e][c])) begin
      if (packet_words[e][n % RING] != words_of(bytes)) begin
        fail($sformatf("engine %0d context %0d ends packet %0d after %0d of %0d words",
                       e, c, n, packet_words[e][n % RING], words_of(bytes)));
      end else if (int'(desc_last_count[e][c]) != (bytes - 1) % 16) begin
        fail($sformatf("engine %0d context %0d gives packet %0d a last count of %0d for %0d bytes",
                       e, c, n, desc_last_count[e][c], bytes));
      end
    end

    if ((packet_words[e][n % RING] == words_of(bytes)) && !packet_clear[e][n % RING]) begin
      packet_state[e][n % RING] = SENT;
    end
  endtask

  // ---------------------------------------------------------------
  // Context choice
  // ---------------------------------------------------------------
  localparam int ANY      = 0;
  localparam int OLDEST   = 1;
  localparam int YOUNGEST = 2;
  localparam int SLOW     = 3;

  function automatic int choose_context(input int e);
    logic [CONTEXTS-1:0] pending;
    logic [CONTEXTS-1:0] allowed;
    int                  start;
    int                  choice;
    logic                slow_turn;

    pending = desc_data_ready[e] | desc_clear_ready[e];
    allowed = pending;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int d = 0; d < CONTEXTS; d++) begin
        if ((c != d) && pending[c] && pending[d]) begin
          if ((pick_order == OLDEST) && desc_older[e][d][c]) allowed[c] = 1'b0;
          if ((pick_order == YOUNGEST) && desc_older[e][c][d]) allowed[c] = 1'b0;
        end
      end
    end
    slow_turn = chance(5);
    if ((pick_order == SLOW) && (pending != (CONTEXTS'(1) << slow_context)) && !slow_turn) begin
      allowed[slow_context] = 1'b0;
    end
    if (allowed == '0) allowed = pending;

    choice = 0;
    start  = int'(roll(CONTEXTS));
    for (int j = 0; j < CONTEXTS; j++) begin
      if (allowed[(start + j) % CONTEXTS]) choice = (start + j) % CONTEXTS;
    end
    return choice;
  endfunction

  // ---------------------------------------------------------------
  // Main loop
  // ---------------------------------------------------------------
  int   last_pick [ENGINES];
  int   drain_start;
  logic [PW-1:0] last_tail [ENGINES];

  always @(posedge clk) begin
    if (reset) begin
      ready_q      <= 1'b0;
      port_valid   <= 1'b0;
      beat_valid   <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      logic accept;
      logic pick_draw;
      logic offer_draw;
      logic pick;
      int   start;
      int   pick_engine;
      int   pick_context;
      int   engine;
      logic [CONTEXTS-1:0] pending;

      cycle = cycle + 1;
      if ((cycle % PHASE) == 0) begin
        new_phase();
      end

      // Loads, from the list port
      for (int e = 0; e < ENGINES; e++) begin
        if (dut.load[e]) begin
          check_load(e, int'(dut.load_index_q[e]), int'(dut.load_context[e]));
        end
        if ((dut.tail_q[e] == '0) && (last_tail[e] == PW'(PACKETS - 1))) begin
          wraps[e] = wraps[e] + 1;
        end
        last_tail[e] = dut.tail_q[e];
        if (dut.count_q[e] >= (PW+1)'(PACKETS - 4)) begin
          full_cycles[e] = full_cycles[e] + 1;
        end
      end

      // Ready of every current packet must match the model. A packet
      // sent in full stays ready until the update of its last pick lands.
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if ((desc_data_ready[e][c] || desc_clear_ready[e][c]) && (cycle - last_pick[e] >= 3)
              && !is_current(e, c)) begin
            fail($sformatf("engine %0d context %0d is ready with no current packet in the model", e, c));
          end
        end
      end

      // Picks, one an engine every three cycles and one a cycle, free
      // among the ready contexts
      pick         = 1'b0;
      pick_engine  = 0;
      pick_context = 0;
      pick_draw  = chance(pick_percent);
      offer_draw = chance(offer_percent);
      if (!traffic_on || pick_draw) begin
        start = int'(roll(ENGINES));
        for (int k = 0; k < ENGINES; k++) begin
          engine  = (start + k) % ENGINES;
          pending = desc_data_ready[engine] | desc_clear_ready[engine];
          if (!pick && (cycle - last_pick[engine] >= 3) && (pending != '0)) begin
            pick        = 1'b1;
            pick_engine = engine;
          end
        end
      end
      if (pick) begin
        pick_context = choose_context(pick_engine);
        last_pick[pick_engine] = cycle;
        check_pick(pick_engine, pick_context, !desc_data_ready[pick_engine][pick_context]);
        update_engine <= 2'(pick_engine);
        update_index  <= CW'(pick_context);
        update_clear  <= !desc_data_ready[pick_engine][pick_context];
        update_next   <= 9'(desc_read[pick_engine][pick_context] + 9'd1);
      end
      update_valid <= pick;

      // Oldest packet still unsent
      for (int e = 0; e < ENGINES; e++) begin
        while ((oldest[e] < arrived[e]) && (packet_state[e][oldest[e] % RING] == SENT)) begin
          oldest[e] = oldest[e] + 1;
        end
      end

      // Beats
      if ((source_index >= source_beats) && traffic_on) begin
        new_packet();
      end
      accept = (source_index < source_beats) && ready_q && offer_draw;
      if (accept) begin
        if (source_index == 0) begin
          enter_packet();
        end
        port_engine  <= 2'(source_engine);
        port_context <= CW'(source_context);
        port_count   <= 5'(source_count[source_index]);
        port_data    <= {roll(32'hffffffff), roll(32'hffffffff), roll(32'hffffffff), roll(32'hffffffff)};
        port_end     <= source_end[source_index];
        port_clear   <= source_clear[source_index];
        source_index = source_index + 1;
      end
      ready_q    <= space_ok;
      port_valid <= accept;

      beat_valid   <= port_valid;
      beat_engine  <= port_engine;
      beat_context <= port_context;
      beat_count   <= port_count;
      beat_data    <= port_data;
      beat_end     <= port_end;
      beat_clear   <= port_clear;
    end
  end

  // ---------------------------------------------------------------
  // Threshold coverage
  // ---------------------------------------------------------------
  // Counts the cycles in which the search would have found a waiting
  // entry in a slot that the head left during the sweep, had the
  // retired-slot threshold not passed it over.
  for (genvar e = 0; e < ENGINES; e++) begin : g_cover
    always @(posedge clk) begin
      if (!reset) begin
        logic [PW-1:0] slot;
        logic [CW-1:0] context_id;
        logic          in_range;
        logic          hit;

        hit = 1'b0;
        for (int k = 0; k < 8; k++) begin
          slot = {dut.g_search[e].group, 3'(k)};
          context_id = dut.list_q[e][slot].context_id;
          if (dut.g_search[e].sweep_step_q == '0) begin
            in_range = (3'(k) >= dut.g_search[e].sweep_head_q[2:0]);
          end else if (dut.g_search[e].sweep_step_q == 4'(PACKETS / 8)) begin
            in_range = (3'(k) < dut.g_search[e].sweep_head_q[2:0]);
          end else begin
            in_range = 1'b1;
          end
          if (in_range && dut.waiting_q[e][slot] && (k < int'(dut.g_search[e].retired_end_q))
              && !dut.current_q[e][context_id] && !dut.g_search[e].skipped_q[context_id]) begin
            hit = 1'b1;
          end
        end
        if (hit) guarded[e] = guarded[e] + 1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    random_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    for (int i = 0; i < 8; i++) void'(roll(2));

    failed       = 1'b0;
    cycle        = 0;
    traffic_on   = 1'b1;
    packet_total = 0;
    load_total   = 0;
    clear_total  = 0;
    source_beats = 0;
    source_index = 0;
    for (int e = 0; e < ENGINES; e++) begin
      arrived[e]     = 0;
      oldest[e]      = 0;
      wraps[e]       = 0;
      guarded[e]     = 0;
      full_cycles[e] = 0;
      last_pick[e]   = -3;
      last_tail[e]   = '0;
      context_turn[e] = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        has_current[e][c] = 1'b0;
        current_of[e][c]  = 0;
      end
    end
    new_phase();

    reset        = 1'b1;
    beat_valid   = 1'b0;
    update_valid = 1'b0;
    repeat (8) @(posedge clk);
    reset <= 1'b0;

    // Traffic, then the drain
    wait (failed || (cycle >= run_cycles));
    traffic_on  = 1'b0;
    drain_start = cycle;
    wait (failed || (cycle - drain_start >= DRAIN_LIMIT)
          || ((source_index >= source_beats)
              && (oldest[0] == arrived[0]) && (oldest[1] == arrived[1])
              && (oldest[2] == arrived[2]) && (oldest[3] == arrived[3])));
    for (int settle = 0; (settle < 200) && !failed; settle++) begin
      if ((settle >= 4) && (dut.count_q[0] == '0) && (dut.count_q[1] == '0)
          && (dut.count_q[2] == '0) && (dut.count_q[3] == '0)) break;
      @(posedge clk);
    end

    // Every packet sent and every list empty
    for (int e = 0; (e < ENGINES) && !failed; e++) begin
      if (oldest[e] != arrived[e]) begin
        fail($sformatf("engine %0d: %0d packets never sent in full, from packet %0d in state %0d",
                       e, arrived[e] - oldest[e], oldest[e], packet_state[e][oldest[e] % RING]));
      end else if ((dut.count_q[e] != '0) || (dut.waiting_q[e] != '0)) begin
        fail($sformatf("engine %0d: list holds %0d entries after the drain", e, dut.count_q[e]));
      end
    end

    // The run must reach the case that the threshold guards
    if (!failed && (guarded[0] + guarded[1] + guarded[2] + guarded[3] == 0)) begin
      fail("no sweep met a waiting entry in a slot that the head had left");
    end

    if (failed) begin
      $fatal(1, "staging bench stopped on the failure above");
    end
    $display("STAGING PASS: seed %0d, %0d cycles, %0d packets (%0d clear), %0d loads, wraps %0d/%0d/%0d/%0d, full cycles %0d/%0d/%0d/%0d, threshold cycles %0d/%0d/%0d/%0d",
             seed, cycle, packet_total, clear_total, load_total,
             wraps[0], wraps[1], wraps[2], wraps[3],
             full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3],
             guarded[0], guarded[1], guarded[2], guarded[3]);
    $finish;
  end

endmodule

