// ---------------------------------------------------------------
// rxe_engine.sv  Match engine partition
// ---------------------------------------------------------------

module rxe_engine
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feed_valid,
  input  logic [1:0]   feed_kind,
  input  logic [3:0]   feed_context,
  input  logic [4:0]   feed_count,
  input  logic [9:0]   feed_addr,
  input  logic [127:0] feed_data,

  output logic         stat_credit_valid,
  output logic [3:0]   stat_credit_context,
  output logic         stat_idle,
  output logic         stat_scanned,

  output logic         match_valid,
  output logic         match_last,
  output logic [63:0]  match_data,
  input  logic         match_ready,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import rxe_pkg::*;

  localparam int CW    = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam int SW    = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int WORDS = HISTORY_WORDS / CONTEXTS;
  localparam int DEPTH = 8 * WORDS;
  localparam int VW    = $clog2(DEPTH + 2);

  // ---------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The chains are stitched into the layout by the flow.
  assign scan_out = scan_in;

  // ---------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------
  logic [CONTEXTS-1:0][BEATS-1:0]      slot_full;
  logic [CONTEXTS-1:0][BEATS-1:0]      slot_clear;
  logic [CONTEXTS-1:0][BEATS-1:0][4:0] slot_count;
  logic [CW-1:0]       read_context;
  logic [SW-1:0]       read_slot;
  logic [3:0]          read_index;
  logic [7:0]          read_byte;
  logic                release_valid;
  logic [CW-1:0]       release_context;
  logic                feed_busy;

  logic [127:0]        table_data;
  logic [7:0]          table_row;
  logic [3:0]          table_write;
  logic                class_write;
  logic [2:0]          class_word;
  logic [127:0]        class_data;
  logic [7:0]          forward_start;
  logic [7:0]          anchored_start;
  logic [7:0]          reverse_start;
  logic                capture_enable;
  logic                clear_valid;
  logic [CONTEXTS-1:0] clear_mask;

  logic [7:0]          forward_byte;
  logic [3:0]          forward_class;
  logic [7:0]          reverse_byte;
  logic [3:0]          reverse_class;

  logic [CONTEXTS-1:0] parked;
  logic                match_end;
  logic [CW-1:0]       match_end_context;
  logic                scanned;

  logic [CW-1:0]       state_context;
  logic [7:0]          state_value;
  logic                state_fresh;
  logic [CW-1:0]       base_context;
  logic [31:0]         base_offset;
  logic [3:0]          base_count;
  logic [63:0]         base_partial;
  logic [7:0]          base_pointer;
  logic [VW-1:0]       base_valid_bytes;
  logic                base_fresh;
  logic                save_valid;
  logic [CW-1:0]       save_context;
  logic [7:0]          save_state;
  logic [31:0]         save_offset;
  logic [3:0]          save_count;
  logic [63:0]         save_partial;
  logic [7:0]          save_pointer;
  logic [VW-1:0]       save_valid_bytes;
  logic                save_fresh;
  logic [31:0]         snapshot_offset;
  logic [3:0]          snapshot_count;
  logic [63:0]         snapshot_partial;
  logic [7:0]          snapshot_pointer;
  logic [VW-1:0]       snapshot_valid_bytes;

  logic                history_write;
  logic [7:0]          history_write_address;
  logic [63:0]         history_write_data;
  logic                reverse_history_request;
  logic [7:0]          reverse_history_address;
  logic                reverse_history_grant;
  logic                capture_history_request;
  logic [7:0]          capture_history_address;
  logic                capture_history_grant;
  logic [63:0]         history_data;

  logic                reverse_start_walk;
  logic [CW-1:0]       reverse_context;
  logic                reverse_ready;
  logic                reverse_first_access;
  logic                reverse_done;
  logic                reverse_release;
  logic [CW-1:0]       done_context;
  logic [31:0]         done_end;
  logic [31:0]         done_start;
  logic                done_found;
  logic                done_truncated;
  logic [7:0]          done_word;
  logic [2:0]          done_lane;
  logic                done_in_partial;
  logic [63:0]         done_partial;
  logic [7:0]          done_partial_word;

  logic                capture_job_valid;
  logic                capture_job_ready;
  logic                capture_token_valid;
  logic                capture_token_first;
  logic [7:0]          capture_token_byte;
  logic                capture_consumed;
  logic                capture_tag_valid;
  logic [2:0]          capture_tag_slot;
  logic                capture_record_valid;
  logic                capture_record_ready;
  logic [CW-1:0]       capture_record_context;
  logic [31:0]         capture_record_end;
  logic [31:0]         capture_record_start;
  logic                capture_record_truncated;
  logic [7:0]          capture_record_tag_mask;
  logic [127:0]        capture_record_tags;

  logic                short_record_valid;
  logic                short_record_ready;
  logic                record_taken;
  logic [CW-1:0]       record_context;
  logic                formatter_empty;

  // ---------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------
  rxe_feed_rx #(
    .CONTEXTS (CONTEXTS)
  ) u_feed_rx (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .feed_valid          (feed_valid),
    .feed_kind           (feed_kind),
    .feed_context        (feed_context),
    .feed_count          (feed_count),
    .feed_addr           (feed_addr),
    .feed_data           (feed_data),
    .slot_full           (slot_full),
    .slot_clear          (slot_clear),
    .slot_count          (slot_count),
    .read_context        (read_context),
    .read_slot           (read_slot),
    .read_index          (read_index),
    .read_byte           (read_byte),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .stat_credit_valid   (stat_credit_valid),
    .stat_credit_context (stat_credit_context),
    .table_data          (table_data),
    .table_row           (table_row),
    .table_write         (table_write),
    .class_write         (class_write),
    .class_word          (class_word),
    .class_data          (class_data),
    .forward_start       (forward_start),
    .anchored_start      (anchored_start),
    .reverse_start       (reverse_start),
    .capture_enable      (capture_enable),
    .clear_valid         (clear_valid),
    .clear_mask          (clear_mask),
    .busy                (feed_busy)
  );

  rxe_class_map u_class_map (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write         (class_write),
    .word          (class_word),
    .data          (class_data),
    .forward_byte  (forward_byte),
    .forward_class (forward_class),
    .reverse_byte  (reverse_byte),
    .reverse_class (reverse_class)
  );

  rxe_context_store #(
    .CONTEXTS (CONTEXTS)
  ) u_context_store (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .save_valid          (save_valid),
    .save_context        (save_context),
    .save_state          (save_state),
    .save_offset         (save_offset),
    .save_count          (save_count),
    .save_partial        (save_partial),
    .save_pointer        (save_pointer),
    .save_valid_bytes    (save_valid_bytes),
    .save_fresh          (save_fresh),
    .clear_valid         (clear_valid),
    .clear_mask          (clear_mask),
    .state_context       (state_context),
    .state_value         (state_value),
    .state_fresh         (state_fresh),
    .base_context        (base_context),
    .base_offset         (base_offset),
    .base_count          (base_count),
    .base_partial        (base_partial),
    .base_pointer        (base_pointer),
    .base_valid_bytes    (base_valid_bytes),
    .base_fresh          (base_fresh),
    .reverse_context     (reverse_context),
    .reverse_offset      (snapshot_offset),
    .reverse_count       (snapshot_count),
    .reverse_partial     (snapshot_partial),
    .reverse_pointer     (snapshot_pointer),
    .reverse_valid_bytes (snapshot_valid_bytes)
  );

  rxe_forward_pass #(
    .CONTEXTS (CONTEXTS)
  ) u_forward_pass (
    .clk               (clk),
    .reset             (reset),
    .slot_full         (slot_full),
    .slot_clear        (slot_clear),
    .slot_count        (slot_count),
    .read_context      (read_context),
    .read_slot         (read_slot),
    .read_index        (read_index),
    .read_byte         (read_byte),
    .release_valid     (release_valid),
    .release_context   (release_context),
    .parked            (parked),
    .match_valid       (match_end),
    .match_context     (match_end_context),
    .scanned           (scanned),
    .state_context     (state_context),
    .state_value       (state_value),
    .state_fresh       (state_fresh),
    .base_context      (base_context),
    .base_offset       (base_offset),
    .base_count        (base_count),
    .base_partial      (base_partial),
    .base_pointer      (base_pointer),
    .base_valid_bytes  (base_valid_bytes),
    .base_fresh        (base_fresh),
    .save_valid        (save_valid),
    .save_context      (save_context),
    .save_state        (save_state),
    .save_offset       (save_offset),
    .save_count        (save_count),
    .save_partial      (save_partial),
    .save_pointer      (save_pointer),
    .save_valid_bytes  (save_valid_bytes),
    .save_fresh        (save_fresh),
    .clear_valid       (clear_valid),
    .class_byte        (forward_byte),
    .class_value       (forward_class),
    .capture_valid     (capture_token_valid),
    .capture_first     (capture_token_first),
    .capture_byte      (capture_token_byte),
    .capture_consumed  (capture_consumed),
    .capture_tag_valid (capture_tag_valid),
    .capture_tag_slot  (capture_tag_slot),
    .forward_start     (forward_start),
    .anchored_start    (anchored_start),
    .table_data        (table_data),
    .table_row         (table_row),
    .table_write       (table_write[1:0]),
    .history_write     (history_write),
    .history_address   (history_write_address),
    .history_data      (history_write_data)
  );

  rxe_history u_history (
    .clk             (clk),
    .write           (history_write),
    .write_address   (history_write_address),
    .write_data      (history_write_data),
    .reverse_request (reverse_history_request),
    .reverse_address (reverse_history_address),
    .reverse_grant   (reverse_history_grant),
    .capture_request (capture_history_request),
    .capture_address (capture_history_address),
    .capture_grant   (capture_history_grant),
    .read_data       (history_data)
  );

  rxe_reverse_pass #(
    .CONTEXTS (CONTEXTS)
  ) u_reverse_pass (
    .clk                  (clk),
    .reset                (reset),
    .start                (reverse_start_walk),
    .start_context        (reverse_context),
    .ready                (reverse_ready),
    .snapshot_offset      (snapshot_offset),
    .snapshot_count       (snapshot_count),
    .snapshot_partial     (snapshot_partial),
    .snapshot_pointer     (snapshot_pointer),
    .snapshot_valid_bytes (snapshot_valid_bytes),
    .history_request      (reverse_history_request),
    .history_address      (reverse_history_address),
    .history_grant        (reverse_history_grant),
    .history_data         (history_data),
    .class_byte           (reverse_byte),
    .class_value          (reverse_class),
    .reverse_start        (reverse_start),
    .table_data           (table_data),
    .table_row            (table_row),
    .table_write          (table_write[3:2]),
    .done_valid           (reverse_done),
    .done_ready           (reverse_release),
    .done_context         (done_context),
    .done_end             (done_end),
    .done_start           (done_start),
    .done_found           (done_found),
    .done_truncated       (done_truncated),
    .done_word            (done_word),
    .done_lane            (done_lane),
    .done_in_partial      (done_in_partial),
    .done_partial         (done_partial),
    .done_partial_word    (done_partial_word),
    .first_access         (reverse_first_access)
  );

  rxe_capture_pass #(
    .CONTEXTS (CONTEXTS)
  ) u_capture_pass (
    .clk              (clk),
    .reset            (reset),
    .job_valid        (capture_job_valid),
    .job_ready        (capture_job_ready),
    .job_context      (done_context),
    .job_end          (done_end),
    .job_start        (done_start),
    .job_truncated    (done_truncated),
    .job_word         (done_word),
    .job_lane         (done_lane),
    .job_in_partial   (done_in_partial),
    .job_partial      (done_partial),
    .job_partial_word (done_partial_word),
    .history_request  (capture_history_request),
    .history_address  (capture_history_address),
    .history_grant    (capture_history_grant),
    .history_data     (history_data),
    .token_valid      (capture_token_valid),
    .token_first      (capture_token_first),
    .token_byte       (capture_token_byte),
    .consumed         (capture_consumed),
    .tag_valid        (capture_tag_valid),
    .tag_slot         (capture_tag_slot),
    .record_valid     (capture_record_valid),
    .record_ready     (capture_record_ready),
    .record_context   (capture_record_context),
    .record_end       (capture_record_end),
    .record_start     (capture_record_start),
    .record_truncated (capture_record_truncated),
    .record_tag_mask  (capture_record_tag_mask),
    .record_tags      (capture_record_tags)
  );

  rxe_sequencer #(
    .CONTEXTS (CONTEXTS)
  ) u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .match_valid          (match_end),
    .match_context        (match_end_context),
    .parked               (parked),
    .reverse_start        (reverse_start_walk),
    .reverse_context      (reverse_context),
    .reverse_ready        (reverse_ready),
    .reverse_first_access (reverse_first_access),
    .reverse_done         (reverse_done),
    .reverse_found        (done_found),
    .reverse_release      (reverse_release),
    .capture_enable       (capture_enable),
    .capture_job_valid    (capture_job_valid),
    .capture_job_ready    (capture_job_ready),
    .short_record_valid   (short_record_valid),
    .short_record_ready   (short_record_ready),
    .record_taken         (record_taken),
    .record_context       (record_context)
  );

  rxe_result_formatter #(
    .CONTEXTS (CONTEXTS)
  ) u_result_formatter (
    .clk               (clk),
    .reset             (reset),
    .capture_valid     (capture_record_valid),
    .capture_ready     (capture_record_ready),
    .capture_context   (capture_record_context),
    .capture_end       (capture_record_end),
    .capture_start     (capture_record_start),
    .capture_truncated (capture_record_truncated),
    .capture_tag_mask  (capture_record_tag_mask),
    .capture_tags      (capture_record_tags),
    .short_valid       (short_record_valid),
    .short_ready       (short_record_ready),
    .short_context     (done_context),
    .short_end         (done_end),
    .short_start       (done_start),
    .short_found       (done_found),
    .short_truncated   (done_truncated),
    .record_taken      (record_taken),
    .record_context    (record_context),
    .match_ready       (match_ready),
    .match_valid       (match_valid),
    .match_last        (match_last),
    .match_data        (match_data),
    .empty             (formatter_empty)
  );

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle    <= 1'b0;
      stat_scanned <= 1'b0;
    end else begin
      stat_idle    <= !feed_busy && !(|parked) && formatter_empty && !history_write;
      stat_scanned <= scanned;
    end
  end

endmodule
