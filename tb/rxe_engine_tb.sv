// ---------------------------------------------------------------
// rxe_engine_tb.sv  Self-checking testbench of rxe_engine
// ---------------------------------------------------------------
`timescale 1ns/1ps

module rxe_engine_tb;

  // ---------------------------------------------------------------
  // Limits and timing
  // ---------------------------------------------------------------
  localparam int  STIM_DEPTH      = 1 << 16;
  localparam int  EXPECT_DEPTH    = 1 << 16;
  localparam int  CONTEXTS        = rxe_pkg::CONTEXTS;
  localparam int  BEATS           = 3;
  localparam int  KEYS            = 16;
  localparam int  SKEW_PS         = 1;
  localparam int  CREDIT_LIMIT    = 20000;
  localparam int  END_DRAIN_LIMIT = 50000;
  localparam int  END_IDLE_LIMIT  = 20000;
  localparam int  IDLE_SETTLE     = 4;
  localparam int  QUIET_CYCLES    = 256;
  localparam int  ARM_CYCLES      = 4;
  localparam int  INITIAL_RESET   = 16;
  localparam real WATCHDOG_NS     = 5.0e5;

  // Operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_FEED        = 8'h01;
  localparam logic [7:0] OP_IDLE        = 8'h02;
  localparam logic [7:0] OP_WAIT_IDLE   = 8'h05;
  localparam logic [7:0] OP_DRAIN       = 8'h06;
  localparam logic [7:0] OP_CORE_RESET  = 8'h07;
  localparam logic [7:0] OP_READY_MODE  = 8'h09;
  localparam logic [7:0] OP_SOURCE_GAP  = 8'h0C;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         feed_valid;
  logic [1:0]   feed_kind;
  logic [3:0]   feed_context;
  logic [4:0]   feed_count;
  logic [9:0]   feed_addr;
  logic [127:0] feed_data;
  logic         stat_credit_valid;
  logic [3:0]   stat_credit_context;
  logic         stat_idle;
  logic         stat_scanned;
  logic         match_valid;
  logic         match_last;
  logic [63:0]  match_data;
  logic         match_ready;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  rxe_engine dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .feed_valid          (feed_valid),
    .feed_kind           (feed_kind),
    .feed_context        (feed_context),
    .feed_count          (feed_count),
    .feed_addr           (feed_addr),
    .feed_data           (feed_data),
    .stat_credit_valid   (stat_credit_valid),
    .stat_credit_context (stat_credit_context),
    .stat_idle           (stat_idle),
    .stat_scanned        (stat_scanned),
    .match_valid         (match_valid),
    .match_last          (match_last),
    .match_data          (match_data),
    .match_ready         (match_ready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------
  int period_ps = 1111;

  initial begin
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  longint clk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // ---------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------
  bit    failed    = 1'b0;
  string test_name = "";
  int    stim_line = -1;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (stim line %0d, clk cycle %0d, %0.3f ns)",
               test_name, reason, stim_line + 1, clk_cycles, $realtime);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------
  logic [191:0] stim       [STIM_DEPTH];
  logic [71:0]  expect_mem [EXPECT_DEPTH];
  int           stim_lines;
  int           expect_lines;

  task automatic load_vectors();
    string stim_path;
    string expect_path;
    int    handle;

    stim_path   = {"tests/cases/engine/", test_name, "/stim.hex"};
    expect_path = {"tests/cases/engine/", test_name, "/expect.hex"};
    foreach (stim[i]) stim[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;

    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(handle);
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);

    // Unwritten lines keep all ones, which no valid line has
    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && stim[stim_lines][191:184] != 8'hFF) stim_lines++;
    expect_lines = 0;
    while (expect_lines < EXPECT_DEPTH && expect_mem[expect_lines][71:69] == 3'b000) expect_lines++;

    if (stim_lines == 0 || stim[stim_lines - 1][191:184] != OP_END)
      fail({stim_path, " is empty or does not end with END"});
    if (expect_lines == 0 || !expect_mem[expect_lines - 1][68])
      fail({expect_path, " is empty or does not end with a segment marker"});
  endtask

  // ---------------------------------------------------------------
  // Expected records
  // ---------------------------------------------------------------
  // Records are keyed by the context field of the header (bits 61:58)
  int unsigned record_queue [KEYS][$];
  int          records_taken [KEYS];
  int          expected_left  = 0;
  int          segment_number = 0;
  int          segment_next   = 0;
  longint      records_seen   = 0;

  function automatic void load_segment(input int first);
    int line;
    int length;

    foreach (record_queue[key]) begin
      record_queue[key].delete();
      records_taken[key] = 0;
    end
    expected_left = 0;
    line = first;
    while (line < expect_lines && !expect_mem[line][68]) begin
      length = 1;
      while (line + length - 1 < expect_lines && !expect_mem[line + length - 1][68] &&
             !expect_mem[line + length - 1][64])
        length++;
      if (line + length - 1 >= expect_lines || expect_mem[line + length - 1][68])
        fail($sformatf("expect.hex line %0d: record runs into a segment marker", line + 1));
      if (length != 2 && length != 4)
        fail($sformatf("expect.hex line %0d: record of %0d words", line + 1, length));
      record_queue[expect_mem[line][61:58]].push_back(line);
      expected_left++;
      line += length;
    end
    segment_next = line + 1;
  endfunction

  bit in_record = 1'b0;

  function automatic void end_segment();
    in_record = 1'b0;
    if (segment_next >= expect_lines)
      fail("reset, but expect.hex has no segment left for it");
    segment_number++;
    load_segment(segment_next);
  endfunction

  function automatic string pending_contexts();
    string text;

    text = "";
    foreach (record_queue[key])
      if (record_queue[key].size() != 0)
        text = {text, $sformatf(" context %0d (%0d)", key, record_queue[key].size())};
    return text;
  endfunction

  // ---------------------------------------------------------------
  // Match port
  // ---------------------------------------------------------------
  int          record_word   = 0;
  int          record_length = 0;
  int          record_line   = -1;
  logic [3:0]  record_key    = '0;

  function automatic void receive_word(input logic [63:0] word, input logic last);
    logic [71:0] wanted;

    // Header
    if (!in_record) begin
      in_record     = 1'b1;
      record_word   = 0;
      record_length = word[50] ? 4 : 2;
      record_key    = word[61:58];
      record_line   = -1;
      if (record_queue[record_key].size() == 0) begin
        fail($sformatf("unexpected record of context %0d, header %016h", record_key, word));
      end else begin
        record_line = record_queue[record_key].pop_front();
        records_taken[record_key]++;
        expected_left--;
      end
    end

    // Compare with the model
    if (record_line >= 0) begin
      wanted = expect_mem[record_line + record_word];
      if (word !== wanted[63:0] || last !== wanted[64])
        fail($sformatf("context %0d record %0d word %0d: got %016h last %0d, expected %016h last %0d",
                       record_key, records_taken[record_key], record_word, word, last,
                       wanted[63:0], wanted[64]));
    end

    // Record form
    if (record_word == 0 && (word[63:62] != 0 || word[57:51] != 0 || word[39:32] != 0))
      fail($sformatf("context %0d header %016h has reserved or engine bits set", record_key, word));
    if (record_word == 1 && word[63:32] != 0)
      fail($sformatf("context %0d word 1 %016h has reserved bits set", record_key, word));
    if (last != (record_word == record_length - 1))
      fail($sformatf("context %0d: match_last %0d on word %0d of a %0d-word record",
                     record_key, last, record_word, record_length));

    record_word++;
    if (last) begin
      in_record = 1'b0;
      records_seen++;
    end
  endfunction

  // ---------------------------------------------------------------
  // Credits, scanned bytes and the match_ready rule
  // ---------------------------------------------------------------
  int     credit [CONTEXTS];
  longint bytes_fed     = 0;
  longint bytes_scanned = 0;
  bit     checks_armed  = 1'b0;
  logic   ready_before   = 1'b0;
  logic   ready_before_2 = 1'b0;

  // A word may follow only a cycle in which the engine's registered
  // copy of match_ready was high, which is match_ready two cycles back.
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if ($isunknown({match_valid, stat_credit_valid, stat_idle, stat_scanned}))
        fail("a control output of the engine is unknown");
      if (match_valid) begin
        if (ready_before_2 !== 1'b1)
          fail($sformatf("match word %016h sent though match_ready was low two cycles before", match_data));
        receive_word(match_data, match_last);
      end
      if (stat_credit_valid) begin
        if (stat_credit_context >= CONTEXTS)
          fail($sformatf("credit returned for context %0d", stat_credit_context));
        else if (credit[stat_credit_context] == BEATS)
          fail($sformatf("credit returned for context %0d, which holds no word", stat_credit_context));
        else
          credit[stat_credit_context]++;
      end
      if (stat_scanned) bytes_scanned++;
    end
    ready_before_2 = ready_before;
    ready_before   = match_ready;
  end

  // Back-pressure
  logic [7:0] ready_mode = 8'd0;

  initial begin
    match_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(SKEW_PS * 1ps);
      case (ready_mode)
        8'd0:    match_ready = 1'b1;
        8'd1:    match_ready = ($urandom_range(1) == 0);
        8'd2:    match_ready = ($urandom_range(9) == 0);
        default: match_ready = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Feed
  // ---------------------------------------------------------------
  int     gap_percent = 0;
  longint last_feed   = 0;
  longint words_fed   = 0;

  task automatic next_cycle();
    @(posedge clk);
    #(SKEW_PS * 1ps);
  endtask

  task automatic send_feed(input logic [191:0] word);
    logic [1:0] kind;
    logic [3:0] context_index;
    logic [4:0] count;
    int         waited;

    kind          = word[165:164];
    context_index = word[163:160];
    count         = word[159:155];
    while (gap_percent != 0 && $urandom_range(99) < gap_percent) next_cycle();

    // Data and clear words need a credit of their context
    if (kind < 2) begin
      if (context_index >= CONTEXTS) fail($sformatf("feed word for context %0d", context_index));
      if (kind == 0 && (count == 0 || count > 16)) fail($sformatf("data word of %0d bytes", count));
      waited = 0;
      while (credit[context_index] == 0) begin
        next_cycle();
        waited++;
        if (waited > CREDIT_LIMIT)
          fail($sformatf("no credit for context %0d within %0d cycles", context_index, CREDIT_LIMIT));
      end
      credit[context_index]--;
      if (kind == 0) bytes_fed += count;
    end

    feed_kind    = kind;
    feed_context = context_index;
    feed_count   = count;
    feed_addr    = word[153:144];
    feed_data    = word[127:0];
    feed_valid   = 1'b1;
    next_cycle();
    feed_valid   = 1'b0;
    last_feed    = clk_cycles;
    words_fed++;
  endtask

  // The pin registers and the registered stat_idle hide a fresh word
  // for a few cycles, so idle is only believed after IDLE_SETTLE.
  task automatic wait_idle(input longint limit);
    longint start;

    while (clk_cycles < last_feed + IDLE_SETTLE) next_cycle();
    start = clk_cycles;
    while (stat_idle !== 1'b1) begin
      next_cycle();
      if (clk_cycles - start > limit) fail($sformatf("stat_idle still low after %0d cycles", limit));
    end
    repeat (IDLE_SETTLE) next_cycle();
    if (bytes_scanned != bytes_fed)
      fail($sformatf("idle with %0d bytes scanned of %0d fed", bytes_scanned, bytes_fed));
  endtask

  task automatic drain(input longint limit);
    longint start;

    start = clk_cycles;
    while (expected_left != 0 || in_record) begin
      next_cycle();
      if (clk_cycles - start > limit)
        fail($sformatf("%0d records still expected after %0d cycles:%s",
                       expected_left, limit, pending_contexts()));
    end
  endtask

  // A DRAIN ends its segment, so records of later traffic are not due yet
  task automatic drain_segment(input longint limit);
    drain(limit);
    end_segment();
  endtask

  // The engine reset is synchronous. Words and credits are ignored
  // while it is low, and every credit returns to the bench at release.
  task automatic engine_reset(input longint cycles);
    if (cycles == 0) fail("CORE_RESET of 0 cycles");
    rst_n = 1'b0;
    end_segment();
    repeat (cycles) next_cycle();
    foreach (credit[index]) credit[index] = BEATS;
    bytes_fed     = 0;
    bytes_scanned = 0;
    rst_n         = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------
  task automatic execute(input logic [191:0] word);
    case (word[191:184])
      OP_FEED:       send_feed(word);
      OP_IDLE:       repeat (word[31:0]) next_cycle();
      OP_WAIT_IDLE:  wait_idle(longint'(word[31:0]));
      OP_DRAIN:      drain_segment(longint'(word[31:0]));
      OP_CORE_RESET: engine_reset(longint'(word[31:0]));
      OP_READY_MODE: ready_mode = word[7:0];
      OP_SOURCE_GAP: gap_percent = int'(word[7:0]);
      default:       fail($sformatf("operation 0x%02h is not one of the engine bench", word[191:184]));
    endcase
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  initial begin
    feed_valid   = 1'b0;
    feed_kind    = '0;
    feed_context = '0;
    feed_count   = '0;
    feed_addr    = '0;
    feed_data    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    rst_n        = 1'b0;
    foreach (credit[index]) credit[index] = BEATS;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    load_vectors();
    load_segment(0);

    // Power-on reset
    repeat (ARM_CYCLES) @(posedge clk);
    checks_armed = 1'b1;
    repeat (INITIAL_RESET) @(posedge clk);
    #(SKEW_PS * 1ps);
    rst_n = 1'b1;

    for (stim_line = 0; stim[stim_line][191:184] != OP_END; stim_line++)
      execute(stim[stim_line]);

    // END: drain, idle, then watch for strays
    drain(END_DRAIN_LIMIT);
    wait_idle(END_IDLE_LIMIT);
    if (segment_next != expect_lines)
      fail($sformatf("expect.hex holds segments after segment %0d that no reset reached", segment_number));
    repeat (QUIET_CYCLES) next_cycle();
    if (in_record) fail("a record was left unfinished");
    if (stat_idle !== 1'b1) fail("stat_idle fell with nothing fed");
    $display("%s: %0d operations, %0d feed words, %0d bytes, %0d records, %0d segments",
             test_name, stim_line + 1, words_fed, bytes_fed, records_seen, segment_number + 1);
    $display("FIGURE cycles %0d", clk_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
