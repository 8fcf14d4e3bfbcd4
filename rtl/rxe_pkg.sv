// Shared sizes and field positions of the RXE cluster.
package rxe_pkg;

  // SEGMENT BUFFER
  localparam int SEGMENT_DEPTH = 24;
  localparam int CHUNKS = SEGMENT_DEPTH / 4;
  localparam int CHUNK_BITS = 3;

  // LANES AND SLOTS
  localparam int LANES = 4;
  localparam int SLOTS = 2;

  // FLOWS AND CONTEXTS
  localparam int FLOW_BITS = 11;
  localparam int LABEL_BITS = 12;
  localparam int LENGTH_BITS = 6;
  localparam int STATE_BITS = 6;
  localparam int COUNTER_BITS = 11;
  localparam int CONTEXT_BITS = 57;
  localparam int CODE_BITS = 64;

  // CONTEXT FIELDS
  localparam int CONTEXT_STATE_LSB = 0;
  localparam int CONTEXT_COUNTER_LSB = 6;
  localparam int CONTEXT_ERROR_BIT = 50;

  // TRANSITION RECORD FIELDS
  localparam int RECORD_PASS_LSB = 0;
  localparam int RECORD_FAIL_LSB = 6;
  localparam int RECORD_SELECT_LSB = 12;
  localparam int RECORD_LOWER_LSB = 14;
  localparam int RECORD_UPPER_LSB = 25;
  localparam int RECORD_ACTION_LSB = 36;
  localparam int RECORD_TAG_LSB = 44;
  localparam int COUNTER_MAX = 2047;

  // MATCH LINK
  localparam int MATCH_BITS = 48;
  localparam int HIT_CREDITS = 4;
  localparam int MATCH_QUEUE_DEPTH = 8;

  // CONTEXT STORE
  localparam int STORE_PORT_DEPTH = 4;
  localparam int BANKS = 8;

  // SCAN
  localparam int PARTITION_CHAINS = 2;
  localparam int TOP_CHAINS = 10;

endpackage
