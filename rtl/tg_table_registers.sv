// Table registers

module tg_table_registers
  import match_resolve_pkg::*;
#(
  localparam int REGISTERS = 3 + 2 * NUM_FIELDS,
  localparam int FIELD_BITS = RECORD_BITS - 1,
  localparam int WRITE_BITS = ACTION_BITS
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic [WRITE_BITS-1:0]                  write_data,
  input  logic [REGISTERS-1:0]                   register_select,
  input  logic [REGISTERS-1:0]                   register_write,
  input  logic                                   range_error_set,
  output logic [CFG_DATA_BITS-1:0]               read_data,
  output logic                                   table_enable,
  output logic [1:0]                             entry_size,
  output logic [MACRO_BITS-1:0]                  macro_base,
  output logic [SLOT_BITS-1:0]                   slot_first,
  output logic [SLOT_BITS-1:0]                   slot_last,
  output logic [NUM_FIELDS-1:0][OFFSET_BITS-1:0] field_offset,
  output logic [NUM_FIELDS-1:0][LENGTH_BITS-1:0] field_length,
  output logic [FIELD_BITS-1:0]                  field_base
);

  localparam int CONTROL = 0;
  localparam int SLOTS = 1;
  localparam int STATUS = 2;
  localparam int POSITION = 3;
  localparam int BASE = 3 + NUM_FIELDS;

  localparam int FIELD_WIDTH [NUM_FIELDS] = '{ACTION_BITS, INSTR_BITS, METER_BITS, STATEFUL_BITS, NEXT_BITS};
  localparam int FIELD_LSB [NUM_FIELDS] = '{
    0,
    ACTION_BITS,
    ACTION_BITS + INSTR_BITS,
    ACTION_BITS + INSTR_BITS + METER_BITS,
    ACTION_BITS + INSTR_BITS + METER_BITS + STATEFUL_BITS
  };

  logic                                     control_clk;
  logic                                     slots_clk;
  logic                                     range_error;
  logic [NUM_FIELDS-1:0][CFG_DATA_BITS-1:0] base_read;

  // Table control
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write[CONTROL] | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      entry_size <= '0;
      macro_base <= '0;
    end else begin
      table_enable <= write_data[0];
      entry_size <= write_data[5:4];
      macro_base <= write_data[9:8];
    end
  end

  // Slot range
  clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (register_write[SLOTS] | reset),
    .test_enable (scan_en),
    .gated_clk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (reset) begin
      slot_first <= '0;
      slot_last <= '0;
    end else begin
      slot_first <= write_data[3:0];
      slot_last <= write_data[11:8];
    end
  end

  // Range error, where a hardware set wins over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      range_error <= 1'b0;
    end else if (range_error_set) begin
      range_error <= 1'b1;
    end else if (register_write[STATUS] & write_data[0]) begin
      range_error <= 1'b0;
    end
  end

  // Field positions and bases
  for (genvar f = 0; f < NUM_FIELDS; f++) begin : g_field
    localparam int WIDTH = FIELD_WIDTH[f];

    logic                   position_clk;
    logic                   base_clk;
    logic [OFFSET_BITS-1:0] offset_value;
    logic [LENGTH_BITS-1:0] length_value;
    logic [WIDTH-1:0]       base_value;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (register_write[POSITION+f] | reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (reset) begin
        offset_value <= '0;
        length_value <= '0;
      end else begin
        offset_value <= write_data[OFFSET_BITS-1:0];
        length_value <= write_data[8 +: LENGTH_BITS];
      end
    end

    assign field_offset[f] = offset_value;
    assign field_length[f] = length_value;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (register_write[BASE+f] | reset),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (reset) begin
        base_value <= '0;
      end else begin
        base_value <= write_data[WIDTH-1:0];
      end
    end

    assign field_base[FIELD_LSB[f] +: WIDTH] = base_value;
    assign base_read[f] = CFG_DATA_BITS'(base_value);
  end

  // Read back the registers
  always_comb begin
    read_data = {CFG_DATA_BITS{register_select[CONTROL]}} & CFG_DATA_BITS'({macro_base, 2'b0, entry_size, 3'b0, table_enable});
    read_data |= {CFG_DATA_BITS{register_select[SLOTS]}} & CFG_DATA_BITS'({slot_last, 4'b0, slot_first});
    read_data |= {CFG_DATA_BITS{register_select[STATUS]}} & CFG_DATA_BITS'(range_error);
    for (int f = 0; f < NUM_FIELDS; f++) begin
      read_data |= {CFG_DATA_BITS{register_select[POSITION+f]}} & CFG_DATA_BITS'({field_length[f], 2'b0, field_offset[f]});
      read_data |= {CFG_DATA_BITS{register_select[BASE+f]}} & base_read[f];
    end
  end

endmodule
