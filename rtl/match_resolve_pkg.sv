// Match resolve parameters

package match_resolve_pkg;

  // Sizing
  localparam int TABLES_PER_GROUP = 4;
  localparam int NUM_GROUPS = 4;
  localparam int NUM_TABLES = NUM_GROUPS * TABLES_PER_GROUP;
  localparam int NUM_BUSES = NUM_TABLES / 2;
  localparam int NUM_BLOCKS = 16;
  localparam int NUM_SLOTS = 16;
  localparam int MACROS_PER_GROUP = 4;

  // Index widths
  localparam int TABLE_BITS = $clog2(NUM_TABLES);
  localparam int LOCAL_TABLE_BITS = 3;
  localparam int BUS_BITS = 4;
  localparam int SLOT_BITS = 4;
  localparam int INDEX_BITS = 9;
  localparam int RANK_BITS = 4;
  localparam int HIT_ADDR_BITS = RANK_BITS + INDEX_BITS;
  localparam int MACRO_BITS = 2;

  // Indirection memory
  localparam int RAM_ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int WORD_BITS = 128;
  localparam int ENTRY_BITS = 64;

  // Record fields
  localparam int ACTION_BITS = 21;
  localparam int INSTR_BITS = 8;
  localparam int METER_BITS = 14;
  localparam int STATEFUL_BITS = 14;
  localparam int NEXT_BITS = 9;
  localparam int RECORD_BITS = 1 + ACTION_BITS + INSTR_BITS + METER_BITS + STATEFUL_BITS + NEXT_BITS;
  localparam int NUM_FIELDS = 5;
  localparam int OFFSET_BITS = 6;
  localparam int LENGTH_BITS = 5;

  // Configuration bus
  localparam int CFG_ADDR_BITS = 10;
  localparam int CFG_DATA_BITS = 32;

  // Scan chains
  localparam int GROUP_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int SCAN_CHAINS = NUM_GROUPS * GROUP_CHAINS + TOP_CLK_CHAINS + 2;

  // Sensor
  localparam int SENSOR_CODE_BITS = 12;
  localparam int SENSOR_CHANNEL_BITS = 3;

endpackage
