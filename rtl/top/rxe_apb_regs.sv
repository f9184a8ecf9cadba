// ---------------------------------------------------------------
// rxe_apb_regs.sv  APB3 register file on apb_pclk
// ---------------------------------------------------------------

module rxe_apb_regs
  import rxe_pkg::*;
(
  input  logic                           apb_pclk,
  input  logic                           apb_reset,
  input  logic                           apb_rst_n_async,
  input  logic                           scan_en,

  // APB3 port
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // Control and load word, held for the core domain
  output logic                           ctrl_pause,
  output logic [127:0]                   load_data,
  output logic [9:0]                     load_addr,
  output logic [1:0]                     load_kind,

  // Synchronized core status: core_reset, idle, paused
  input  logic [2:0]                     status,

  // Transfers to the core domain
  output logic                           go_start,
  output logic                           go_snapshot,
  input  logic                           go_done,
  input  logic                           go_error,

  // Counter snapshots in the core domain
  input  logic [ENGINES-1:0][5:0][31:0]  snapshot_data
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_DATA0    = 12'h010;
  localparam logic [11:0] ADDRESS_DATA3    = 12'h01C;
  localparam logic [11:0] ADDRESS_LOAD     = 12'h020;
  localparam logic [11:0] ADDRESS_GO       = 12'h024;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h030;
  localparam logic [11:0] ADDRESS_COUNT    = 12'h100;
  localparam logic [11:0] ADDRESS_COUNT_TOP = 12'h17C;

  localparam logic [31:0] IDENTIFIER = 32'h5258_4531;
  localparam logic [9:0]  CONFIG_TOP = 10'(CONFIG_CLEAR);

  // ---------------------------------------------------------------
  // Decode in the setup phase
  // ---------------------------------------------------------------
  logic waiting_q;
  logic ready_q;
  logic setup;
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_data;
  logic is_load;
  logic is_go;
  logic is_snapshot;
  logic is_count;
  logic load_bad;
  logic read_ok;
  logic write_ok;
  logic transfer;
  logic immediate;
  logic error;

  // A transfer is decoded in its setup phase, or in its access phase
  // when the setup phase fell inside the APB reset.
  assign setup       = apb_psel && !waiting_q && (!apb_penable || !ready_q);
  assign aligned     = (apb_paddr[1:0] == 2'b00);
  assign is_id       = aligned && (apb_paddr == ADDRESS_ID);
  assign is_ctrl     = aligned && (apb_paddr == ADDRESS_CTRL);
  assign is_status   = aligned && (apb_paddr == ADDRESS_STATUS);
  assign is_data     = aligned && (apb_paddr >= ADDRESS_DATA0) && (apb_paddr <= ADDRESS_DATA3);
  assign is_load     = aligned && (apb_paddr == ADDRESS_LOAD);
  assign is_go       = aligned && (apb_paddr == ADDRESS_GO);
  assign is_snapshot = aligned && (apb_paddr == ADDRESS_SNAPSHOT);
  assign is_count    = aligned && (apb_paddr >= ADDRESS_COUNT) && (apb_paddr <= ADDRESS_COUNT_TOP);

  // A load word of another kind, or a configuration address above the
  // last one, is refused here without a transfer.
  assign load_bad = !((load_kind == FEED_TABLE) || ((load_kind == FEED_CONFIG) && (load_addr <= CONFIG_TOP)));

  assign read_ok   = is_id || is_ctrl || is_status || is_data || is_load || is_count;
  assign write_ok  = is_ctrl || is_data || is_load;
  assign transfer  = apb_pwrite && ((is_go && !load_bad) || is_snapshot);
  assign immediate = setup && !transfer;
  assign error     = apb_pwrite ? !write_ok : !read_ok;

  assign go_start    = setup && transfer;
  assign go_snapshot = is_snapshot;

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  // COUNT reads the core-domain snapshot registers directly. A SNAPSHOT
  // write holds apb_pready until its answer is back, so a read never sees
  // them move then; they also change as a core reset begins, where the
  // interface specification, section 5.2, makes a COUNT read undefined.
  logic [31:0] read_value;
  logic [31:0] count_value;
  logic [31:0] count_word [ENGINES][6];
  logic [2:0]  count_engine;
  logic [2:0]  count_kind;

  assign count_engine = apb_paddr[7:5];
  assign count_kind   = apb_paddr[4:2];

  // The snapshots are copied into an unpacked array first, because
  // Icarus rejects a loop index into a packed array port.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar k = 0; k < 6; k++) begin : g_kind
      assign count_word[e][k] = snapshot_data[e][k];
    end
  end

  // Kinds 6 and 7 and engines past the last read zero
  always_comb begin
    count_value = 32'd0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < 6; k++) begin
        if ((count_engine == 3'(e)) && (count_kind == 3'(k))) begin
          count_value = count_word[e][k];
        end
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = IDENTIFIER;
    end
    if (is_ctrl) begin
      read_value = {31'd0, ctrl_pause};
    end
    if (is_status) begin
      read_value = {29'd0, status};
    end
    if (is_data) begin
      read_value = load_data[32*apb_paddr[3:2] +: 32];
    end
    if (is_load) begin
      read_value = {14'd0, load_kind, 6'd0, load_addr};
    end
    if (is_count) begin
      read_value = count_value;
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  // Every register answers in the first cycle of the access phase,
  // from values registered in the setup phase.
  logic        error_q;
  logic [31:0] rdata_q;
  logic        go_active;

  // A transfer refused at once by the core-domain check finishes in
  // the cycle of go_start.
  assign go_active = go_start || waiting_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      ready_q    <= 1'b0;
      error_q    <= 1'b0;
      rdata_q    <= 32'd0;
      waiting_q  <= 1'b0;
    end else begin
      ready_q   <= immediate || (go_active && go_done);
      waiting_q <= go_active && !go_done;
      if (immediate) begin
        error_q <= error;
        rdata_q <= (!apb_pwrite && read_ok) ? read_value : 32'd0;
      end else if (go_active && go_done) begin
        error_q <= go_error;
        rdata_q <= 32'd0;
      end
    end
  end

  // apb_pready is forced low by the asynchronously asserted reset.
  assign apb_pready  = ready_q && apb_rst_n_async;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

  // ---------------------------------------------------------------
  // Control and load registers
  // ---------------------------------------------------------------
  logic register_write;
  logic register_clk;

  assign register_write = setup && apb_pwrite && write_ok;

  rxe_clock_gate u_register_gate (
    .clk         (apb_pclk),
    .enable      (register_write),
    .reset       (apb_reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (apb_reset) begin
      ctrl_pause <= 1'b0;
      load_addr  <= 10'd0;
      load_kind  <= 2'd0;
    end else if (register_write) begin
      if (is_ctrl) begin
        ctrl_pause <= apb_pwdata[0];
      end
      if (is_load) begin
        load_addr <= apb_pwdata[9:0];
        load_kind <= apb_pwdata[17:16];
      end
    end
  end

  // Each load word has its own enable. Yosys turns a write at a
  // variable offset into a part-select with a negative base, and the
  // netlist it writes then loses that write when run in Verilator.
  for (genvar w = 0; w < 4; w++) begin : g_load_word
    always_ff @(posedge register_clk) begin
      if (apb_reset) begin
        load_data[32*w +: 32] <= 32'd0;
      end else if (register_write && is_data && (apb_paddr[3:2] == 2'(w))) begin
        load_data[32*w +: 32] <= apb_pwdata;
      end
    end
  end

endmodule
