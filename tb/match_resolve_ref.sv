// Match resolve reference model

package match_resolve_ref;

  import match_resolve_pkg::*;

  localparam int NUM_MACROS = NUM_GROUPS * MACROS_PER_GROUP;
  localparam int SPREAD = 2;

  // Register kinds
  typedef enum int {
    REG_UNMAPPED,
    REG_BLOCK_ID,
    REG_BUS_COLLISION,
    REG_SLOT_MAP,
    REG_TABLE_BUS,
    REG_TABLE_CTRL,
    REG_TABLE_SLOTS,
    REG_TABLE_STATUS,
    REG_FIELD_POS,
    REG_FIELD_BASE,
    REG_MACRO_OWNER,
    REG_ACC_ROW,
    REG_ACC_CMD,
    REG_ACC_DATA,
    REG_SENS_CTRL,
    REG_SENS_DATA
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int index;
    int field;
  } register_t;

  // Expected response of a transfer
  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_EITHER
  } response_t;

  // Configuration read by lookups
  typedef struct packed {
    logic [NUM_SLOTS-1:0][3:0] slot_map;
    logic [NUM_TABLES-1:0] bus_enable;
    logic [NUM_TABLES-1:0][3:0] bus;
    logic [NUM_TABLES-1:0] table_enable;
    logic [NUM_TABLES-1:0][1:0] size;
    logic [NUM_TABLES-1:0][1:0] macro_base;
    logic [NUM_TABLES-1:0][3:0] first;
    logic [NUM_TABLES-1:0][3:0] last;
    logic [NUM_TABLES-1:0][NUM_FIELDS-1:0][5:0] offset;
    logic [NUM_TABLES-1:0][NUM_FIELDS-1:0][4:0] length;
    logic [NUM_TABLES-1:0][NUM_FIELDS-1:0][20:0] base;
    logic [NUM_MACROS-1:0] owner_enable;
    logic [NUM_MACROS-1:0][2:0] owner_table;
  } config_t;

  typedef struct packed {
    logic valid;
    logic [20:0] action;
    logic [7:0] instr;
    logic [13:0] meter;
    logic [13:0] stateful;
    logic [8:0] next;
  } record_t;

  // Candidate record on one bus
  typedef struct {
    record_t record;
    bit data_known;
    int winner;
    int flux_macro;
    int choice;
  } candidate_t;

  // Sticky flag set by lookups and cleared by software
  typedef struct {
    longint sure_edge;
    longint last_edge;
    longint clear_start;
    longint clear_end;
  } sticky_t;

  function automatic int field_width(int field);
    case (field)
      0: return ACTION_BITS;
      1: return INSTR_BITS;
      2: return METER_BITS;
      3: return STATEFUL_BITS;
      default: return NEXT_BITS;
    endcase
  endfunction

  function automatic logic [20:0] field_of(record_t record, int field);
    case (field)
      0: return record.action;
      1: return 21'(record.instr);
      2: return 21'(record.meter);
      3: return 21'(record.stateful);
      default: return 21'(record.next);
    endcase
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("valid %0d action %06h instr %02h meter %04h stateful %04h next %03h",
                     record.valid, record.action, record.instr, record.meter, record.stateful, record.next);
  endfunction

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    for (int s = 0; s < NUM_SLOTS; s++)
      value.slot_map[s] = 4'(s);
    return value;
  endfunction

  // Decode a byte address
  function automatic register_t decode(logic [15:0] address);
    register_t result;
    int region;
    int offset;
    int local_table;
    int local_macro;
    int word;
    result.kind = REG_UNMAPPED;
    result.index = 0;
    result.field = 0;
    region = int'(address[15:12]);
    offset = int'({address[11:2], 2'b00});
    if (region == 0) begin
      if (offset == 12'h000)
        result.kind = REG_BLOCK_ID;
      else if (offset == 12'h004)
        result.kind = REG_BUS_COLLISION;
      else if (offset == 12'h010 || offset == 12'h014) begin
        result.kind = REG_SLOT_MAP;
        result.index = (offset - 12'h010) / 4;
      end else if (offset >= 12'h040 && offset < 12'h040 + 4 * NUM_TABLES) begin
        result.kind = REG_TABLE_BUS;
        result.index = (offset - 12'h040) / 4;
      end
    end else if (region >= 1 && region <= NUM_GROUPS) begin
      if (offset < 12'h400) begin
        local_table = offset / 12'h080;
        word = offset % 12'h080;
        if (local_table < TABLES_PER_GROUP) begin
          result.index = (region - 1) * TABLES_PER_GROUP + local_table;
          if (word == 12'h000)
            result.kind = REG_TABLE_CTRL;
          else if (word == 12'h004)
            result.kind = REG_TABLE_SLOTS;
          else if (word == 12'h008)
            result.kind = REG_TABLE_STATUS;
          else if (word >= 12'h010 && word < 12'h010 + 4 * NUM_FIELDS) begin
            result.kind = REG_FIELD_POS;
            result.field = (word - 12'h010) / 4;
          end else if (word >= 12'h030 && word < 12'h030 + 4 * NUM_FIELDS) begin
            result.kind = REG_FIELD_BASE;
            result.field = (word - 12'h030) / 4;
          end
        end
      end else begin
        local_macro = (offset - 12'h400) / 12'h020;
        word = (offset - 12'h400) % 12'h020;
        if (local_macro < MACROS_PER_GROUP) begin
          result.index = (region - 1) * MACROS_PER_GROUP + local_macro;
          if (word == 12'h000)
            result.kind = REG_MACRO_OWNER;
          else if (word == 12'h004)
            result.kind = REG_ACC_ROW;
          else if (word == 12'h008)
            result.kind = REG_ACC_CMD;
          else if (word >= 12'h010) begin
            result.kind = REG_ACC_DATA;
            result.field = (word - 12'h010) / 4;
          end
        end
      end
    end else if (region == 8) begin
      if (offset == 12'h000)
        result.kind = REG_SENS_CTRL;
      else if (offset == 12'h004)
        result.kind = REG_SENS_DATA;
    end
    return result;
  endfunction

  function automatic bit is_core_region(logic [15:0] address);
    return address[15:12] <= 4'(NUM_GROUPS);
  endfunction

  function automatic bit is_sensor_region(logic [15:0] address);
    return address[15:12] == 4'h8;
  endfunction


  // Reference model of the core domain
  class resolve_model;

    config_t config_old;
    config_t config_new;
    bit config_flux;

    // Registers outside the lookup path
    logic [7:0] acc_row [NUM_MACROS];
    bit acc_write [NUM_MACROS];
    logic [127:0] acc_data [NUM_MACROS];
    bit acc_data_known [NUM_MACROS][4];
    logic [127:0] acc_data_alternative [NUM_MACROS];
    bit acc_data_two [NUM_MACROS];

    // Pending indirection accesses
    bit pending [NUM_MACROS];
    bit pending_uncertain [NUM_MACROS];
    bit pending_write [NUM_MACROS];
    logic [7:0] pending_row [NUM_MACROS];
    logic [127:0] pending_word [NUM_MACROS];
    longint pending_start [NUM_MACROS];
    longint pending_end [NUM_MACROS];
    longint first_idle [NUM_MACROS];
    longint sure_idle [NUM_MACROS];
    logic [7:0] command_row [NUM_MACROS];
    bit read_history [NUM_MACROS][256];

    // Indirection memory
    logic [127:0] memory [NUM_MACROS][RAM_ROWS];
    bit memory_known [NUM_MACROS][RAM_ROWS];
    bit memory_two [NUM_MACROS][RAM_ROWS];
    logic [127:0] memory_alternative [NUM_MACROS][RAM_ROWS];

    // Ordering of a write against lookups
    bit flux_active [NUM_MACROS];
    logic [7:0] flux_row [NUM_MACROS];
    logic [127:0] flux_old [NUM_MACROS];
    bit flux_old_known [NUM_MACROS];
    logic [127:0] flux_new [NUM_MACROS];
    longint flux_last_old [NUM_MACROS];
    longint flux_first_new [NUM_MACROS];

    // Sticky flags
    sticky_t range_error [NUM_TABLES];
    sticky_t collision [NUM_BUSES];

    // Synchronizers that may take a third edge, set by +metastable
    bit metastable;

    // Core reset state, and the registers that lookups caught by it still read
    bit reset_low;
    longint reset_edge;
    config_t config_reset_old;
    config_t config_reset_new;

    // Register whose value a reset left open
    bit open_valid;
    logic [15:0] open_address;
    logic [31:0] open_old;
    logic [31:0] open_value;
    logic [31:0] open_mask;

    // Write in flight
    bit write_active;
    register_t write_register;
    logic [15:0] write_address;
    logic [31:0] write_data;
    longint write_start;

    // Lookups in flight, indexed by sample edge modulo 16
    longint lookup_sample_edge [16];
    bit lookup_used [16];
    bit lookup_idle [16];
    bit lookup_killed [16];
    longint lookup_kill_edge [16];
    bit lookup_flux [16];
    logic [NUM_BLOCKS-1:0] lookup_hit_flag [16];
    logic [NUM_BLOCKS-1:0][8:0] lookup_hit_index [16];
    logic [NUM_SLOTS-1:0] lookup_slot_flag [16][SPREAD];
    logic [8:0] lookup_slot_index [16][SPREAD][NUM_SLOTS];
    bit lookup_enabled [16][SPREAD][NUM_TABLES];
    bit lookup_hit [16][SPREAD][NUM_TABLES];
    logic [12:0] lookup_address [16][SPREAD][NUM_TABLES];
    bit lookup_in_range [16][SPREAD][NUM_TABLES];
    int lookup_macro [16][SPREAD][NUM_TABLES];
    logic [7:0] lookup_row [16][SPREAD][NUM_TABLES];
    int lookup_word_count [16][SPREAD][NUM_TABLES];
    logic [127:0] lookup_word [16][SPREAD][NUM_TABLES][2];
    bit lookup_word_known [16][SPREAD][NUM_TABLES][2];
    int lookup_word_choice [16][SPREAD][NUM_TABLES][2];
    int lookup_flux_macro [16][SPREAD][NUM_TABLES];
    logic [63:0] lookup_entry [16][SPREAD][NUM_TABLES][2];
    record_t lookup_record [16][SPREAD][NUM_TABLES][2];
    candidate_t lookup_bus_candidate [16][NUM_BUSES][$];
    int lookup_valid_tables [16][SPREAD][NUM_BUSES];
    int lookup_bus_of [16][SPREAD][NUM_TABLES];
    int cur;
    longint now_edge;

    // Statistics
    int errors;
    longint checked_cycles;
    longint unchecked_fields;
    longint valid_records;
    longint delivered [NUM_TABLES];
    longint resolved [NUM_TABLES];
    longint table_records [NUM_TABLES];
    longint window_start;
    longint window_end;
    int latency_match [13];
    int latency_samples;

    // Observed buses by edge, for the latency probe
    record_t observed [64][NUM_BUSES];

    function new();
      config_old = reset_config();
      config_new = reset_config();
      config_flux = 0;
      for (int m = 0; m < NUM_MACROS; m++) begin
        acc_row[m] = 0;
        acc_write[m] = 0;
        acc_data[m] = 0;
        acc_data_two[m] = 0;
        for (int i = 0; i < 4; i++)
          acc_data_known[m][i] = 0;
        pending[m] = 0;
        pending_uncertain[m] = 0;
        flux_active[m] = 0;
        for (int r = 0; r < RAM_ROWS; r++) begin
          memory_known[m][r] = 0;
          memory_two[m][r] = 0;
        end
      end
      clear_flags();
      for (int i = 0; i < 16; i++)
        lookup_used[i] = 0;
      metastable = 0;
      reset_low = 0;
      reset_edge = -100;
      open_valid = 0;
      write_active = 0;
      now_edge = 0;
      errors = 0;
      checked_cycles = 0;
      unchecked_fields = 0;
      valid_records = 0;
      window_start = -1;
      window_end = -1;
      latency_samples = 0;
      for (int d = 0; d < 13; d++)
        latency_match[d] = 0;
      for (int t = 0; t < NUM_TABLES; t++) begin
        delivered[t] = 0;
        resolved[t] = 0;
        table_records[t] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $error("%s", message);
    endfunction

    function void clear_flags();
      for (int t = 0; t < NUM_TABLES; t++)
        range_error[t] = '{-1, -1, -1, -1};
      for (int b = 0; b < NUM_BUSES; b++)
        collision[b] = '{-1, -1, -1, -1};
    endfunction

    // Record a flag event
    function void flag_event(ref sticky_t flag, input bit sure, input longint at_edge);
      flag.last_edge = at_edge;
      if (sure && at_edge > flag.clear_end && flag.sure_edge < 0)
        flag.sure_edge = at_edge;
    endfunction

    // Expected flag: 0, 1 or 2 for either
    function int flag_expect(sticky_t flag, longint start_edge);
      if (flag.sure_edge >= 0 && flag.sure_edge + 3 <= start_edge)
        return 1;
      if (flag.last_edge < 0)
        return 0;
      if (flag.last_edge < flag.clear_start && flag.clear_end <= start_edge)
        return 0;
      return 2;
    endfunction

    function void flag_clear(ref sticky_t flag, input longint start_edge, input longint end_edge);
      flag.clear_start = start_edge;
      flag.clear_end = end_edge;
      flag.sure_edge = -1;
    endfunction

    // Group of a table
    function int group_of_table(int table_number);
      return table_number / TABLES_PER_GROUP;
    endfunction

    // Read data of a register from a configuration
    function logic [31:0] config_read(config_t value, register_t target);
      logic [31:0] data;
      data = 0;
      case (target.kind)
        REG_SLOT_MAP:
          for (int s = 0; s < 8; s++)
            data[4*s +: 4] = value.slot_map[target.index * 8 + s];
        REG_TABLE_BUS: begin
          data[8] = value.bus_enable[target.index];
          data[3:0] = value.bus[target.index];
        end
        REG_TABLE_CTRL: begin
          data[9:8] = value.macro_base[target.index];
          data[5:4] = value.size[target.index];
          data[0] = value.table_enable[target.index];
        end
        REG_TABLE_SLOTS: begin
          data[11:8] = value.last[target.index];
          data[3:0] = value.first[target.index];
        end
        REG_FIELD_POS: begin
          data[12:8] = value.length[target.index][target.field];
          data[5:0] = value.offset[target.index][target.field];
        end
        REG_FIELD_BASE:
          data[20:0] = value.base[target.index][target.field] & ((21'h1 << field_width(target.field)) - 1);
        REG_MACRO_OWNER: begin
          data[8] = value.owner_enable[target.index];
          data[2:0] = value.owner_table[target.index];
        end
        default:
          data = 0;
      endcase
      return data;
    endfunction

    // Apply a write to a configuration
    function void config_write(ref config_t value, input register_t target, input logic [31:0] data);
      case (target.kind)
        REG_SLOT_MAP:
          for (int s = 0; s < 8; s++)
            value.slot_map[target.index * 8 + s] = data[4*s +: 4];
        REG_TABLE_BUS: begin
          value.bus_enable[target.index] = data[8];
          value.bus[target.index] = data[3:0];
        end
        REG_TABLE_CTRL: begin
          value.macro_base[target.index] = data[9:8];
          value.size[target.index] = data[5:4];
          value.table_enable[target.index] = data[0];
        end
        REG_TABLE_SLOTS: begin
          value.last[target.index] = data[11:8];
          value.first[target.index] = data[3:0];
        end
        REG_FIELD_POS: begin
          value.length[target.index][target.field] = data[12:8];
          value.offset[target.index][target.field] = data[5:0];
        end
        REG_FIELD_BASE:
          value.base[target.index][target.field] = data[20:0] & ((21'h1 << field_width(target.field)) - 1);
        REG_MACRO_OWNER: begin
          value.owner_enable[target.index] = data[8];
          value.owner_table[target.index] = data[2:0];
        end
        default: ;
      endcase
    endfunction

    function bit is_config(register_t target);
      return target.kind inside {REG_SLOT_MAP, REG_TABLE_BUS, REG_TABLE_CTRL, REG_TABLE_SLOTS,
                                 REG_FIELD_POS, REG_FIELD_BASE, REG_MACRO_OWNER};
    endfunction

    function bit is_access(register_t target);
      return target.kind inside {REG_ACC_ROW, REG_ACC_CMD, REG_ACC_DATA};
    endfunction

    // Busy state of a macro: 0, 1 or 2 for either
    function int busy_expect(int m, longint start_edge, longint end_edge);
      if (!pending[m])
        return 0;
      if (pending_uncertain[m])
        return 2;
      if (first_idle[m] < 0 || first_idle[m] > end_edge)
        return 1;
      if (sure_idle[m] >= 0 && sure_idle[m] + 8 <= start_edge)
        return 0;
      return 2;
    endfunction

    // Expected response of a core or unmapped transfer
    function response_t expect_response(bit write, logic [15:0] address, longint start_edge);
      register_t target;
      int busy;
      target = decode(address);
      if (target.kind == REG_UNMAPPED)
        return RESPONSE_ERROR;
      if (write && target.kind inside {REG_BLOCK_ID, REG_SENS_DATA})
        return RESPONSE_ERROR;
      if (write && is_access(target)) begin
        busy = busy_expect(target.index, start_edge, now_edge);
        if (busy == 1)
          return RESPONSE_ERROR;
        if (busy == 2)
          return RESPONSE_EITHER;
      end
      return RESPONSE_OKAY;
    endfunction

    // Start of a core write transfer
    function void begin_write(logic [15:0] address, logic [31:0] data, longint start_edge);
      register_t target;
      target = decode(address);
      if (open_valid)
        fail($sformatf("bench: write to %04h while %04h is unresolved", address, open_address));
      write_active = 1;
      write_register = target;
      write_address = address;
      write_data = data;
      write_start = start_edge;
      if (is_config(target)) begin
        config_write(config_new, target, data);
        config_flux = (config_new != config_old);
      end
      if (target.kind == REG_ACC_CMD) begin
        command_row[target.index] = acc_row[target.index];
        if (expect_response(1, address, start_edge) == RESPONSE_OKAY)
          start_access(target.index, data[0], start_edge);
      end
    endfunction

    // Start a pending access
    function void start_access(int m, bit write, longint start_edge);
      complete_access(m);
      acc_write[m] = write;
      pending[m] = 1;
      pending_uncertain[m] = 0;
      pending_write[m] = write;
      pending_row[m] = acc_row[m];
      pending_word[m] = acc_data[m];
      pending_start[m] = start_edge;
      pending_end[m] = 64'h7FFF_FFFF_FFFF_FFFF;
      first_idle[m] = -1;
      sure_idle[m] = -1;
      for (longint e = start_edge; e <= now_edge; e++)
        if (first_idle[m] < 0 && e > now_edge - 256 && !read_history[m][e % 256])
          first_idle[m] = e;
      if (write)
        start_flux(m);
    endfunction

    // Complete a pending access that is known to be done
    function void complete_access(int m);
      if (!pending[m])
        return;
      if (pending_uncertain[m]) begin
        pending[m] = 0;
        pending_uncertain[m] = 0;
        return;
      end
      if (pending_write[m]) begin
        memory[m][pending_row[m]] = pending_word[m];
        memory_known[m][pending_row[m]] = 1;
        memory_two[m][pending_row[m]] = 0;
        flux_active[m] = 0;
      end else begin
        acc_data[m] = memory[m][pending_row[m]];
        acc_data_two[m] = memory_two[m][pending_row[m]];
        acc_data_alternative[m] = memory_alternative[m][pending_row[m]];
        for (int i = 0; i < 4; i++)
          acc_data_known[m][i] = memory_known[m][pending_row[m]];
      end
      pending[m] = 0;
    endfunction

    // End of a core write transfer
    function void end_write(bit error, bit reset_overlap, longint end_edge);
      register_t target;
      int m;
      target = write_register;
      write_active = 0;
      if (is_config(target)) begin
        config_new = config_old;
        if (!error) begin
          config_write(config_new, target, write_data);
          if (reset_overlap)
            open_register(config_read(config_old, target), config_read(config_new, target), 32'hFFFF_FFFF);
          else
            config_old = config_new;
        end
        config_flux = (config_new != config_old);
        return;
      end
      m = target.index;
      if (target.kind == REG_ACC_CMD && reset_overlap) begin
        // Either row may hold either word, and the command may still be pending
        if (pending_write[m] || write_data[0])
          open_row(m, command_row[m]);
        if (!error) begin
          if (write_data[0])
            open_row(m, 0);
          pending[m] = 1;
          pending_uncertain[m] = 1;
          open_register({31'h0, acc_write[m]}, {31'h0, write_data[0]}, 32'h7FFF_FFFF);
        end
        return;
      end
      if (error) begin
        if (target.kind == REG_ACC_CMD && pending[m] && pending_start[m] == write_start) begin
          pending[m] = 0;
          flux_active[m] = 0;
        end
        return;
      end
      case (target.kind)
        REG_BUS_COLLISION:
          for (int b = 0; b < NUM_BUSES; b++)
            if (write_data[b])
              flag_clear(collision[b], write_start, end_edge);
        REG_TABLE_STATUS:
          if (write_data[0])
            flag_clear(range_error[target.index], write_start, end_edge);
        REG_ACC_ROW: begin
          complete_access(m);
          if (reset_overlap)
            open_register({24'h0, acc_row[m]}, {24'h0, write_data[7:0]}, 32'hFFFF_FFFF);
          else
            acc_row[m] = write_data[7:0];
        end
        REG_ACC_DATA: begin
          complete_access(m);
          acc_data[m][32*target.field +: 32] = write_data;
          acc_data_known[m][target.field] = 1;
        end
        REG_ACC_CMD: begin
          if (!pending[m] || pending_start[m] != write_start)
            start_access(m, write_data[0], write_start);
          pending_end[m] = end_edge;
        end
        default: ;
      endcase
    endfunction

    // Keep two values of a register until software reads it back
    function void open_register(logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask);
      if (old_value == new_value)
        return;
      open_valid = 1;
      open_address = write_address;
      open_old = old_value;
      open_value = new_value;
      open_mask = mask;
    endfunction

    // A row that may hold its old word or the one in ACC_DATA
    function void open_row(int m, int r);
      if (memory_known[m][r] && memory[m][r] != acc_data[m]) begin
        memory_two[m][r] = 1;
        memory_alternative[m][r] = acc_data[m];
      end else if (!memory_known[m][r]) begin
        memory_two[m][r] = 0;
      end
    endfunction

    // Start the ordering check of an indirection write
    function void start_flux(int m);
      flux_active[m] = 1;
      flux_row[m] = pending_row[m];
      flux_old[m] = memory[m][pending_row[m]];
      flux_old_known[m] = memory_known[m][pending_row[m]] && !memory_two[m][pending_row[m]];
      flux_new[m] = pending_word[m];
      flux_last_old[m] = -1;
      flux_first_new[m] = -1;
    endfunction

    // Check the read data of a core transfer
    function void check_read(logic [15:0] address, logic [31:0] data, longint start_edge, longint end_edge);
      register_t target;
      logic [31:0] expected;
      logic [31:0] care;
      int expect_flag;
      int busy;
      int m;
      bit matched;
      target = decode(address);
      expected = 0;
      care = '1;
      if (open_valid && address[15:2] == open_address[15:2]) begin
        if ((data & open_mask) != open_old && (data & open_mask) != open_value)
          fail($sformatf("read %04h gives %08h, expected %08h or %08h after a reset met its write",
                         address, data, open_old, open_value));
        open_valid = 0;
        adopt_register(target, data & open_mask);
        if (target.kind != REG_ACC_CMD)
          return;
      end
      case (target.kind)
        REG_BLOCK_ID:
          expected = {16'h4D52, 8'(NUM_BUSES), 8'(TABLES_PER_GROUP)};
        REG_BUS_COLLISION:
          for (int b = 0; b < NUM_BUSES; b++) begin
            expect_flag = flag_expect(collision[b], start_edge);
            expected[b] = (expect_flag == 1);
            if (expect_flag == 2)
              care[b] = 0;
          end
        REG_TABLE_STATUS: begin
          expect_flag = flag_expect(range_error[target.index], start_edge);
          expected[0] = (expect_flag == 1);
          if (expect_flag == 2)
            care[0] = 0;
        end
        REG_ACC_ROW:
          expected = {24'h0, acc_row[target.index]};
        REG_ACC_CMD: begin
          m = target.index;
          busy = busy_expect(m, start_edge, end_edge);
          if (busy == 2) begin
            care[31] = 0;
            if (data[31] == 0)
              complete_access(m);
          end else if (busy == 0) begin
            complete_access(m);
          end
          expected = {busy == 1, 30'h0, acc_write[m]};
          if (pending_uncertain[m] && data[31] == 0)
            complete_access(m);
        end
        REG_ACC_DATA: begin
          m = target.index;
          expected = acc_data[m][32*target.field +: 32];
          if (!acc_data_known[m][target.field])
            care = 0;
          if (pending[m] && !pending_write[m] && busy_expect(m, start_edge, end_edge) != 1)
            care = 0;
          if (acc_data_two[m] && data == acc_data_alternative[m][32*target.field +: 32])
            care = 0;
        end
        default:
          expected = config_read(config_old, target);
      endcase
      matched = ((data ^ expected) & care) == 0;
      if (!matched)
        fail($sformatf("read %04h gives %08h, expected %08h (mask %08h)", address, data, expected, care));
    endfunction

    // Take a register value that software read back
    function void adopt_register(register_t target, logic [31:0] data);
      if (is_config(target)) begin
        config_write(config_old, target, data);
        config_new = config_old;
        config_flux = 0;
      end else if (target.kind == REG_ACC_ROW) begin
        acc_row[target.index] = data[7:0];
      end else if (target.kind == REG_ACC_CMD) begin
        acc_write[target.index] = data[0];
      end
    endfunction

    // Expected data of a whole word read back through ACC_DATA
    function bit word_allowed(int m, int r, logic [127:0] word);
      if (!memory_known[m][r])
        return 1;
      if (word == memory[m][r])
        return 1;
      return memory_two[m][r] && word == memory_alternative[m][r];
    endfunction

    // Settle a row after it was read back
    function void adopt_word(int m, int r, logic [127:0] word);
      memory[m][r] = word;
      memory_known[m][r] = 1;
      memory_two[m][r] = 0;
    endfunction

    // Core reset asserted
    function void core_reset_assert(longint at_edge);
      reset_low = 1;
      reset_edge = at_edge;
      for (int i = 0; i < 16; i++)
        if (lookup_used[i] && !lookup_killed[i]) begin
          lookup_killed[i] = 1;
          lookup_kill_edge[i] = at_edge;
        end
      // Registers reach their reset values only once the synchronized reset acts,
      // so lookups caught by the reset finish with the values from before it
      config_reset_old = config_old;
      config_reset_new = config_new;
      config_old = reset_config();
      config_new = reset_config();
      config_flux = 0;
      clear_flags();
      for (int m = 0; m < NUM_MACROS; m++) begin
        if (pending[m] && pending_write[m]) begin
          open_row(m, pending_row[m]);
          memory_alternative[m][pending_row[m]] = pending_word[m];
        end
        pending[m] = 0;
        pending_uncertain[m] = 0;
        flux_active[m] = 0;
        acc_row[m] = 0;
        acc_write[m] = 0;
      end
    endfunction

    function void core_reset_release();
      reset_low = 0;
    endfunction


    // Stage 2: slot crossbar
    function void stage_slots(int variant, config_t value);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        lookup_slot_flag[cur][variant][s] = lookup_hit_flag[cur][value.slot_map[s]];
        lookup_slot_index[cur][variant][s] = lookup_hit_index[cur][value.slot_map[s]];
      end
    endfunction

    // Stage 4: enable, slot range, priority
    function void stage_resolve(int variant, config_t value);
      int winner;
      int rank;
      for (int t = 0; t < NUM_TABLES; t++) begin
        lookup_enabled[cur][variant][t] = value.table_enable[t];
        winner = -1;
        for (int s = NUM_SLOTS - 1; s >= 0; s--)
          if (s >= value.first[t] && s <= value.last[t] && lookup_slot_flag[cur][variant][s])
            winner = s;
        lookup_hit[cur][variant][t] = (winner >= 0);
        rank = (winner >= 0) ? winner - int'(value.first[t]) : 0;
        lookup_address[cur][variant][t] = {4'(rank), (winner >= 0) ? lookup_slot_index[cur][variant][winner] : 9'h0};
      end
    endfunction

    // Stage 5: word address, macro and owner check
    function void stage_address(int variant, config_t value);
      int k;
      logic [11:0] word_address;
      int macro;
      int global_macro;
      int local_table;
      for (int t = 0; t < NUM_TABLES; t++) begin
        k = 4 - int'(value.size[t]);
        word_address = 12'(lookup_address[cur][variant][t] >> k);
        macro = int'(value.macro_base[t]) + int'(word_address[11:8]);
        local_table = t % TABLES_PER_GROUP;
        global_macro = group_of_table(t) * MACROS_PER_GROUP + macro;
        lookup_in_range[cur][variant][t] = macro < MACROS_PER_GROUP
                                    && value.owner_enable[global_macro]
                                    && int'(value.owner_table[global_macro]) == local_table;
        lookup_macro[cur][variant][t] = lookup_in_range[cur][variant][t] ? global_macro : -1;
        lookup_row[cur][variant][t] = word_address[7:0];
      end
    endfunction

    // Stage 5 memory view of a lookup that reads a macro
    function void stage_memory(int variant, int t);
      int m;
      int r;
      m = lookup_macro[cur][variant][t];
      r = int'(lookup_row[cur][variant][t]);
      lookup_flux_macro[cur][variant][t] = -1;
      lookup_word_count[cur][variant][t] = 1;
      lookup_word_choice[cur][variant][t][0] = -1;
      lookup_word[cur][variant][t][0] = memory[m][r];
      lookup_word_known[cur][variant][t][0] = memory_known[m][r];
      if (flux_active[m] && flux_row[m] == 8'(r)) begin
        lookup_word[cur][variant][t][0] = flux_old[m];
        lookup_word_known[cur][variant][t][0] = flux_old_known[m];
        if (first_idle[m] >= 0 && lookup_sample_edge[cur] + 4 > first_idle[m]) begin
          lookup_word_count[cur][variant][t] = 2;
          lookup_word_choice[cur][variant][t][0] = 0;
          lookup_word_choice[cur][variant][t][1] = 1;
          lookup_word[cur][variant][t][1] = flux_new[m];
          lookup_word_known[cur][variant][t][1] = 1;
          lookup_flux_macro[cur][variant][t] = m;
        end
      end else if (memory_two[m][r]) begin
        lookup_word_count[cur][variant][t] = 2;
        lookup_word[cur][variant][t][1] = memory_alternative[m][r];
        lookup_word_known[cur][variant][t][1] = 1;
        lookup_word_choice[cur][variant][t][1] = -1;
      end
    endfunction

    // Stage 8: sub-word select
    function void stage_entry(int variant, config_t value);
      int k;
      int width;
      int sub_word;
      logic [127:0] shifted;
      for (int t = 0; t < NUM_TABLES; t++) begin
        k = 4 - int'(value.size[t]);
        width = 8 << int'(value.size[t]);
        sub_word = int'(lookup_address[cur][variant][t]) & ((1 << k) - 1);
        for (int c = 0; c < lookup_word_count[cur][variant][t]; c++) begin
          shifted = lookup_word[cur][variant][t][c] >> (sub_word * width);
          lookup_entry[cur][variant][t][c] = 64'(shifted) & ((width == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'h1 << width) - 1));
        end
      end
    endfunction

    // Stage 9: field extraction
    function void stage_extract(int variant, config_t value);
      logic [63:0] field_value;
      logic [63:0] mask;
      record_t record;
      bit valid;
      for (int t = 0; t < NUM_TABLES; t++) begin
        valid = lookup_enabled[cur][variant][t] && lookup_hit[cur][variant][t] && lookup_in_range[cur][variant][t];
        for (int c = 0; c < lookup_word_count[cur][variant][t]; c++) begin
          record = '0;
          if (valid) begin
            record.valid = 1;
            for (int f = 0; f < NUM_FIELDS; f++) begin
              mask = (64'h1 << value.length[t][f]) - 1;
              field_value = ((lookup_entry[cur][variant][t][c] >> value.offset[t][f]) & mask) + 64'(value.base[t][f]);
              field_value = field_value & ((64'h1 << field_width(f)) - 1);
              case (f)
                0: record.action = 21'(field_value);
                1: record.instr = 8'(field_value);
                2: record.meter = 14'(field_value);
                3: record.stateful = 14'(field_value);
                default: record.next = 9'(field_value);
              endcase
            end
          end
          lookup_record[cur][variant][t][c] = record;
        end
      end
    endfunction

    // Stage 10: merge onto buses
    // Colliding records reach their bus ORed together.
    function void stage_merge(int variant, config_t value);
      int tables [NUM_BUSES][$];
      bit valid;
      bit mapped;
      candidate_t candidate;
      candidate_t merged [$];
      candidate_t combined [$];
      for (int b = 0; b < NUM_BUSES; b++)
        lookup_valid_tables[cur][variant][b] = 0;
      for (int t = 0; t < NUM_TABLES; t++) begin
        valid = !lookup_idle[cur] && lookup_record[cur][variant][t][0].valid;
        mapped = value.bus_enable[t] && value.bus[t] < NUM_BUSES;
        lookup_bus_of[cur][variant][t] = mapped ? int'(value.bus[t]) : -1;
        if (mapped && valid) begin
          lookup_valid_tables[cur][variant][value.bus[t]]++;
          tables[value.bus[t]].push_back(t);
        end
      end
      for (int b = 0; b < NUM_BUSES; b++) begin
        candidate.record = '0;
        candidate.data_known = 1;
        candidate.winner = -1;
        candidate.flux_macro = -1;
        candidate.choice = -1;
        merged = '{candidate};
        foreach (tables[b][k]) begin
          combined = {};
          foreach (merged[i])
            for (int c = 0; c < lookup_word_count[cur][variant][tables[b][k]]; c++) begin
              candidate = merged[i];
              candidate.record = candidate.record | lookup_record[cur][variant][tables[b][k]][c];
              candidate.data_known = candidate.data_known && lookup_word_known[cur][variant][tables[b][k]][c];
              if (k == 0) begin
                candidate.winner = tables[b][k];
                candidate.flux_macro = lookup_flux_macro[cur][variant][tables[b][k]];
                candidate.choice = lookup_word_choice[cur][variant][tables[b][k]][c];
              end else begin
                candidate.flux_macro = -1;
                candidate.choice = -1;
              end
              combined.push_back(candidate);
            end
          merged = combined;
        end
        foreach (merged[i])
          add_candidate(b, merged[i]);
      end
    endfunction

    function void add_candidate(int b, candidate_t candidate);
      foreach (lookup_bus_candidate[cur][b][i])
        if (lookup_bus_candidate[cur][b][i].record == candidate.record
            && lookup_bus_candidate[cur][b][i].data_known == candidate.data_known
            && lookup_bus_candidate[cur][b][i].choice == candidate.choice
            && lookup_bus_candidate[cur][b][i].winner == candidate.winner)
          return;
      lookup_bus_candidate[cur][b].push_back(candidate);
    endfunction

    // Per-edge flag and idle bookkeeping after stage 5
    function void stage_events(longint at_edge);
      bit read_sure [NUM_MACROS];
      bit read_maybe [NUM_MACROS];
      int count;
      int errors_seen;
      int spread;
      for (int i = 0; i < NUM_MACROS; i++) begin
        read_sure[i] = 0;
        read_maybe[i] = 0;
      end
      spread = lookup_flux[cur] ? 2 : 1;
      for (int t = 0; t < NUM_TABLES; t++) begin
        if (lookup_idle[cur] || lookup_killed[cur])
          break;
        errors_seen = 0;
        for (int v = 0; v < spread; v++) begin
          if (lookup_enabled[cur][v][t] && lookup_hit[cur][v][t] && !lookup_in_range[cur][v][t])
            errors_seen++;
        end
        if (errors_seen > 0)
          flag_event(range_error[t], errors_seen == spread, at_edge);
      end
      for (int i = 0; i < NUM_MACROS; i++) begin
        count = 0;
        if (lookup_idle[cur])
          continue;
        for (int v = 0; v < spread; v++)
          for (int t = 0; t < NUM_TABLES; t++)
            if (lookup_enabled[cur][v][t] && lookup_hit[cur][v][t] && lookup_in_range[cur][v][t] && lookup_macro[cur][v][t] == i) begin
              count++;
              break;
            end
        read_sure[i] = (count == spread);
        read_maybe[i] = (count > 0);
      end
      for (int i = 0; i < NUM_MACROS; i++) begin
        read_history[i][at_edge % 256] = read_sure[i];
        if (!pending[i] || pending_uncertain[i])
          continue;
        if (first_idle[i] < 0 && !read_sure[i] && at_edge >= pending_start[i])
          first_idle[i] = at_edge;
        if (sure_idle[i] < 0 && !read_maybe[i] && at_edge >= pending_end[i])
          sure_idle[i] = at_edge;
      end
    endfunction

    // Collision events at stage 10
    function void merge_events(longint at_edge);
      int count;
      int spread;
      spread = lookup_flux[cur] ? 2 : 1;
      for (int b = 0; b < NUM_BUSES; b++) begin
        count = 0;
        for (int v = 0; v < spread; v++)
          if (lookup_valid_tables[cur][v][b] >= 2)
            count++;
        if (count > 0)
          flag_event(collision[b], count == spread, at_edge);
      end
    endfunction

    // Second variant starts as a copy of the first when a register starts to change
    function void copy_variant();
      lookup_slot_flag[cur][1] = lookup_slot_flag[cur][0];
      lookup_slot_index[cur][1] = lookup_slot_index[cur][0];
      lookup_enabled[cur][1] = lookup_enabled[cur][0];
      lookup_hit[cur][1] = lookup_hit[cur][0];
      lookup_address[cur][1] = lookup_address[cur][0];
      lookup_in_range[cur][1] = lookup_in_range[cur][0];
      lookup_macro[cur][1] = lookup_macro[cur][0];
      lookup_row[cur][1] = lookup_row[cur][0];
      lookup_word_count[cur][1] = lookup_word_count[cur][0];
      lookup_word[cur][1] = lookup_word[cur][0];
      lookup_word_known[cur][1] = lookup_word_known[cur][0];
      lookup_word_choice[cur][1] = lookup_word_choice[cur][0];
      lookup_flux_macro[cur][1] = lookup_flux_macro[cur][0];
      lookup_entry[cur][1] = lookup_entry[cur][0];
      lookup_record[cur][1] = lookup_record[cur][0];
      lookup_flux[cur] = 1;
    endfunction

    function void stage_memory_all(int v);
      for (int t = 0; t < NUM_TABLES; t++) begin
        if (lookup_enabled[cur][v][t] && lookup_hit[cur][v][t] && lookup_in_range[cur][v][t]) begin
          stage_memory(v, t);
        end else begin
          lookup_word_count[cur][v][t] = 1;
          lookup_word_known[cur][v][t][0] = 1;
          lookup_word[cur][v][t][0] = 0;
          lookup_word_choice[cur][v][t][0] = -1;
          lookup_flux_macro[cur][v][t] = -1;
        end
      end
    endfunction

    // One stage of the current lookup
    function void advance(int stage, longint at_edge, config_t first, config_t second);
      if (first != second && !lookup_flux[cur])
        copy_variant();
      if (lookup_idle[cur]) begin
        if (stage == 4)
          stage_events(at_edge);
        if (stage == 9) begin
          stage_merge(0, first);
          if (lookup_flux[cur])
            stage_merge(1, second);
        end
        return;
      end
      case (stage)
        1: begin
          stage_slots(0, first);
          if (lookup_flux[cur])
            stage_slots(1, second);
        end
        3: begin
          stage_resolve(0, first);
          if (lookup_flux[cur])
            stage_resolve(1, second);
        end
        4: begin
          stage_address(0, first);
          stage_memory_all(0);
          if (lookup_flux[cur]) begin
            stage_address(1, second);
            stage_memory_all(1);
          end
          stage_events(at_edge);
        end
        7: begin
          stage_entry(0, first);
          if (lookup_flux[cur])
            stage_entry(1, second);
        end
        8: begin
          stage_extract(0, first);
          if (lookup_flux[cur])
            stage_extract(1, second);
        end
        9: begin
          stage_merge(0, first);
          if (lookup_flux[cur])
            stage_merge(1, second);
          if (!lookup_killed[cur])
            merge_events(at_edge);
        end
        default: ;
      endcase
    endfunction

    // Advance the model by one clk edge
    function void clock_edge(longint at_edge, logic [NUM_BLOCKS-1:0] flags, logic [NUM_BLOCKS*INDEX_BITS-1:0] indices);
      int stage;
      now_edge = at_edge;
      for (stage = 1; stage <= 9; stage++) begin
        cur = int'((at_edge - stage) % 16);
        if (!lookup_used[cur] || lookup_sample_edge[cur] != at_edge - stage)
          continue;
        if (lookup_killed[cur])
          advance(stage, at_edge, config_reset_old, config_reset_new);
        else
          advance(stage, at_edge, config_old, config_new);
      end
      for (int m = 0; m < NUM_MACROS; m++)
        if (pending[m] && !pending_uncertain[m] && sure_idle[m] >= 0 && sure_idle[m] + 8 <= at_edge)
          complete_access(m);
      cur = int'(at_edge % 16);
      lookup_used[cur] = 1;
      lookup_sample_edge[cur] = at_edge;
      lookup_killed[cur] = reset_low;
      lookup_kill_edge[cur] = reset_edge;
      lookup_flux[cur] = config_flux;
      lookup_idle[cur] = (flags == 0);
      lookup_hit_flag[cur] = flags;
      lookup_hit_index[cur] = indices;
      for (int b = 0; b < NUM_BUSES; b++)
        lookup_bus_candidate[cur][b].delete();
    endfunction

    // Compare the result ports sampled at an edge with lookup edge-10
    function void compare(longint at_edge, logic [NUM_BUSES-1:0] valid, logic [NUM_BUSES*ACTION_BITS-1:0] action,
                          logic [NUM_BUSES*INSTR_BITS-1:0] instr, logic [NUM_BUSES*METER_BITS-1:0] meter,
                          logic [NUM_BUSES*STATEFUL_BITS-1:0] stateful, logic [NUM_BUSES*NEXT_BITS-1:0] next,
                          bit judge);
      record_t seen;
      bit ok;
      bit transition;
      bit late_valid;
      int reset_edges;
      bit in_window;
      int match_count;
      int choice;
      int flux_macro;
      string message;
      for (int b = 0; b < NUM_BUSES; b++) begin
        seen.valid = valid[b];
        seen.action = action[ACTION_BITS*b +: ACTION_BITS];
        seen.instr = instr[INSTR_BITS*b +: INSTR_BITS];
        seen.meter = meter[METER_BITS*b +: METER_BITS];
        seen.stateful = stateful[STATEFUL_BITS*b +: STATEFUL_BITS];
        seen.next = next[NEXT_BITS*b +: NEXT_BITS];
        observed[at_edge % 64][b] = seen;
      end
      cur = int'((at_edge - 10) % 16);
      if (!lookup_used[cur] || lookup_sample_edge[cur] != at_edge - 10 || !judge)
        return;
      checked_cycles++;
      in_window = window_start >= 0 && lookup_sample_edge[cur] >= window_start && (window_end < 0 || lookup_sample_edge[cur] < window_end);
      // A third edge at the clk reset synchronizer clears result_valid at the fourth edge
      // after rst_n falls and the fields at the fifth
      reset_edges = metastable ? 5 : 4;
      transition = lookup_killed[cur] && at_edge <= lookup_kill_edge[cur] + reset_edges;
      for (int b = 0; b < NUM_BUSES; b++) begin
        seen = observed[at_edge % 64][b];
        ok = 0;
        match_count = 0;
        choice = -2;
        flux_macro = -1;
        if (lookup_killed[cur] && !transition) begin
          ok = (seen == '0);
        end else begin
          if (transition && seen == '0)
            ok = 1;
          foreach (lookup_bus_candidate[cur][b][i]) begin
            if (record_matches(seen, lookup_bus_candidate[cur][b][i])) begin
              ok = 1;
              match_count++;
              if (choice == -2 || choice == lookup_bus_candidate[cur][b][i].choice)
                choice = lookup_bus_candidate[cur][b][i].choice;
              else
                choice = -1;
              flux_macro = lookup_bus_candidate[cur][b][i].flux_macro;
            end
          end
          if (!ok && (lookup_flux[cur] || transition))
            ok = fields_match(seen, b, transition);
          if (!lookup_bus_candidate[cur][b][0].data_known && seen.valid)
            unchecked_fields++;
        end
        late_valid = metastable && lookup_killed[cur] && at_edge == lookup_kill_edge[cur] + 5 && seen.valid;
        if (late_valid)
          ok = 0;
        if (ok && !lookup_killed[cur] && flux_macro >= 0 && choice >= 0)
          order_check(flux_macro, choice, lookup_sample_edge[cur] + 4);
        if (ok && seen.valid)
          valid_records++;
        if (ok && in_window)
          count_delivered(b, seen);
        if (!ok) begin
          message = $sformatf("edge %0d bus %0d (lookup sampled at edge %0d): seen %s", at_edge, b, lookup_sample_edge[cur],
                              record_text(seen));
          if (lookup_killed[cur] && !transition)
            message = {message, "; expected zero after core reset"};
          else if (late_valid)
            message = {message, "; expected result_valid low from the fourth edge of a core reset"};
          else
            foreach (lookup_bus_candidate[cur][b][i])
              message = {message, $sformatf("; expected %s%s from table %0d", record_text(lookup_bus_candidate[cur][b][i].record),
                                            lookup_bus_candidate[cur][b][i].data_known ? "" : " (data unknown)",
                                            lookup_bus_candidate[cur][b][i].winner)};
          fail(message);
        end
      end
      latency_probe(at_edge);
    endfunction

    function bit record_matches(record_t seen, candidate_t candidate);
      if (seen.valid != candidate.record.valid)
        return 0;
      if (!candidate.data_known)
        return 1;
      return seen == candidate.record;
    endfunction

    // Each field may take its old or its new value while a register changes
    function bit fields_match(record_t seen, int b, bit transition);
      bit field_ok;
      if (!transition || seen.valid) begin
        field_ok = 0;
        foreach (lookup_bus_candidate[cur][b][i])
          if (lookup_bus_candidate[cur][b][i].record.valid == seen.valid)
            field_ok = 1;
        if (!field_ok)
          return 0;
      end
      for (int f = 0; f < NUM_FIELDS; f++) begin
        field_ok = transition && field_of(seen, f) == 0;
        foreach (lookup_bus_candidate[cur][b][i])
          if (!lookup_bus_candidate[cur][b][i].data_known || field_of(seen, f) == field_of(lookup_bus_candidate[cur][b][i].record, f))
            field_ok = 1;
        if (!field_ok)
          return 0;
      end
      return 1;
    endfunction

    // A write is seen by later lookups only
    function void order_check(int m, int choice, longint stage_edge);
      if (choice == 0) begin
        if (flux_first_new[m] >= 0 && stage_edge > flux_first_new[m])
          fail($sformatf("macro %0d: lookup at stage 5 edge %0d sees the old word after one at edge %0d saw the new word",
                         m, stage_edge, flux_first_new[m]));
        if (stage_edge > flux_last_old[m])
          flux_last_old[m] = stage_edge;
      end else begin
        if (flux_last_old[m] >= 0 && stage_edge < flux_last_old[m])
          fail($sformatf("macro %0d: lookup at stage 5 edge %0d sees the new word before one at edge %0d saw the old word",
                         m, stage_edge, flux_last_old[m]));
        if (flux_first_new[m] < 0 || stage_edge < flux_first_new[m])
          flux_first_new[m] = stage_edge;
      end
    endfunction

    // Count the lookups whose outcome reached their bus on time
    function void count_delivered(int b, record_t seen);
      for (int t = 0; t < NUM_TABLES; t++) begin
        if (lookup_bus_of[cur][0][t] != b || (lookup_flux[cur] && lookup_bus_of[cur][1][t] != b))
          continue;
        resolved[t]++;
        if (lookup_idle[cur] || !lookup_record[cur][0][t][0].valid || (seen.valid && lookup_bus_candidate[cur][b][0].winner == t))
          delivered[t]++;
        if (seen.valid && lookup_bus_candidate[cur][b][0].winner == t)
          table_records[t]++;
      end
    endfunction

    // Find the delay at which the buses match each lookup
    function void latency_probe(longint at_edge);
      bit informative;
      bit same;
      cur = int'((at_edge - 12) % 16);
      if (!lookup_used[cur] || lookup_sample_edge[cur] != at_edge - 12 || lookup_killed[cur] || lookup_flux[cur])
        return;
      if (window_start < 0 || lookup_sample_edge[cur] < window_start || (window_end >= 0 && lookup_sample_edge[cur] >= window_end))
        return;
      informative = 0;
      for (int b = 0; b < NUM_BUSES; b++)
        if (lookup_bus_candidate[cur][b].size() != 1 || !lookup_bus_candidate[cur][b][0].data_known)
          return;
        else if (lookup_bus_candidate[cur][b][0].record.valid)
          informative = 1;
      if (!informative)
        return;
      latency_samples++;
      for (int d = 8; d <= 12; d++) begin
        same = 1;
        for (int b = 0; b < NUM_BUSES; b++)
          if (observed[(lookup_sample_edge[cur] + d) % 64][b] != lookup_bus_candidate[cur][b][0].record)
            same = 0;
        if (same)
          latency_match[d]++;
      end
    endfunction

  endclass

  // Readings of the voltage and thermal monitor
  class sensor_model;

    // Control settings in the order they were written
    longint setting_start [$];
    longint setting_end [$];
    bit setting_enable [$];
    int setting_channel [$];

    logic [6:0] control;
    longint clear_time;

    // Controls that the pclk side keeps until it sees a sensor reset
    logic [6:0] held_control;
    longint held_setup_end;
    bit count_valid;
    int last_count;
    longint count_from;
    int errors;
    int channel_seen [8];

    // Margins in ps: a conversion needs 16 sens_clk cycles, and a sample
    // is in flight for a few cycles of each clock
    longint conversion_ps;
    longint flight_ps;

    function new();
      control = 0;
      clear_time = 0;
      held_control = 0;
      held_setup_end = -1;
      count_valid = 0;
      errors = 0;
      conversion_ps = 150_000;
      flight_ps = 150_000;
      for (int c = 0; c < 8; c++)
        channel_seen[c] = 0;
      add_setting(0, 0, 0);
    endfunction

    function void fail(string message);
      errors++;
      $error("%s", message);
    endfunction

    function void add_setting(longint at_time, bit enable, int channel);
      if (setting_end.size() > 0)
        setting_end[setting_end.size() - 1] = at_time;
      setting_start.push_back(at_time);
      setting_end.push_back(-1);
      setting_enable.push_back(enable);
      setting_channel.push_back(channel);
      while (setting_start.size() > 64) begin
        void'(setting_start.pop_front());
        void'(setting_end.pop_front());
        void'(setting_enable.pop_front());
        void'(setting_channel.pop_front());
      end
    endfunction

    // A write of SENS_CTRL that completed
    function void control_write(logic [31:0] data, longint at_time);
      if (data[0] != control[0]) begin
        count_valid = 0;
        count_from = at_time;
      end
      control = {data[6:4], 3'b000, data[0]};
      add_setting(at_time, data[0], int'(data[6:4]));
      clear_time = at_time;
    endfunction

    // Keep the controls for transfers whose setup phase starts before setup_end,
    // which the pclk side may answer before it sees a sensor reset
    function void hold_control(longint setup_end);
      held_control = control;
      held_setup_end = setup_end;
    endfunction

    function bit held(longint setup_time);
      return setup_time < held_setup_end;
    endfunction

    // A SENS_CTRL write taken before the pclk side saw a sensor reset, which then clears it
    function void control_write_held(logic [31:0] data, longint at_time);
      control_write(data, at_time);
      held_control = control;
      reset(at_time);
    endfunction

    // A reset that clears SENS_CTRL and SENS_DATA
    function void reset(longint at_time);
      control = 0;
      count_valid = 0;
      count_from = at_time;
      add_setting(at_time, 0, 0);
      clear_time = at_time;
    endfunction

    // Check a SENS_DATA read that completed at at_time
    function void reading(logic [31:0] data, longint at_time);
      int channel;
      int count;
      bit allowed;
      longint earliest;
      if (data[31]) begin
        channel = int'(data[18:16]);
        count = int'(data[8:0]);
        channel_seen[channel]++;
        if (data[11:9] != data[18:16])
          fail($sformatf("SENS_DATA %08h at %0d ps: code channel %0d differs from CHANNEL %0d",
                         data, at_time, data[11:9], channel));
        if (data[30:19] != 0 || data[15:12] != 0)
          fail($sformatf("SENS_DATA %08h: unlisted bits set", data));
        allowed = 0;
        earliest = clear_time - flight_ps;
        foreach (setting_start[i]) begin
          if (!setting_enable[i] || setting_channel[i] != channel)
            continue;
          if (setting_start[i] + conversion_ps > at_time)
            continue;
          if (setting_end[i] >= 0 && setting_end[i] < earliest)
            continue;
          allowed = 1;
        end
        if (!allowed)
          fail($sformatf("SENS_DATA %08h at %0d ps: no enabled setting of channel %0d can have produced it since %0d ps",
                         data, at_time, channel, clear_time));
        if (count_valid && at_time > count_from + 2 * flight_ps) begin
          if (count == last_count || 9'(count - last_count) >= 9'd256)
            fail($sformatf("SENS_DATA %08h at %0d ps: conversion count %0d does not follow %0d",
                           data, at_time, count, last_count));
        end
        if (at_time > count_from + 2 * flight_ps) begin
          count_valid = 1;
          last_count = count;
        end
      end
      clear_time = at_time;
    endfunction

  endclass

endpackage
