// Table group partition

module table_group
  import match_resolve_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [NUM_SLOTS-1:0]                       slot_flag,
  input  logic [NUM_SLOTS*INDEX_BITS-1:0]            slot_index,
  output logic [TABLES_PER_GROUP-1:0]                record_valid,
  output logic [TABLES_PER_GROUP*ACTION_BITS-1:0]    record_action,
  output logic [TABLES_PER_GROUP*INSTR_BITS-1:0]     record_instr,
  output logic [TABLES_PER_GROUP*METER_BITS-1:0]     record_meter,
  output logic [TABLES_PER_GROUP*STATEFUL_BITS-1:0]  record_stateful,
  output logic [TABLES_PER_GROUP*NEXT_BITS-1:0]      record_next,
  input  logic                                       cfg_req,
  input  logic                                       cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                   cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                   cfg_wdata,
  output logic                                       cfg_ack,
  output logic                                       cfg_err,
  output logic [CFG_DATA_BITS-1:0]                   cfg_rdata,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_CHAINS-1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_CHAINS-1:0]                    scan_out
);

  localparam int T = TABLES_PER_GROUP;
  localparam int M = MACROS_PER_GROUP;
  localparam int TABLE_REGISTERS = 3 + 2 * NUM_FIELDS;
  localparam int MACRO_REGISTERS = 3 + WORD_BITS / CFG_DATA_BITS;
  localparam int FIELD_BITS = RECORD_BITS - 1;

  logic                                  rst_n_q;
  logic                                  reset;

  logic [NUM_SLOTS-1:0]                  slot_flag_q;
  logic [NUM_SLOTS-1:0][INDEX_BITS-1:0]  slot_index_q;

  logic [CFG_DATA_BITS-1:0]              write_data;
  logic [T-1:0][TABLE_REGISTERS-1:0]     table_select;
  logic [T-1:0][TABLE_REGISTERS-1:0]     table_write;
  logic [M-1:0][MACRO_REGISTERS-1:0]     macro_select;
  logic [M-1:0][MACRO_REGISTERS-1:0]     macro_write;
  logic [T-1:0][CFG_DATA_BITS-1:0]       table_read_data;
  logic [M-1:0][CFG_DATA_BITS-1:0]       macro_read_data;

  logic [T-1:0]                          table_enable;
  logic [T-1:0][1:0]                     entry_size;
  logic [T-1:0][MACRO_BITS-1:0]          macro_base;
  logic [T-1:0][SLOT_BITS-1:0]           slot_first;
  logic [T-1:0][NUM_SLOTS-1:0]           slot_range;
  logic [T-1:0][NUM_FIELDS-1:0][7:0]    field_byte_select;
  logic [T-1:0][NUM_FIELDS-1:0][7:0]    field_bit_select;
  logic [T-1:0][NUM_FIELDS-1:0][LENGTH_BITS-1:0] field_length;
  logic [T-1:0][FIELD_BITS-1:0]          field_base;

  logic [M-1:0]                          owner_enable;
  logic [M-1:0][LOCAL_TABLE_BITS-1:0]    owner_table;
  logic [M-1:0]                          macro_busy;
  logic [M-1:0][WORD_BITS-1:0]           read_word;

  logic [T-1:0]                          hit_valid;
  logic [T-1:0][HIT_ADDR_BITS-1:0]       hit_address;
  logic [T-1:0][M-1:0]                   macro_request;
  logic [M-1:0][T-1:0]                   lookup_request;
  logic [T-1:0][ROW_BITS-1:0]            lookup_row;
  logic [T-1:0]                          range_error;
  logic [T-1:0][M-1:0]                   address_macro;
  logic [T-1:0][3:0]                     address_sub_word;

  logic [T-1:0]                          word_valid;
  logic [T-1:0][WORD_BITS-1:0]           word;
  logic [T-1:0][3:0]                     word_sub_word;
  logic [T-1:0]                          entry_valid;
  logic [T-1:0][ENTRY_BITS-1:0]          entry;
  logic [T-1:0][FIELD_BITS-1:0]          record_fields;

  // Register the core reset once more, and take the pin in test mode so
  // that reset does not depend on the scan state of this flop
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = test_mode ? ~rst_n : ~rst_n_q;

  // Stage 3 group input
  always_ff @(posedge clk) begin
    slot_flag_q <= slot_flag;
    slot_index_q <= slot_index;
  end

  // Configuration port
  tg_config_port u_config_port (
    .clk             (clk),
    .reset           (reset),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .macro_busy      (macro_busy),
    .table_read_data (table_read_data),
    .macro_read_data (macro_read_data),
    .write_data      (write_data),
    .table_select    (table_select),
    .table_write     (table_write),
    .macro_select    (macro_select),
    .macro_write     (macro_write)
  );

  // Per-table pipeline, stages 4 to 9
  for (genvar t = 0; t < T; t++) begin : g_table
    tg_table_registers u_registers (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .write_data      (write_data[ACTION_BITS-1:0]),
      .register_select (table_select[t]),
      .register_write  (table_write[t]),
      .range_error_set (range_error[t]),
      .read_data       (table_read_data[t]),
      .table_enable    (table_enable[t]),
      .entry_size      (entry_size[t]),
      .macro_base      (macro_base[t]),
      .slot_first      (slot_first[t]),
      .slot_range      (slot_range[t]),
      .field_byte_select (field_byte_select[t]),
      .field_bit_select  (field_bit_select[t]),
      .field_length    (field_length[t]),
      .field_base      (field_base[t])
    );

    tg_resolver u_resolver (
      .clk          (clk),
      .reset        (reset),
      .slot_flag    (slot_flag_q),
      .slot_index   (slot_index_q),
      .table_enable (table_enable[t]),
      .slot_first   (slot_first[t]),
      .slot_range   (slot_range[t]),
      .hit_valid    (hit_valid[t]),
      .hit_address  (hit_address[t])
    );

    tg_address #(
      .TABLE (t)
    ) u_address (
      .clk           (clk),
      .reset         (reset),
      .hit_valid     (hit_valid[t]),
      .hit_address   (hit_address[t]),
      .entry_size    (entry_size[t]),
      .macro_base    (macro_base[t]),
      .owner_enable  (owner_enable),
      .owner_table   (owner_table),
      .macro_request (macro_request[t]),
      .row           (lookup_row[t]),
      .range_error   (range_error[t]),
      .macro_select  (address_macro[t]),
      .sub_word      (address_sub_word[t])
    );

    tg_word_select u_word_select (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .macro_select  (address_macro[t]),
      .sub_word      (address_sub_word[t]),
      .read_word     (read_word),
      .word_valid    (word_valid[t]),
      .word          (word[t]),
      .word_sub_word (word_sub_word[t])
    );

    tg_entry_select u_entry_select (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .word_valid  (word_valid[t]),
      .word        (word[t]),
      .sub_word    (word_sub_word[t]),
      .entry_size  (entry_size[t]),
      .entry_valid (entry_valid[t]),
      .entry       (entry[t])
    );

    tg_extractor u_extractor (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .entry_valid   (entry_valid[t]),
      .entry         (entry[t]),
      .field_byte_select (field_byte_select[t]),
      .field_bit_select  (field_bit_select[t]),
      .field_length  (field_length[t]),
      .field_base    (field_base[t]),
      .record_valid  (record_valid[t]),
      .record_fields (record_fields[t])
    );

    // Split the stage 9 record onto the output ports
    assign record_action[t*ACTION_BITS +: ACTION_BITS] = record_fields[t][0 +: ACTION_BITS];
    assign record_instr[t*INSTR_BITS +: INSTR_BITS] = record_fields[t][ACTION_BITS +: INSTR_BITS];
    assign record_meter[t*METER_BITS +: METER_BITS] = record_fields[t][ACTION_BITS+INSTR_BITS +: METER_BITS];
    assign record_stateful[t*STATEFUL_BITS +: STATEFUL_BITS] = record_fields[t][ACTION_BITS+INSTR_BITS+METER_BITS +: STATEFUL_BITS];
    assign record_next[t*NEXT_BITS +: NEXT_BITS] = record_fields[t][FIELD_BITS-NEXT_BITS +: NEXT_BITS];
  end

  // Indirection macros, stages 5 and 6
  for (genvar m = 0; m < M; m++) begin : g_macro
    for (genvar t = 0; t < T; t++) begin : g_request
      assign lookup_request[m][t] = macro_request[t][m];
    end

    tg_macro u_macro (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .write_data      (write_data),
      .register_select (macro_select[m]),
      .register_write  (macro_write[m]),
      .lookup_request  (lookup_request[m]),
      .lookup_row      (lookup_row),
      .owner_enable    (owner_enable[m]),
      .owner_table     (owner_table[m]),
      .busy            (macro_busy[m]),
      .read_word       (read_word[m]),
      .read_data       (macro_read_data[m])
    );
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
