// Field extractor

module tg_field_extract
  import match_resolve_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic [ENTRY_BITS-1:0]  entry,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [LENGTH_BITS-1:0] length,
  input  logic [WIDTH-1:0]       base,
  output logic [WIDTH-1:0]       value
);

  logic [WIDTH-1:0] shifted;
  logic [WIDTH-1:0] mask;

  // Shift, mask to the length and add the base
  assign shifted = WIDTH'(entry >> offset);

  for (genvar i = 0; i < WIDTH; i++) begin : g_mask
    assign mask[i] = LENGTH_BITS'(i) < length;
  end

  assign value = (shifted & mask) + base;

endmodule
