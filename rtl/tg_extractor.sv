// Record extractor

module tg_extractor
  import match_resolve_pkg::*;
#(
  localparam int FIELD_BITS = RECORD_BITS - 1
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   entry_valid,
  input  logic [ENTRY_BITS-1:0]                  entry,
  input  logic [NUM_FIELDS-1:0][7:0]             field_byte_select,
  input  logic [NUM_FIELDS-1:0][7:0]             field_bit_select,
  input  logic [NUM_FIELDS-1:0][LENGTH_BITS-1:0] field_length,
  input  logic [FIELD_BITS-1:0]                  field_base,
  output logic                                   record_valid,
  output logic [FIELD_BITS-1:0]                  record_fields
);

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

  logic [FIELD_BITS-1:0] field_value;
  logic                  record_load;
  logic                  record_clk;

  // Extract the fields, which come out as zero unless the record is valid
  assign record_load = entry_valid & ~reset;

  for (genvar f = 0; f < NUM_FIELDS; f++) begin : g_field
    localparam int WIDTH = field_width(f);
    localparam int LSB = field_lsb(f);

    tg_field_extract #(
      .WIDTH (WIDTH)
    ) u_field (
      .load        (record_load),
      .entry       (entry),
      .byte_select (field_byte_select[f]),
      .bit_select  (field_bit_select[f]),
      .length      (field_length[f]),
      .base        (field_base[LSB +: WIDTH]),
      .value       (field_value[LSB +: WIDTH])
    );
  end

  // Open the gate once more after the last valid record, and during reset,
  // so that an invalid record is loaded as zero

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (entry_valid | record_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_fields <= field_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= entry_valid;
    end
  end

endmodule
