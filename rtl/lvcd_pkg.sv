package lvcd_pkg;

  // lane count, 6 to 8
  localparam int LANES = 6;
  localparam int LANE_BITS = 3;

  // row stream and field groups
  localparam int BEAT_BYTES = 16;
  localparam int SLOTS = 4;
  localparam int VARINT_BYTES = 5;

  // tag map
  localparam int MAP_ENTRIES = 16;

  // per-lane staging, counted in items (one field or one filler)
  localparam int STAGE_DEPTH = 9;
  localparam int CREDIT_BITS = 4;

  // batches and columns
  localparam int ROWS_PER_BATCH = 256;
  localparam int WORDS_PER_COLUMN = 64;
  localparam int BATCH_DEPTH = 4;
  localparam int BATCH_BITS = 12;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [6:0] tag;
  } map_entry_t;

  typedef map_entry_t [MAP_ENTRIES-1:0] map_t;

endpackage
