// ---------------------------------------------------------------
// rxe_top_tb.sv  Self-checking testbench of rxe_top
// ---------------------------------------------------------------
`timescale 1ns/1ps

module rxe_top_tb;

  // ---------------------------------------------------------------
  // Limits and timing
  // ---------------------------------------------------------------
  localparam int     STIM_DEPTH       = 1 << 17;
  localparam int     EXPECT_DEPTH     = 1 << 17;
  localparam int     FLOWS            = 256;
  localparam int     ENGINES          = 4;
  localparam int     COUNTERS         = 6;
  localparam int     SKEW_PS          = 1;
  localparam int     PCLK_PERIOD_PS   = 10000;
  localparam int     PCLK_PHASE_PS    = 3217;
  localparam int     APB_RESET_PS     = 3300;
  localparam int     REGISTER_WAITS   = 1;
  localparam int     CROSSING_WAITS   = 8;
  localparam int     CTRL_SETTLE      = 6;
  localparam int     BEAT_WAIT_LIMIT  = 20000;
  localparam int     END_DRAIN_LIMIT  = 50000;
  localparam int     QUIET_CYCLES     = 256;
  localparam int     RECOVERY_LIMIT   = 200;
  localparam int     SWEEP_LIMIT      = 400;
  localparam int     ARM_CYCLES       = 8;
  localparam int     INITIAL_RESET    = 64;
  localparam int     POWER_ON_SETTLE  = 8;
  localparam real    WATCHDOG_NS      = 5.0e5;

  // Registers
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_LOAD_DATA = 12'h010;
  localparam logic [11:0] REG_LOAD_GO   = 12'h024;
  localparam logic [11:0] REG_SNAPSHOT  = 12'h030;
  localparam logic [11:0] REG_COUNT     = 12'h100;

  // Operations
  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_BEAT          = 8'h01;
  localparam logic [7:0] OP_IDLE          = 8'h02;
  localparam logic [7:0] OP_APB_WRITE     = 8'h03;
  localparam logic [7:0] OP_APB_READ      = 8'h04;
  localparam logic [7:0] OP_WAIT_IDLE     = 8'h05;
  localparam logic [7:0] OP_DRAIN         = 8'h06;
  localparam logic [7:0] OP_CORE_RESET    = 8'h07;
  localparam logic [7:0] OP_APB_RESET     = 8'h08;
  localparam logic [7:0] OP_READY_MODE    = 8'h09;
  localparam logic [7:0] OP_MEASURE_START = 8'h0A;
  localparam logic [7:0] OP_MEASURE_STOP  = 8'h0B;
  localparam logic [7:0] OP_SOURCE_GAP    = 8'h0C;
  localparam logic [7:0] OP_LOAD_GO_SWEEP = 8'h10;
  localparam logic [7:0] OP_RANDOM        = 8'h11;
  localparam logic [7:0] OP_RESET_MIN     = 8'h12;
  localparam logic [7:0] OP_BEAT_RESET    = 8'h13;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [127:0] in_tdata;
  logic [15:0]  in_tkeep;
  logic         in_tlast;
  logic [7:0]   in_tuser;
  logic         in_tvalid;
  logic         in_tready;
  logic [63:0]  res_data;
  logic         res_last;
  logic         res_valid;
  logic         res_ready;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rxe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------
  // Clocks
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

  // The APB clock starts off a whole number of core periods, so the
  // two clocks slide against each other through every run.
  initial begin
    apb_pclk = 1'b0;
    #(PCLK_PHASE_PS * 1ps);
    forever #((PCLK_PERIOD_PS / 2) * 1ps) apb_pclk = ~apb_pclk;
  end

  longint clk_cycles  = 0;
  longint pclk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge apb_pclk) pclk_cycles <= pclk_cycles + 1;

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

    stim_path   = {"tests/cases/top/", test_name, "/stim.hex"};
    expect_path = {"tests/cases/top/", test_name, "/expect.hex"};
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
  int unsigned record_queue [FLOWS][$];
  int          records_taken [FLOWS];
  int          expected_left  = 0;
  int          segment_number = 0;
  int          segment_next   = 0;
  bit          unchecked      = 1'b0;
  longint      records_seen   = 0;

  function automatic void load_segment(input int first);
    int line;
    int length;

    foreach (record_queue[flow]) begin
      record_queue[flow].delete();
      records_taken[flow] = 0;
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
      record_queue[expect_mem[line][63:56]].push_back(line);
      expected_left++;
      line += length;
    end
    segment_next = line + 1;
  endfunction

  // A core reset drops what is left of the segment, and with it any
  // record that was half received.
  bit in_record = 1'b0;

  function automatic void end_segment();
    in_record = 1'b0;
    unchecked = 1'b0;
    if (segment_next >= expect_lines)
      fail("core reset, but expect.hex has no segment left for it");
    segment_number++;
    load_segment(segment_next);
  endfunction

  function automatic string pending_flows();
    string text;
    int    shown;

    text  = "";
    shown = 0;
    foreach (record_queue[flow])
      if (record_queue[flow].size() != 0 && shown < 6) begin
        text = {text, $sformatf(" flow %0d (%0d)", flow, record_queue[flow].size())};
        shown++;
      end
    return text;
  endfunction

  // ---------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------
  int          record_word   = 0;
  int          record_length = 0;
  int          record_line   = -1;
  logic [7:0]  record_flow   = '0;

  function automatic void receive_word(input logic [63:0] word, input logic last);
    logic [71:0] wanted;

    // Header
    if (!in_record) begin
      in_record     = 1'b1;
      record_word   = 0;
      record_length = word[50] ? 4 : 2;
      record_flow   = word[63:56];
      record_line   = -1;
      if (!unchecked && record_queue[record_flow].size() == 0) begin
        fail($sformatf("unexpected record of flow %0d, header %016h", record_flow, word));
      end else if (!unchecked) begin
        record_line = record_queue[record_flow].pop_front();
        records_taken[record_flow]++;
        expected_left--;
      end
    end

    // Compare with the model
    if (record_line >= 0) begin
      wanted = expect_mem[record_line + record_word];
      if (word !== wanted[63:0] || last !== wanted[64])
        fail($sformatf("flow %0d record %0d word %0d: got %016h last %0d, expected %016h last %0d",
                       record_flow, records_taken[record_flow], record_word, word, last,
                       wanted[63:0], wanted[64]));
    end

    // Record form
    if (record_word == 0 && (word[55:51] != 0 || word[39:32] != 0))
      fail($sformatf("flow %0d header %016h has reserved bits set", record_flow, word));
    if (record_word == 1 && word[63:32] != 0)
      fail($sformatf("flow %0d word 1 %016h has reserved bits set (interleaved records?)",
                     record_flow, word));
    if (last != (record_word == record_length - 1))
      fail($sformatf("flow %0d: res_last %0d on word %0d of a %0d-word record",
                     record_flow, last, record_word, record_length));

    record_word++;
    if (last) begin
      in_record = 1'b0;
      records_seen++;
    end
  endfunction

  // Reset levels, hold of an offered word, and transfers
  bit          checks_armed = 1'b0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        if (in_tready !== 1'b0) fail("in_tready not low while rst_n is low");
        if (res_valid !== 1'b0) fail("res_valid not low while rst_n is low");
        hold_pending = 1'b0;
      end else begin
        if ($isunknown(in_tready)) fail("in_tready is unknown");
        if ($isunknown(res_valid)) fail("res_valid is unknown");
        if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last))
          fail($sformatf("result word %016h dropped or changed before res_ready", held_data));
        if (res_valid && res_ready) receive_word(res_data, res_last);
        hold_pending = res_valid && !res_ready;
        held_data    = res_data;
        held_last    = res_last;
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (checks_armed) begin
      if (!apb_presetn && apb_pready !== 1'b0) fail("apb_pready not low while apb_presetn is low");
      if (apb_presetn && $isunknown(apb_pready)) fail("apb_pready is unknown");
    end
  end

  // Result back-pressure
  logic [7:0] ready_mode = 8'd0;

  initial begin
    res_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(SKEW_PS * 1ps);
      case (ready_mode)
        8'd0:    res_ready = 1'b1;
        8'd1:    res_ready = ($urandom_range(1) == 0);
        8'd2:    res_ready = ($urandom_range(9) == 0);
        default: res_ready = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------
  // on_clk is set while the main thread sits one skew after a clk
  // edge. Inputs are never driven on an edge, because Verilator lets
  // such a write reach flops clocked by that same edge.
  bit     on_clk         = 1'b0;
  int     gap_percent    = 0;
  longint beats_accepted = 0;

  task automatic align_clk();
    if (!on_clk) begin
      @(posedge clk);
      #(SKEW_PS * 1ps);
      on_clk = 1'b1;
    end
  endtask

  task automatic wait_accept();
    int waited;

    waited = 0;
    forever begin
      @(posedge clk);
      if (rst_n && in_tready === 1'b1) break;
      waited++;
      if (waited > BEAT_WAIT_LIMIT)
        fail($sformatf("beat of flow %0d not accepted within %0d cycles", in_tuser, BEAT_WAIT_LIMIT));
    end
    #(SKEW_PS * 1ps);
    beats_accepted++;
  endtask

  task automatic drive_beat(input logic [152:0] beat);
    in_tdata  = beat[127:0];
    in_tkeep  = beat[143:128];
    in_tuser  = beat[151:144];
    in_tlast  = beat[152];
    in_tvalid = 1'b1;
  endtask

  task automatic send_beat(input logic [152:0] beat);
    align_clk();
    while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      in_tvalid = 1'b0;
      @(posedge clk);
      #(SKEW_PS * 1ps);
    end
    drive_beat(beat);
    wait_accept();
    in_tvalid = 1'b0;
  endtask

  task automatic idle_cycles(input longint count);
    align_clk();
    in_tvalid = 1'b0;
    repeat (count) @(posedge clk);
    #(SKEW_PS * 1ps);
  endtask

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------
  logic [31:0] apb_read_data;
  bit          apb_error;
  bit          apb_aborted;
  real         apb_setup_ns;
  real         apb_first_edge_ns;
  real         apb_done_ns;
  longint      apb_setup_cycle;
  longint      ctrl_written_pclk = 0;

  // The master is in the APB reset domain too
  always @(negedge apb_presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // The register file leaves reset through a two-stage synchronizer, so a
  // transfer that starts right after apb_presetn rises may wait two more
  // cycles.
  longint apb_release_pclk = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int limit;
    int waits;

    limit       = (address == REG_LOAD_GO || address == REG_SNAPSHOT) ? CROSSING_WAITS : REGISTER_WAITS;
    if (pclk_cycles - apb_release_pclk <= 2)
      limit = limit + 2;
    waits       = 0;
    apb_aborted = 1'b0;
    apb_error   = 1'b0;
    on_clk      = 1'b0;

    // Setup phase
    @(posedge apb_pclk);
    #(SKEW_PS * 1ps);
    apb_setup_ns    = $realtime;
    apb_setup_cycle = clk_cycles;
    apb_psel        = 1'b1;
    apb_penable     = 1'b0;
    apb_pwrite      = write;
    apb_paddr       = address;
    apb_pwdata      = data;

    // Access phase
    @(posedge apb_pclk);
    apb_first_edge_ns = $realtime;
    if (!apb_presetn) begin
      apb_aborted = 1'b1;
    end else begin
      #(SKEW_PS * 1ps);
      if (!apb_presetn) apb_aborted = 1'b1;
      else apb_penable = 1'b1;
    end
    while (!apb_aborted) begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        apb_aborted = 1'b1;
      end else if (apb_pready === 1'b1) begin
        apb_read_data = apb_prdata;
        apb_error     = apb_pslverr;
        break;
      end else begin
        waits++;
        if (waits > limit)
          fail($sformatf("APB %0s of 0x%03h not done after %0d wait states",
                         write ? "write" : "read", address, waits));
      end
    end
    apb_done_ns = $realtime;
    if (write && address == REG_CTRL) ctrl_written_pclk = pclk_cycles;
    #(SKEW_PS * 1ps);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] wanted, input logic [31:0] mask, input bit wanted_error);
    apb_transfer(write, address, data);
    if (apb_aborted) fail($sformatf("APB access to 0x%03h cut by apb_presetn", address));
    if (apb_error !== wanted_error)
      fail($sformatf("APB %0s of 0x%03h: pslverr %0d, expected %0d",
                     write ? "write" : "read", address, apb_error, wanted_error));
    if (!write && ((apb_read_data ^ wanted) & mask) != 0)
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, apb_read_data, wanted, mask));
  endtask

  // STATUS lags the core by up to four pclk cycles, so polling starts
  // a few cycles after the last CTRL write to avoid a stale idle.
  task automatic wait_status(input logic [31:0] wanted, input logic [31:0] mask, input longint limit);
    longint start;

    while (pclk_cycles < ctrl_written_pclk + CTRL_SETTLE) @(posedge apb_pclk);
    start = pclk_cycles;
    forever begin
      apb_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 32'h0, 1'b0);
      if ((apb_read_data & mask) == wanted) break;
      if (pclk_cycles - start > limit)
        fail($sformatf("STATUS 0x%08h after %0d pclk cycles, waiting for 0x%08h under mask 0x%08h",
                       apb_read_data, limit, wanted, mask));
    end
  endtask

  // ---------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------
  bit          measure_open  = 1'b0;
  longint      measure_cycle = 0;
  logic [31:0] measure_scanned [ENGINES];

  task automatic measure(input bit stop, input logic [191:0] word);
    logic [31:0] scanned [ENGINES];
    longint      cycle;
    real         bytes;
    int          figure;
    string       name;

    apb_expect(1'b1, REG_SNAPSHOT, 32'h1, 32'h0, 32'h0, 1'b0);
    cycle = apb_setup_cycle;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int counter = 0; counter < COUNTERS; counter++) begin
        apb_expect(1'b0, REG_COUNT + 12'(32 * engine + 4 * counter), 32'h0, 32'h0, 32'h0, 1'b0);
        if (counter == 5) scanned[engine] = apb_read_data;
      end

    if (!stop) begin
      measure_open    = 1'b1;
      measure_cycle   = cycle;
      measure_scanned = scanned;
      return;
    end

    if (!measure_open) fail("MEASURE_STOP without MEASURE_START");
    measure_open = 1'b0;
    case (word[7:0])
      8'd0:    name = "scan_mbytes_per_s";
      8'd1:    name = "random_order_mbytes_per_s";
      8'd2:    name = "unbalanced_mbytes_per_s";
      8'd3:    name = "short_packet_mbytes_per_s";
      default: fail($sformatf("MEASURE_STOP names figure %0d", word[7:0]));
    endcase
    bytes = 0.0;
    for (int engine = 0; engine < ENGINES; engine++)
      bytes += real'(32'(scanned[engine] - measure_scanned[engine]));
    if (cycle <= measure_cycle) fail("measurement window is empty");
    figure = $rtoi(bytes * 900.0 / real'(cycle - measure_cycle) + 0.5);
    $display("FIGURE %s %0d", name, figure);
    if (word[47:32] != 0 && figure < int'(word[47:32]))
      fail($sformatf("%s is %0d MB/s, below %0d", name, figure, word[47:32]));
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  // Least whole number of clk cycles covering 16 clk and 4 pclk cycles
  function automatic int core_reset_cycles();
    int need_ps;

    need_ps = (16 * period_ps > 4 * PCLK_PERIOD_PS) ? 16 * period_ps : 4 * PCLK_PERIOD_PS;
    return (need_ps + period_ps - 1) / period_ps;
  endfunction

  function automatic int apb_reset_ps();
    return (4 * period_ps > 4 * PCLK_PERIOD_PS) ? 4 * period_ps : 4 * PCLK_PERIOD_PS;
  endfunction

  function automatic int edge_offset(input logic [15:0] offset_ps, input int clock_ps);
    if (offset_ps == 0) return SKEW_PS;
    if (int'(offset_ps) >= clock_ps)
      fail($sformatf("reset offset of %0d ps is not inside the %0d ps clock period", offset_ps, clock_ps));
    return int'(offset_ps);
  endfunction

  // rst_n falls offset ps after a clk edge and rises offset ps after
  // the edge that ends its hold, so the next operation starts in the
  // first cycle after the reset.
  task automatic hold_core_reset(input int cycles, input int offset);
    rst_n = 1'b0;
    end_segment();
    repeat (cycles) @(posedge clk);
    #(offset * 1ps);
    rst_n  = 1'b1;
    on_clk = 1'b1;
  endtask

  task automatic core_reset(input int cycles, input logic [15:0] offset_ps);
    int offset;

    offset = edge_offset(offset_ps, period_ps);
    if (cycles < core_reset_cycles())
      fail($sformatf("CORE_RESET of %0d clk cycles is shorter than 16 clk and 4 pclk cycles (%0d)",
                     cycles, core_reset_cycles()));
    in_tvalid = 1'b0;
    @(posedge clk);
    #(offset * 1ps);
    hold_core_reset(cycles, offset);
  endtask

  task automatic apb_reset(input int cycles, input int offset);
    if (cycles * PCLK_PERIOD_PS < apb_reset_ps())
      fail($sformatf("APB_RESET of %0d pclk cycles is shorter than 4 pclk and 4 clk cycles", cycles));
    @(posedge apb_pclk);
    #(offset * 1ps);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(offset * 1ps);
    apb_presetn = 1'b1;
    apb_release_pclk = pclk_cycles;
    on_clk      = 1'b0;
  endtask

  // Both resets at their minimum length, alone or together
  task automatic reset_min(input logic [191:0] word);
    bit core;
    bit apb;
    int offset;

    core = word[0];
    apb  = word[1];
    if (!core && !apb) fail("RESET_MIN names no reset");
    if (!core) begin
      apb_reset((apb_reset_ps() + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS, edge_offset(word[47:32], PCLK_PERIOD_PS));
      return;
    end

    offset = edge_offset(word[47:32], period_ps);
    in_tvalid = 1'b0;
    @(posedge clk);
    #(offset * 1ps);
    fork
      hold_core_reset(core_reset_cycles(), offset);
      if (apb) begin
        apb_presetn = 1'b0;
        #(apb_reset_ps() * 1ps);
        apb_presetn = 1'b1;
        apb_release_pclk = pclk_cycles;
      end
    join
    on_clk = !apb || (apb_reset_ps() <= core_reset_cycles() * period_ps);
  endtask

  // A beat is offered in the cycle in which rst_n falls and stays
  // offered through the reset. It must be taken only after it.
  task automatic beat_reset(input logic [191:0] word);
    int offset;

    offset = edge_offset(word[183:168], period_ps);
    @(posedge clk);
    #(SKEW_PS * 1ps);
    drive_beat(word[152:0]);
    #((offset - SKEW_PS) * 1ps);
    hold_core_reset(core_reset_cycles(), offset);
    wait_accept();
    in_tvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // LOAD_GO against a reset
  // ---------------------------------------------------------------
  // Step k asserts rst_n offset ps after the k-th clk edge that follows
  // the start of the setup phase, or apb_presetn after the (k-1)-th
  // pclk edge. The sweep stops at the first step whose reset comes
  // after the write completed.
  task automatic load_go_sweep(input logic [191:0] word);
    bit          apb_side;
    int          offset;
    logic [31:0] saved [5];
    real         reset_ns;
    bit          done;
    int          step;

    apb_side = word[0];
    offset   = edge_offset(word[47:32], apb_side ? PCLK_PERIOD_PS : period_ps);

    // Load word for restores after an APB reset
    for (int index = 0; index < 5; index++) begin
      apb_expect(1'b0, REG_LOAD_DATA + 12'(4 * index), 32'h0, 32'h0, 32'h0, 1'b0);
      saved[index] = apb_read_data;
    end

    done = 1'b0;
    for (step = 1; !done; step++) begin
      if (step > SWEEP_LIMIT) fail("LOAD_GO sweep never got the write in ahead of the reset");
      reset_ns = 0.0;

      // Both branches wake on the pclk edge that starts the setup phase
      fork
        apb_transfer(1'b1, REG_LOAD_GO, 32'h1);
        begin
          @(posedge apb_pclk);
          if (!apb_side) begin
            repeat (step) @(posedge clk);
            #(offset * 1ps);
            reset_ns = $realtime;
            rst_n    = 1'b0;
            if (step == 1) end_segment();
            repeat (core_reset_cycles()) @(posedge clk);
            #(offset * 1ps);
            rst_n = 1'b1;
          end else begin
            repeat (step - 1) @(posedge apb_pclk);
            #(offset * 1ps);
            reset_ns    = $realtime;
            apb_presetn = 1'b0;
            #(apb_reset_ps() * 1ps);
            apb_presetn = 1'b1;
            apb_release_pclk = pclk_cycles;
          end
        end
      join

      // Outcome of the write
      if (!apb_side) begin
        if (apb_aborted) fail("LOAD_GO cut short by a core reset");
        if (reset_ns > apb_done_ns) begin
          if (apb_error) fail($sformatf("step %0d: LOAD_GO failed before the core reset", step));
          done = 1'b1;
        end else if (reset_ns < apb_first_edge_ns && !apb_error) begin
          fail($sformatf("step %0d: LOAD_GO passed though rst_n fell in its setup phase", step));
        end
      end else if (!apb_aborted) begin
        if (apb_error) fail($sformatf("step %0d: LOAD_GO failed before the APB reset", step));
        done = 1'b1;
      end

      // Access in the first pclk cycle after the reset, then a clean load
      if (!apb_side) begin
        apb_expect(1'b0, REG_CTRL, 32'h0, 32'h1, 32'hFFFF_FFFF, 1'b0);
        wait_status(32'h2, 32'h6, RECOVERY_LIMIT);
      end else begin
        apb_expect(1'b0, REG_CTRL, 32'h0, 32'h0, 32'hFFFF_FFFF, 1'b0);
        apb_expect(1'b1, REG_CTRL, 32'h1, 32'h0, 32'h0, 1'b0);
        for (int index = 0; index < 5; index++)
          apb_expect(1'b1, REG_LOAD_DATA + 12'(4 * index), saved[index], 32'h0, 32'h0, 1'b0);
        wait_status(32'h2, 32'h2, RECOVERY_LIMIT);
      end
      apb_expect(1'b1, REG_LOAD_GO, 32'h1, 32'h0, 32'h0, 1'b0);
    end
    $display("LOAD_GO sweep against %0s: %0d steps", apb_side ? "apb_presetn" : "rst_n", step - 1);
  endtask

  // ---------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------
  // Packets of random flows, lengths and keeps, with the odd invalid
  // flow ID and bad keep. Records are held to their form only, until
  // the next core reset.
  task automatic random_traffic(input longint cycles);
    longint      stop;
    int          beats;
    int          bytes;
    logic [7:0]  flow;
    logic [15:0] keep;

    if (expected_left != 0 || in_record)
      fail($sformatf("random traffic with records still expected:%s", pending_flows()));
    align_clk();
    unchecked = 1'b1;
    stop      = clk_cycles + cycles;
    while (clk_cycles < stop) begin
      flow  = ($urandom_range(15) == 0) ? 8'($urandom_range(255)) : 8'($urandom_range(31));
      beats = $urandom_range(8, 1);
      for (int beat = 0; beat < beats && clk_cycles < stop; beat++) begin
        bytes = (beat == beats - 1) ? $urandom_range(16) : 16;
        keep  = 16'((32'd1 << bytes) - 1);
        if ($urandom_range(31) == 0) keep = 16'hFF00;
        in_tdata  = {$urandom, $urandom, $urandom, $urandom};
        in_tkeep  = keep;
        in_tuser  = flow;
        in_tlast  = (beat == beats - 1);
        in_tvalid = 1'b1;
        wait_accept();
        in_tvalid = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------
  // Bench-directed operations (0x10 to 0x1F). Offsets are in ps after
  // a clock edge, 0 standing for 1 ps.
  //
  //   0x10 LOAD_GO_SWEEP  [0] reset: 0 rst_n, 1 apb_presetn
  //                       [47:32] offset after an edge of that reset's clock
  //                       Needs CTRL.pause set, STATUS.idle, and LOAD_DATA0-3
  //                       and LOAD_ADDR holding a word whose load changes
  //                       nothing. With rst_n it ends the segment once.
  //   0x11 RANDOM         [31:0] clk cycles of random traffic before the cut
  //                       Needs every record of the segment received.
  //                       Records are not compared until the next core reset.
  //   0x12 RESET_MIN      [0] rst_n, [1] apb_presetn, both together if both set
  //                       [47:32] offset after a clk edge (pclk edge for
  //                       apb_presetn alone). With rst_n it ends the segment.
  //   0x13 BEAT_RESET     [152:0] a beat as in BEAT
  //                       [183:168] offset after the clk edge that offers it
  //                       rst_n falls while the beat is offered and holds its
  //                       minimum. The beat is taken after the reset. Ends
  //                       the segment.
  task automatic execute(input logic [191:0] word);
    case (word[191:184])
      OP_BEAT:          send_beat(word[152:0]);
      OP_IDLE:          idle_cycles(longint'(word[31:0]));
      OP_APB_WRITE:     apb_expect(1'b1, word[43:32], word[31:0], 32'h0, 32'h0, word[64]);
      OP_APB_READ:      apb_expect(1'b0, word[43:32], 32'h0, word[31:0], word[95:64], word[96]);
      OP_WAIT_IDLE:     wait_status(32'h2, 32'h2, longint'(word[31:0]));
      OP_DRAIN:         drain_segment(longint'(word[31:0]));
      OP_CORE_RESET:    core_reset(int'(word[31:0]), word[47:32]);
      OP_APB_RESET:     apb_reset(int'(word[31:0]), APB_RESET_PS);
      OP_READY_MODE:    ready_mode = word[7:0];
      OP_MEASURE_START: measure(1'b0, word);
      OP_MEASURE_STOP:  measure(1'b1, word);
      OP_SOURCE_GAP:    gap_percent = int'(word[7:0]);
      OP_LOAD_GO_SWEEP: load_go_sweep(word);
      OP_RANDOM:        random_traffic(longint'(word[31:0]));
      OP_RESET_MIN:     reset_min(word);
      OP_BEAT_RESET:    beat_reset(word);
      default:          fail($sformatf("unknown operation 0x%02h", word[191:184]));
    endcase
  endtask

  task automatic drain(input longint limit);
    longint start;

    align_clk();
    start = clk_cycles;
    while (expected_left != 0 || in_record) begin
      @(posedge clk);
      if (clk_cycles - start > limit)
        fail($sformatf("%0d records still expected after %0d cycles:%s",
                       expected_left, limit, pending_flows()));
    end
    #(SKEW_PS * 1ps);
  endtask

  // A DRAIN ends its segment, so records of later traffic are not due yet
  task automatic drain_segment(input longint limit);
    drain(limit);
    end_segment();
  endtask

  // ---------------------------------------------------------------
  // Counters at the end of a run
  // ---------------------------------------------------------------
  // Every byte counted in bytes is scanned once the pause is clear, so
  // the two counters of each engine must meet. Snapshots are repeated
  // until they do, because the last bytes can still be in the engines.
  localparam int COUNT_BYTES   = 1;
  localparam int COUNT_SCANNED = 5;
  localparam int SCAN_SETTLE   = 16;

  task automatic check_scanned();
    logic [31:0] bytes   [ENGINES];
    logic [31:0] scanned [ENGINES];
    bit          agreed;

    apb_expect(1'b0, REG_CTRL, 32'h0, 32'h0, 32'h1, 1'b0);
    agreed = 1'b0;
    for (int attempt = 0; attempt < SCAN_SETTLE && !agreed; attempt++) begin
      apb_expect(1'b1, REG_SNAPSHOT, 32'h1, 32'h0, 32'h0, 1'b0);
      agreed = 1'b1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        apb_expect(1'b0, REG_COUNT + 12'(32 * engine + 4 * COUNT_BYTES), 32'h0, 32'h0, 32'h0, 1'b0);
        bytes[engine] = apb_read_data;
        apb_expect(1'b0, REG_COUNT + 12'(32 * engine + 4 * COUNT_SCANNED), 32'h0, 32'h0, 32'h0, 1'b0);
        scanned[engine] = apb_read_data;
        if (scanned[engine] != bytes[engine]) agreed = 1'b0;
      end
    end
    for (int engine = 0; engine < ENGINES; engine++)
      if (scanned[engine] != bytes[engine])
        fail($sformatf("engine %0d scanned %0d bytes of the %0d counted", engine,
                       scanned[engine], bytes[engine]));
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  initial begin
    in_tvalid   = 1'b0;
    in_tdata    = '0;
    in_tkeep    = '0;
    in_tlast    = 1'b0;
    in_tuser    = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    apb_release_pclk = pclk_cycles;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    load_vectors();
    load_segment(0);

    // Power-on reset of both domains
    #1ns;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (ARM_CYCLES) @(posedge clk);
    checks_armed = 1'b1;
    repeat ((INITIAL_RESET > core_reset_cycles() ? INITIAL_RESET : core_reset_cycles()) - ARM_CYCLES)
      @(posedge clk);
    #(SKEW_PS * 1ps);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    apb_release_pclk = pclk_cycles;

    // Accesses in the first cycle after a release are left to the reset operations
    repeat (POWER_ON_SETTLE) @(posedge apb_pclk);
    on_clk = 1'b0;

    for (stim_line = 0; stim[stim_line][191:184] != OP_END; stim_line++)
      execute(stim[stim_line]);

    // END: drain, then watch for strays
    drain(END_DRAIN_LIMIT);
    if (unchecked) fail("random traffic was not closed by a core reset");
    if (measure_open) fail("MEASURE_START without MEASURE_STOP");
    if (segment_next != expect_lines)
      fail($sformatf("expect.hex holds segments after segment %0d that no core reset reached",
                     segment_number));
    repeat (QUIET_CYCLES) @(posedge clk);
    if (in_record) fail("a record was left unfinished");
    check_scanned();
    $display("%s: %0d operations, %0d beats, %0d records, %0d segments",
             test_name, stim_line + 1, beats_accepted, records_seen, segment_number + 1);
    $display("FIGURE cycles %0d", clk_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
