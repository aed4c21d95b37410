// Configuration port

module tg_config_port
  import match_resolve_pkg::*;
#(
  localparam int TABLE_REGISTERS = 3 + 2 * NUM_FIELDS,
  localparam int MACRO_REGISTERS = 3 + WORD_BITS / CFG_DATA_BITS
) (
  input  logic                                             clk,
  input  logic                                             reset,
  input  logic                                             cfg_req,
  input  logic                                             cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                         cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                         cfg_wdata,
  output logic                                             cfg_ack,
  output logic                                             cfg_err,
  output logic [CFG_DATA_BITS-1:0]                         cfg_rdata,
  input  logic [MACROS_PER_GROUP-1:0]                      macro_busy,
  input  logic [TABLES_PER_GROUP-1:0][CFG_DATA_BITS-1:0]   table_read_data,
  input  logic [MACROS_PER_GROUP-1:0][CFG_DATA_BITS-1:0]   macro_read_data,
  output logic [CFG_DATA_BITS-1:0]                         write_data,
  output logic [TABLES_PER_GROUP-1:0][TABLE_REGISTERS-1:0] table_select,
  output logic [TABLES_PER_GROUP-1:0][TABLE_REGISTERS-1:0] table_write,
  output logic [MACROS_PER_GROUP-1:0][MACRO_REGISTERS-1:0] macro_select,
  output logic [MACROS_PER_GROUP-1:0][MACRO_REGISTERS-1:0] macro_write
);

  localparam int TABLE_WORD_BITS = 5;
  localparam int MACRO_WORD_BITS = 3;
  localparam int FIELD_POSITION_WORD = 4;
  localparam int FIELD_BASE_WORD = 12;
  localparam int MACRO_DATA_WORD = 4;

  logic                            request;
  logic                            request_write;
  logic [CFG_ADDR_BITS-1:0]        request_addr;
  logic                            table_space;
  logic [LOCAL_TABLE_BITS-1:0]     table_number;
  logic [TABLE_WORD_BITS-1:0]      table_word;
  logic [TABLE_REGISTERS-1:0]      table_register;
  logic                            macro_space;
  logic [MACRO_BITS-1:0]           macro_number;
  logic [MACRO_WORD_BITS-1:0]      macro_word;
  logic [MACRO_REGISTERS-1:0]      macro_register;
  logic [MACRO_REGISTERS-1:0]      access_register;
  logic [MACROS_PER_GROUP-1:0]     macro_conflict;
  logic                            mapped;
  logic                            error;
  logic                            write_request;
  logic [CFG_DATA_BITS-1:0]        read_data;

  // Register the request at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // Decode table registers at 0x080 * t
  assign table_space = request_addr[9:8] == 2'b00;
  assign table_number = request_addr[7:5];
  assign table_word = request_addr[4:0];

  always_comb begin
    table_register = '0;
    table_register[0] = table_word == 5'd0;
    table_register[1] = table_word == 5'd1;
    table_register[2] = table_word == 5'd2;
    for (int f = 0; f < NUM_FIELDS; f++) begin
      table_register[3+f] = table_word == TABLE_WORD_BITS'(FIELD_POSITION_WORD + f);
      table_register[3+NUM_FIELDS+f] = table_word == TABLE_WORD_BITS'(FIELD_BASE_WORD + f);
    end
  end

  // Decode macro registers at 0x400 + 0x20 * m
  assign macro_space = request_addr[9:5] == 5'b01000;
  assign macro_number = request_addr[4:3];
  assign macro_word = request_addr[2:0];

  always_comb begin
    macro_register = '0;
    macro_register[0] = macro_word == 3'd0;
    macro_register[1] = macro_word == 3'd1;
    macro_register[2] = macro_word == 3'd2;
    for (int i = 0; i < MACRO_REGISTERS - 3; i++) begin
      macro_register[3+i] = macro_word == MACRO_WORD_BITS'(MACRO_DATA_WORD + i);
    end
  end

  // Select the addressed register, and refuse unmapped words and tables and
  // writes to the access registers of a busy macro
  assign write_request = request & request_write;
  assign access_register = {{(MACRO_REGISTERS-1){1'b1}}, 1'b0};

  for (genvar t = 0; t < TABLES_PER_GROUP; t++) begin : g_table
    assign table_select[t] = table_register & {TABLE_REGISTERS{table_space & (table_number == LOCAL_TABLE_BITS'(t))}};
    assign table_write[t] = table_select[t] & {TABLE_REGISTERS{write_request}};
  end

  for (genvar m = 0; m < MACROS_PER_GROUP; m++) begin : g_macro
    assign macro_select[m] = macro_register & {MACRO_REGISTERS{macro_space & (macro_number == MACRO_BITS'(m))}};
    assign macro_conflict[m] = macro_busy[m] & |(macro_select[m] & access_register);
    assign macro_write[m] = macro_select[m] & {MACRO_REGISTERS{write_request & ~macro_conflict[m]}};
  end

  assign mapped = |table_select | |macro_select;
  assign error = request & (~mapped | (request_write & |macro_conflict));

  // Gather read data
  always_comb begin
    read_data = '0;
    for (int t = 0; t < TABLES_PER_GROUP; t++) begin
      read_data |= table_read_data[t];
    end
    for (int m = 0; m < MACROS_PER_GROUP; m++) begin
      read_data |= macro_read_data[m];
    end
  end

  // Acknowledge one cycle after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= request;
      cfg_err <= error;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data & {CFG_DATA_BITS{request & ~request_write & ~error}};
  end

endmodule
