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
  input  logic [NUM_FIELDS-1:0][OFFSET_BITS-1:0] field_offset,
  input  logic [NUM_FIELDS-1:0][LENGTH_BITS-1:0] field_length,
  input  logic [FIELD_BITS-1:0]                  field_base,
  output logic                                   record_valid,
  output logic [FIELD_BITS-1:0]                  record_fields
);

  localparam int FIELD_WIDTH [NUM_FIELDS] = '{ACTION_BITS, INSTR_BITS, METER_BITS, STATEFUL_BITS, NEXT_BITS};
  localparam int FIELD_LSB [NUM_FIELDS] = '{
    0,
    ACTION_BITS,
    ACTION_BITS + INSTR_BITS,
    ACTION_BITS + INSTR_BITS + METER_BITS,
    ACTION_BITS + INSTR_BITS + METER_BITS + STATEFUL_BITS
  };

  logic [FIELD_BITS-1:0] field_value;
  logic                  record_load;
  logic                  record_clk;

  for (genvar f = 0; f < NUM_FIELDS; f++) begin : g_field
    tg_field_extract #(
      .WIDTH (FIELD_WIDTH[f])
    ) u_field (
      .entry  (entry),
      .offset (field_offset[f]),
      .length (field_length[f]),
      .base   (field_base[FIELD_LSB[f] +: FIELD_WIDTH[f]]),
      .value  (field_value[FIELD_LSB[f] +: FIELD_WIDTH[f]])
    );
  end

  // Open the gate once more after the last valid record, and during reset,
  // so that an invalid record is loaded as zero
  assign record_load = entry_valid & ~reset;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (entry_valid | record_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_fields <= field_value & {FIELD_BITS{record_load}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= entry_valid;
    end
  end

endmodule
