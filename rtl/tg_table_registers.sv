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
  output logic [NUM_SLOTS-1:0]                   slot_range,
  output logic [NUM_FIELDS-1:0][7:0]             field_byte_select,
  output logic [NUM_FIELDS-1:0][7:0]             field_bit_select,
  output logic [NUM_FIELDS-1:0][LENGTH_BITS-1:0] field_length,
  output logic [FIELD_BITS-1:0]                  field_base
);

  localparam int CONTROL = 0;
  localparam int SLOTS = 1;
  localparam int STATUS = 2;
  localparam int POSITION = 3;
  localparam int BASE = 3 + NUM_FIELDS;

  // Field widths and positions in record order
  function automatic int field_width(input int f);
    case (f)
      0: return ACTION_BITS;
      1: return INSTR_BITS;
      2: return METER_BITS;
      3: return STATEFUL_BITS;
      default: return NEXT_BITS;
    endcase
  endfunction

  function automatic int field_lsb(input int f);
    int lsb;
    lsb = 0;
    for (int i = 0; i < f; i++) begin
      lsb += field_width(i);
    end
    return lsb;
  endfunction

  logic                                     control_clk;
  logic                                     slots_clk;
  logic [SLOT_BITS-1:0]                     slot_last;
  logic [NUM_SLOTS-1:0]                     write_range;
  logic                                     range_error;
  logic [REGISTERS-1:0][CFG_DATA_BITS-1:0]  register_value;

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

  // Slot range, kept decoded as well to take the comparisons off stage 4
  assign write_range = ({NUM_SLOTS{1'b1}} << write_data[3:0]) & ({NUM_SLOTS{1'b1}} >> (SLOT_BITS'(NUM_SLOTS - 1) - write_data[11:8]));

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
      slot_range <= NUM_SLOTS'(1);
    end else begin
      slot_first <= write_data[3:0];
      slot_last <= write_data[11:8];
      slot_range <= write_range;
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
    localparam int WIDTH = field_width(f);
    localparam int LSB = field_lsb(f);

    logic                   position_clk;
    logic                   base_clk;
    logic [7:0]             byte_select;
    logic [7:0]             bit_select;
    logic [OFFSET_BITS-1:0] offset_value;
    logic [LENGTH_BITS-1:0] length_value;
    logic [WIDTH-1:0]       base_value;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (register_write[POSITION+f] | reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    // Keep the offset as one-hot byte and bit selects, which take the
    // decoder off the stage 9 path
    always_ff @(posedge position_clk) begin
      if (reset) begin
        byte_select <= 8'b1;
        bit_select <= 8'b1;
        length_value <= '0;
      end else begin
        byte_select <= 8'b1 << write_data[5:3];
        bit_select <= 8'b1 << write_data[2:0];
        length_value <= write_data[8 +: LENGTH_BITS];
      end
    end

    assign field_byte_select[f] = byte_select;
    assign field_bit_select[f] = bit_select;

    // Encode the offset for read-back
    always_comb begin
      offset_value = '0;
      for (int i = 0; i < 8; i++) begin
        offset_value |= {3'(i) & {3{byte_select[i]}}, 3'(i) & {3{bit_select[i]}}};
      end
    end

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

    assign field_base[LSB +: WIDTH] = base_value;
    assign register_value[POSITION+f] = CFG_DATA_BITS'({length_value, 2'b0, offset_value});
    assign register_value[BASE+f] = CFG_DATA_BITS'(base_value);
  end

  // Read back the registers
  assign register_value[CONTROL] = CFG_DATA_BITS'({macro_base, 2'b0, entry_size, 3'b0, table_enable});
  assign register_value[SLOTS] = CFG_DATA_BITS'({slot_last, 4'b0, slot_first});
  assign register_value[STATUS] = CFG_DATA_BITS'(range_error);

  always_comb begin
    read_data = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_data |= register_value[i] & {CFG_DATA_BITS{register_select[i]}};
    end
  end

endmodule
