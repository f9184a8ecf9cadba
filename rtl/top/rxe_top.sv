// ---------------------------------------------------------------
// rxe_top.sv  Bukavu-RXE top level with four match engines
// ---------------------------------------------------------------

module rxe_top
  import rxe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Ingress
  input  logic [127:0]  in_tdata,
  input  logic [15:0]   in_tkeep,
  input  logic          in_tlast,
  input  logic [7:0]    in_tuser,
  input  logic          in_tvalid,
  output logic          in_tready,

  // Results
  output logic [63:0]   res_data,
  output logic          res_last,
  output logic          res_valid,
  input  logic          res_ready,

  // APB3
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int PACKETS = 64;
  localparam int CW      = $clog2(CONTEXTS);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic               core_rst_n_async;
  logic               core_reset;
  logic [ENGINES-1:0] engine_rst_n;
  logic               apb_rst_n_async;
  logic               apb_reset;

  rxe_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .apb_pclk         (apb_pclk),
    .rst_n            (rst_n),
    .apb_presetn      (apb_presetn),
    .scan_mode        (scan_mode),
    .core_rst_n_async (core_rst_n_async),
    .core_reset       (core_reset),
    .engine_rst_n     (engine_rst_n),
    .apb_rst_n_async  (apb_rst_n_async),
    .apb_reset        (apb_reset)
  );

  // ---------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------
  logic          space_ok;
  logic          beat_valid;
  logic [1:0]    beat_engine;
  logic [CW-1:0] beat_context;
  logic [4:0]    beat_count;
  logic [127:0]  beat_data;
  logic          beat_end;
  logic          beat_clear;
  logic [1:0]    event_engine;
  logic          event_packet;
  logic [4:0]    event_bytes;
  logic          event_drop;
  logic          event_error;

  rxe_ingress u_ingress (
    .clk          (clk),
    .reset        (core_reset),
    .rst_n_async  (core_rst_n_async),
    .in_tdata     (in_tdata),
    .in_tkeep     (in_tkeep),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .space_ok     (space_ok),
    .beat_valid   (beat_valid),
    .beat_engine  (beat_engine),
    .beat_context (beat_context),
    .beat_count   (beat_count),
    .beat_data    (beat_data),
    .beat_end     (beat_end),
    .beat_clear   (beat_clear),
    .event_engine (event_engine),
    .event_packet (event_packet),
    .event_bytes  (event_bytes),
    .event_drop   (event_drop),
    .event_error  (event_error)
  );

  // ---------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------
  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_data_ready;
  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_clear_ready;
  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_complete;
  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_read;
  logic [ENGINES-1:0][CONTEXTS-1:0][8:0]        desc_end;
  logic [ENGINES-1:0][CONTEXTS-1:0][3:0]        desc_last_count;
  logic [ENGINES-1:0][CONTEXTS-1:0][CONTEXTS-1:0] desc_older;
  logic [ENGINES-1:0][CONTEXTS-1:0]             desc_loading;
  logic                                         update_valid;
  logic [1:0]                                   update_engine;
  logic [CW-1:0]                                update_index;
  logic                                         update_clear;
  logic [8:0]                                   update_next;
  logic                                         read_valid;
  logic                                         read_sram;
  logic [7:0]                                   read_address;
  logic [1:0]                                   write_busy;
  logic [1:0][255:0]                            read_data;

  rxe_staging #(
    .PACKETS (PACKETS)
  ) u_staging (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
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
    .read_valid       (read_valid),
    .read_sram        (read_sram),
    .read_address     (read_address),
    .write_busy       (write_busy),
    .read_data        (read_data)
  );

  // ---------------------------------------------------------------
  // Distributor and feed bus
  // ---------------------------------------------------------------
  logic                        pause_core;
  logic                        load_valid;
  logic [1:0]                  load_kind;
  logic [9:0]                  load_addr;
  logic [127:0]                load_data;
  logic                        load_taken;
  logic [ENGINES-1:0]          stat_credit_valid;
  logic [ENGINES-1:0][3:0]     stat_credit_context;
  logic [ENGINES-1:0]          stat_idle;
  logic [ENGINES-1:0]          stat_scanned;
  logic [ENGINES-1:0]          word_valid;
  logic [1:0]                  word_kind;
  logic [3:0]                  word_context;
  logic [4:0]                  word_count;
  logic [9:0]                  word_addr;
  logic [127:0]                word_data;
  logic                        distributor_busy;
  logic                        feed_busy;
  logic [ENGINES-1:0]          feed_valid;
  logic [ENGINES-1:0][1:0]     feed_kind;
  logic [ENGINES-1:0][3:0]     feed_context;
  logic [ENGINES-1:0][4:0]     feed_count;
  logic [ENGINES-1:0][9:0]     feed_addr;
  logic [ENGINES-1:0][127:0]   feed_data;

  rxe_distributor u_distributor (
    .clk                 (clk),
    .reset               (core_reset),
    .pause               (pause_core),
    .load_valid          (load_valid),
    .load_kind           (load_kind),
    .load_addr           (load_addr),
    .load_data           (load_data),
    .load_taken          (load_taken),
    .stat_credit_valid   (stat_credit_valid),
    .stat_credit_context (stat_credit_context),
    .stat_scanned        (stat_scanned),
    .desc_data_ready     (desc_data_ready),
    .desc_clear_ready    (desc_clear_ready),
    .desc_complete       (desc_complete),
    .desc_read           (desc_read),
    .desc_end            (desc_end),
    .desc_last_count     (desc_last_count),
    .desc_older          (desc_older),
    .desc_loading        (desc_loading),
    .update_valid        (update_valid),
    .update_engine       (update_engine),
    .update_index        (update_index),
    .update_clear        (update_clear),
    .update_next         (update_next),
    .read_valid          (read_valid),
    .read_sram           (read_sram),
    .read_address        (read_address),
    .write_busy          (write_busy),
    .read_data           (read_data),
    .word_valid          (word_valid),
    .word_kind           (word_kind),
    .word_context        (word_context),
    .word_count          (word_count),
    .word_addr           (word_addr),
    .word_data           (word_data),
    .busy                (distributor_busy)
  );

  logic feed_pipe_busy;

  rxe_feed_pipe u_feed_pipe (
    .clk          (clk),
    .reset        (core_reset),
    .word_valid   (word_valid),
    .word_kind    (word_kind),
    .word_context (word_context),
    .word_count   (word_count),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .feed_valid   (feed_valid),
    .feed_kind    (feed_kind),
    .feed_context (feed_context),
    .feed_count   (feed_count),
    .feed_addr    (feed_addr),
    .feed_data    (feed_data),
    .busy         (feed_pipe_busy)
  );

  assign feed_busy = distributor_busy || feed_pipe_busy;

  // ---------------------------------------------------------------
  // Result merge
  // ---------------------------------------------------------------
  logic [ENGINES-1:0]        match_valid;
  logic [ENGINES-1:0]        match_last;
  logic [ENGINES-1:0][63:0]  match_data;
  logic [ENGINES-1:0]        match_ready;
  logic                      record_valid;
  logic [1:0]                record_engine;

  rxe_result_merge u_result_merge (
    .clk           (clk),
    .reset         (core_reset),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .match_valid   (match_valid),
    .match_last    (match_last),
    .match_data    (match_data),
    .match_ready   (match_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .record_valid  (record_valid),
    .record_engine (record_engine)
  );

  // ---------------------------------------------------------------
  // Registers, table loads and counters
  // ---------------------------------------------------------------
  logic                           ctrl_pause;
  logic [127:0]                   load_data_apb;
  logic [9:0]                     load_addr_apb;
  logic [1:0]                     load_kind_apb;
  logic [2:0]                     status_apb;
  logic                           go_start;
  logic                           go_snapshot;
  logic                           go_done;
  logic                           go_error;
  logic                           snapshot;
  logic [ENGINES-1:0][5:0][31:0]  snapshot_data;

  rxe_apb_regs u_apb_regs (
    .apb_pclk        (apb_pclk),
    .apb_reset       (apb_reset),
    .apb_rst_n_async (apb_rst_n_async),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ctrl_pause      (ctrl_pause),
    .load_data       (load_data_apb),
    .load_addr       (load_addr_apb),
    .load_kind       (load_kind_apb),
    .status          (status_apb),
    .go_start        (go_start),
    .go_snapshot     (go_snapshot),
    .go_done         (go_done),
    .go_error        (go_error),
    .snapshot_data   (snapshot_data)
  );

  rxe_table_load u_table_load (
    .clk           (clk),
    .reset         (core_reset),
    .apb_pclk      (apb_pclk),
    .apb_reset     (apb_reset),
    .scan_en       (scan_en),
    .go_start      (go_start),
    .go_snapshot   (go_snapshot),
    .go_done       (go_done),
    .go_error      (go_error),
    .ctrl_pause    (ctrl_pause),
    .load_data_apb (load_data_apb),
    .load_addr_apb (load_addr_apb),
    .load_kind_apb (load_kind_apb),
    .status_apb    (status_apb),
    .feed_busy     (feed_busy),
    .stat_idle     (stat_idle),
    .pause_core    (pause_core),
    .load_valid    (load_valid),
    .load_kind     (load_kind),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_taken    (load_taken),
    .snapshot      (snapshot)
  );

  rxe_counters u_counters (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ingress_engine (event_engine),
    .ingress_packet (event_packet),
    .ingress_bytes  (event_bytes),
    .ingress_drop   (event_drop),
    .ingress_error  (event_error),
    .record_valid   (record_valid),
    .record_engine  (record_engine),
    .scanned        (stat_scanned),
    .snapshot       (snapshot),
    .snapshot_data  (snapshot_data)
  );

  // ---------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------
  // Top chain k runs through engine k/2, entering its chain 2*(k%2)
  // and leaving by its chain 2*(k%2)+1.
  logic [ENGINES-1:0][3:0] engine_scan_out;
  logic [ENGINES-1:0][1:0] chain_link;

  for (genvar e = 0; e < ENGINES; e++) begin : g_chain
    assign chain_link[e][0]  = engine_scan_out[e][0];
    assign chain_link[e][1]  = engine_scan_out[e][2];
    assign scan_out[2*e]     = engine_scan_out[e][1];
    assign scan_out[2*e + 1] = engine_scan_out[e][3];
  end

  rxe_engine u_engine0 (
    .clk                 (clk),
    .rst_n               (engine_rst_n[0]),
    .feed_valid          (feed_valid[0]),
    .feed_kind           (feed_kind[0]),
    .feed_context        (feed_context[0]),
    .feed_count          (feed_count[0]),
    .feed_addr           (feed_addr[0]),
    .feed_data           (feed_data[0]),
    .stat_credit_valid   (stat_credit_valid[0]),
    .stat_credit_context (stat_credit_context[0]),
    .stat_idle           (stat_idle[0]),
    .stat_scanned        (stat_scanned[0]),
    .match_valid         (match_valid[0]),
    .match_last          (match_last[0]),
    .match_data          (match_data[0]),
    .match_ready         (match_ready[0]),
    .scan_en             (scan_en),
    .scan_in             ({chain_link[0][1], scan_in[1], chain_link[0][0], scan_in[0]}),
    .scan_out            (engine_scan_out[0])
  );

  rxe_engine u_engine1 (
    .clk                 (clk),
    .rst_n               (engine_rst_n[1]),
    .feed_valid          (feed_valid[1]),
    .feed_kind           (feed_kind[1]),
    .feed_context        (feed_context[1]),
    .feed_count          (feed_count[1]),
    .feed_addr           (feed_addr[1]),
    .feed_data           (feed_data[1]),
    .stat_credit_valid   (stat_credit_valid[1]),
    .stat_credit_context (stat_credit_context[1]),
    .stat_idle           (stat_idle[1]),
    .stat_scanned        (stat_scanned[1]),
    .match_valid         (match_valid[1]),
    .match_last          (match_last[1]),
    .match_data          (match_data[1]),
    .match_ready         (match_ready[1]),
    .scan_en             (scan_en),
    .scan_in             ({chain_link[1][1], scan_in[3], chain_link[1][0], scan_in[2]}),
    .scan_out            (engine_scan_out[1])
  );

  rxe_engine u_engine2 (
    .clk                 (clk),
    .rst_n               (engine_rst_n[2]),
    .feed_valid          (feed_valid[2]),
    .feed_kind           (feed_kind[2]),
    .feed_context        (feed_context[2]),
    .feed_count          (feed_count[2]),
    .feed_addr           (feed_addr[2]),
    .feed_data           (feed_data[2]),
    .stat_credit_valid   (stat_credit_valid[2]),
    .stat_credit_context (stat_credit_context[2]),
    .stat_idle           (stat_idle[2]),
    .stat_scanned        (stat_scanned[2]),
    .match_valid         (match_valid[2]),
    .match_last          (match_last[2]),
    .match_data          (match_data[2]),
    .match_ready         (match_ready[2]),
    .scan_en             (scan_en),
    .scan_in             ({chain_link[2][1], scan_in[5], chain_link[2][0], scan_in[4]}),
    .scan_out            (engine_scan_out[2])
  );

  rxe_engine u_engine3 (
    .clk                 (clk),
    .rst_n               (engine_rst_n[3]),
    .feed_valid          (feed_valid[3]),
    .feed_kind           (feed_kind[3]),
    .feed_context        (feed_context[3]),
    .feed_count          (feed_count[3]),
    .feed_addr           (feed_addr[3]),
    .feed_data           (feed_data[3]),
    .stat_credit_valid   (stat_credit_valid[3]),
    .stat_credit_context (stat_credit_context[3]),
    .stat_idle           (stat_idle[3]),
    .stat_scanned        (stat_scanned[3]),
    .match_valid         (match_valid[3]),
    .match_last          (match_last[3]),
    .match_data          (match_data[3]),
    .match_ready         (match_ready[3]),
    .scan_en             (scan_en),
    .scan_in             ({chain_link[3][1], scan_in[7], chain_link[3][0], scan_in[6]}),
    .scan_out            (engine_scan_out[3])
  );

endmodule
