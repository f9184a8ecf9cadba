// ---------------------------------------------------------------
// rxe_pkg.sv  Sizes, feed kinds and field positions
// ---------------------------------------------------------------

package rxe_pkg;

  // Some constants serve the top level only.
  // verilator lint_off UNUSEDPARAM

  // ---------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------
  localparam int CONTEXTS      = 4;
  localparam int BEATS         = 3;
  localparam int ENGINES       = 4;
  localparam int HISTORY_WORDS = 256;

  // ---------------------------------------------------------------
  // Feed word kinds
  // ---------------------------------------------------------------
  localparam logic [1:0] FEED_DATA   = 2'd0;
  localparam logic [1:0] FEED_CLEAR  = 2'd1;
  localparam logic [1:0] FEED_TABLE  = 2'd2;
  localparam logic [1:0] FEED_CONFIG = 2'd3;

  // Configuration word addresses
  localparam int CONFIG_CLASS_LAST = 7;
  localparam int CONFIG_START      = 8;
  localparam int CONFIG_CLEAR      = 9;

  // Start state word
  localparam int START_FORWARD_LSB  = 0;
  localparam int START_ANCHORED_LSB = 8;
  localparam int START_REVERSE_LSB  = 16;
  localparam int START_CAPTURE_BIT  = 24;

  // Table word address
  localparam int TABLE_BANK_LSB = 8;
  localparam int TABLE_ROW_LSB  = 0;

  // ---------------------------------------------------------------
  // Transition entry
  // ---------------------------------------------------------------
  localparam int ENTRY_WIDTH     = 16;
  localparam int ENTRY_NEXT_LSB  = 0;
  localparam int ENTRY_NEXT_MSB  = 7;
  localparam int ENTRY_ACCEPT    = 8;
  localparam int ENTRY_DEAD      = 9;
  localparam int ENTRY_TAG_VALID = 10;
  localparam int ENTRY_TAG_LSB   = 11;
  localparam int ENTRY_TAG_MSB   = 13;

  // ---------------------------------------------------------------
  // Match record header (word 0)
  // ---------------------------------------------------------------
  localparam int RECORD_FLOW_MSB      = 63;
  localparam int RECORD_FLOW_LSB      = 56;
  localparam int RECORD_CONTEXT_MSB   = 61;
  localparam int RECORD_CONTEXT_LSB   = 58;
  localparam int RECORD_ENGINE_MSB    = 57;
  localparam int RECORD_ENGINE_LSB    = 56;
  localparam int RECORD_CAPTURES      = 50;
  localparam int RECORD_TRUNCATED     = 49;
  localparam int RECORD_FOUND         = 48;
  localparam int RECORD_TAG_MASK_MSB  = 47;
  localparam int RECORD_TAG_MASK_LSB  = 40;
  localparam int RECORD_END_MSB       = 31;
  localparam int RECORD_END_LSB       = 0;

  // Word 1 and the tag words
  localparam int RECORD_START_MSB     = 31;
  localparam int RECORD_START_LSB     = 0;
  localparam int RECORD_TAG_WIDTH     = 16;
  localparam int RECORD_TAGS_PER_WORD = 4;
  localparam int TAGS                 = 8;

  // verilator lint_on UNUSEDPARAM

endpackage
