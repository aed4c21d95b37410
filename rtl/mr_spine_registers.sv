// Spine registers

module mr_spine_registers
  import match_resolve_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             access,
  input  logic                             write,
  input  logic [CFG_ADDR_BITS-1:0]         word,
  input  logic [CFG_DATA_BITS-1:0]         write_data,
  input  logic [NUM_BUSES-1:0]             collision,
  output logic [CFG_DATA_BITS-1:0]         read_data,
  output logic                             error,
  output logic [NUM_SLOTS*SLOT_BITS-1:0]   slot_map,
  output logic [NUM_TABLES-1:0]            table_bus_enable,
  output logic [NUM_TABLES*BUS_BITS-1:0]   table_bus_select
);

  localparam logic [CFG_ADDR_BITS-1:0] BLOCK_ID_WORD = 10'h000;
  localparam logic [CFG_ADDR_BITS-1:0] BUS_COLLISION_WORD = 10'h001;
  localparam logic [CFG_ADDR_BITS-1:0] SLOT_MAP0_WORD = 10'h004;
  localparam logic [CFG_ADDR_BITS-1:0] SLOT_MAP1_WORD = 10'h005;
  localparam int TABLE_BUS_WORD = 16;

  localparam logic [CFG_DATA_BITS-1:0] BLOCK_ID = {16'h4D52, 8'(NUM_BUSES), 8'(TABLES_PER_GROUP)};
  localparam logic [CFG_DATA_BITS-1:0] SLOT_MAP0_RESET = 32'h7654_3210;
  localparam logic [CFG_DATA_BITS-1:0] SLOT_MAP1_RESET = 32'hFEDC_BA98;

  logic                     select_block_id;
  logic                     select_collision;
  logic                     select_slot_map0;
  logic                     select_slot_map1;
  logic [NUM_TABLES-1:0]    select_table_bus;
  logic                     write_strobe;
  logic [NUM_BUSES-1:0]     clear;
  logic [NUM_BUSES-1:0]     bus_collision_q;
  logic                     slot_map0_clk;
  logic                     slot_map1_clk;
  logic [CFG_DATA_BITS-1:0] slot_map0_q;
  logic [CFG_DATA_BITS-1:0] slot_map1_q;
  logic [CFG_DATA_BITS-1:0] table_bus_word [NUM_TABLES];
  logic [CFG_DATA_BITS-1:0] table_bus_read_data;

  // Decode the word address
  assign select_block_id = word == BLOCK_ID_WORD;
  assign select_collision = word == BUS_COLLISION_WORD;
  assign select_slot_map0 = word == SLOT_MAP0_WORD;
  assign select_slot_map1 = word == SLOT_MAP1_WORD;

  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_select
    assign select_table_bus[table_index] = word == CFG_ADDR_BITS'(TABLE_BUS_WORD + table_index);
  end

  assign write_strobe = access & write;

  // Flag collisions, clearing on written ones
  assign clear = {NUM_BUSES{write_strobe & select_collision}} & write_data[NUM_BUSES-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_collision_q <= '0;
    end else begin
      bus_collision_q <= collision | (bus_collision_q & ~clear);
    end
  end

  // Hold the slot map
  clock_gate u_slot_map0_gate (
    .clk         (clk),
    .enable      (!rst_n | (write_strobe & select_slot_map0)),
    .test_enable (scan_en),
    .gated_clk   (slot_map0_clk)
  );

  always_ff @(posedge slot_map0_clk) begin
    if (!rst_n) begin
      slot_map0_q <= SLOT_MAP0_RESET;
    end else begin
      slot_map0_q <= write_data;
    end
  end

  clock_gate u_slot_map1_gate (
    .clk         (clk),
    .enable      (!rst_n | (write_strobe & select_slot_map1)),
    .test_enable (scan_en),
    .gated_clk   (slot_map1_clk)
  );

  always_ff @(posedge slot_map1_clk) begin
    if (!rst_n) begin
      slot_map1_q <= SLOT_MAP1_RESET;
    end else begin
      slot_map1_q <= write_data;
    end
  end

  assign slot_map = {slot_map1_q, slot_map0_q};

  // Hold the bus of each table
  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_table_bus
    logic                table_bus_clk;
    logic                enable_q;
    logic [BUS_BITS-1:0] select_q;

    clock_gate u_table_bus_gate (
      .clk         (clk),
      .enable      (!rst_n | (write_strobe & select_table_bus[table_index])),
      .test_enable (scan_en),
      .gated_clk   (table_bus_clk)
    );

    always_ff @(posedge table_bus_clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        select_q <= '0;
      end else begin
        enable_q <= write_data[8];
        select_q <= write_data[BUS_BITS-1:0];
      end
    end

    assign table_bus_enable[table_index] = enable_q;
    assign table_bus_select[table_index*BUS_BITS +: BUS_BITS] = select_q;
    assign table_bus_word[table_index] = CFG_DATA_BITS'({enable_q, 4'b0000, select_q});
  end

  // Read back
  always_comb begin
    table_bus_read_data = '0;
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      table_bus_read_data |= {CFG_DATA_BITS{select_table_bus[table_index]}} & table_bus_word[table_index];
    end
  end

  assign read_data = ({CFG_DATA_BITS{select_block_id}} & BLOCK_ID)
                   | ({CFG_DATA_BITS{select_collision}} & CFG_DATA_BITS'(bus_collision_q))
                   | ({CFG_DATA_BITS{select_slot_map0}} & slot_map0_q)
                   | ({CFG_DATA_BITS{select_slot_map1}} & slot_map1_q)
                   | table_bus_read_data;

  // Refuse unmapped words and writes to the identifier
  assign error = !(select_block_id | select_collision | select_slot_map0 | select_slot_map1 | (|select_table_bus))
               | (write & select_block_id);

endmodule
