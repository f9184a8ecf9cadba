// ---------------------------------------------------------------
// rxe_feed_rx.sv  Feed input register, input buffers, load decode
// ---------------------------------------------------------------

module rxe_feed_rx
#(
  parameter int CONTEXTS = rxe_pkg::CONTEXTS,
  localparam int CW      = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SW      = (rxe_pkg::BEATS > 1) ? $clog2(rxe_pkg::BEATS) : 1
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Feed pins
  input  logic                                 feed_valid,
  input  logic [1:0]                           feed_kind,
  input  logic [3:0]                           feed_context,
  input  logic [4:0]                           feed_count,
  input  logic [9:0]                           feed_addr,
  input  logic [127:0]                         feed_data,

  // Input buffer status
  output logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0]       slot_full,
  output logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0]       slot_clear,
  output logic [CONTEXTS-1:0][rxe_pkg::BEATS-1:0][4:0]  slot_count,

  // Byte read port
  input  logic [CW-1:0]                        read_context,
  input  logic [SW-1:0]                        read_slot,
  input  logic [3:0]                           read_index,
  output logic [7:0]                           read_byte,

  // Slot release and credit
  input  logic                                 release_valid,
  input  logic [CW-1:0]                        release_context,
  output logic                                 stat_credit_valid,
  output logic [3:0]                           stat_credit_context,

  // Table words
  output logic [127:0]                         table_data,
  output logic [7:0]                           table_row,
  output logic [3:0]                           table_write,

  // Configuration words
  output logic                                 class_write,
  output logic [2:0]                           class_word,
  output logic [127:0]                         class_data,
  output logic [7:0]                           forward_start,
  output logic [7:0]                           anchored_start,
  output logic [7:0]                           reverse_start,
  output logic                                 capture_enable,
  output logic                                 clear_valid,
  output logic [CONTEXTS-1:0]                  clear_mask,

  output logic                                 busy
);

  import rxe_pkg::*;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------
  logic         feed_valid_q;
  logic [1:0]   feed_kind_q;
  logic [3:0]   feed_context_q;
  logic [4:0]   feed_count_q;
  logic [9:0]   feed_addr_q;
  logic [127:0] feed_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    feed_kind_q    <= feed_kind;
    feed_context_q <= feed_context;
    feed_count_q   <= feed_count;
    feed_addr_q    <= feed_addr;
    feed_data_q    <= feed_data;
  end

  // ---------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------
  logic stream_word;
  logic table_word;
  logic config_word;
  logic context_in_range;

  assign context_in_range = ({28'd0, feed_context_q} < CONTEXTS);
  assign stream_word      = feed_valid_q
                         && ((feed_kind_q == FEED_DATA) || (feed_kind_q == FEED_CLEAR))
                         && context_in_range;
  assign table_word       = feed_valid_q && (feed_kind_q == FEED_TABLE);
  assign config_word      = feed_valid_q && (feed_kind_q == FEED_CONFIG);

  // ---------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------
  logic [7:0] context_byte [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic           write_here;
    logic           release_here;
    logic           buffer_clk;
    logic [SW-1:0]  write_slot;
    logic [SW-1:0]  release_slot;
    logic [BEATS-1:0] full;
    logic [BEATS-1:0] clear;
    logic [127:0]   data  [BEATS];
    logic [4:0]     count [BEATS];

    assign write_here   = stream_word && (feed_context_q[CW-1:0] == CW'(c));
    assign release_here = release_valid && (release_context == CW'(c));

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // Slot contents
    always_ff @(posedge buffer_clk) begin
      if (write_here) begin
        data[write_slot]  <= feed_data_q;
        count[write_slot] <= feed_count_q;
        clear[write_slot] <= feed_kind_q[0];
      end
    end

    // Ring pointers and full flags
    always_ff @(posedge clk) begin
      if (reset) begin
        write_slot   <= '0;
        release_slot <= '0;
        full         <= '0;
      end else begin
        if (write_here) begin
          full[write_slot] <= 1'b1;
          write_slot <= (write_slot == SW'(BEATS - 1)) ? '0 : write_slot + 1'b1;
        end
        if (release_here) begin
          full[release_slot] <= 1'b0;
          release_slot <= (release_slot == SW'(BEATS - 1)) ? '0 : release_slot + 1'b1;
        end
      end
    end

    assign slot_full[c]  = full;
    assign slot_clear[c] = clear;
    for (genvar s = 0; s < BEATS; s++) begin : g_slot
      assign slot_count[c][s] = count[s];
    end

    assign context_byte[c] = data[read_slot][8 * read_index +: 8];
  end

  assign read_byte = context_byte[read_context];

  // ---------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_credit_valid <= 1'b0;
    end else begin
      stat_credit_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_credit_context <= 4'(release_context);
  end

  // ---------------------------------------------------------------
  // Table word register
  // ---------------------------------------------------------------
  // This register drives wd_in of all four banks. The hold delay for
  // the bank write data is placed on it once.
  always_ff @(posedge clk) begin
    if (table_word) begin
      table_data <= feed_data_q;
      table_row  <= feed_addr_q[TABLE_ROW_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        table_write[b] <= table_word && (feed_addr_q[TABLE_BANK_LSB +: 2] == 2'(b));
      end
    end
  end

  // ---------------------------------------------------------------
  // Configuration words
  // ---------------------------------------------------------------
  assign class_write = config_word && (feed_addr_q <= 10'(CONFIG_CLASS_LAST));
  assign class_word  = feed_addr_q[2:0];
  assign class_data  = feed_data_q;
  assign clear_valid = config_word && (feed_addr_q == 10'(CONFIG_CLEAR));
  assign clear_mask  = feed_data_q[CONTEXTS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_start  <= '0;
      anchored_start <= '0;
      reverse_start  <= '0;
      capture_enable <= 1'b0;
    end else if (config_word && (feed_addr_q == 10'(CONFIG_START))) begin
      forward_start  <= feed_data_q[START_FORWARD_LSB +: 8];
      anchored_start <= feed_data_q[START_ANCHORED_LSB +: 8];
      reverse_start  <= feed_data_q[START_REVERSE_LSB +: 8];
      capture_enable <= feed_data_q[START_CAPTURE_BIT];
    end
  end

  // ---------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------
  assign busy = stream_word || (|slot_full);

endmodule
