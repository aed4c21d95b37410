// Field extractor

module tg_field_extract
  import match_resolve_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                   load,
  input  logic [ENTRY_BITS-1:0]  entry,
  input  logic [7:0]             byte_select,
  input  logic [7:0]             bit_select,
  input  logic [LENGTH_BITS-1:0] length,
  input  logic [WIDTH-1:0]       base,
  output logic [WIDTH-1:0]       value
);

  localparam int COARSE_BITS = WIDTH + 7;

  logic [COARSE_BITS-1:0] coarse;
  logic [WIDTH-1:0]       fine;
  logic [WIDTH-1:0]       mask;
  logic [WIDTH-1:0]       masked_field;
  logic [WIDTH-1:0]       masked_base;

  // Shift by whole bytes, then by bits, with AND-OR selects
  always_comb begin
    coarse = '0;
    for (int b = 0; b < 8; b++) begin
      coarse |= COARSE_BITS'(entry >> (8 * b)) & {COARSE_BITS{byte_select[b]}};
    end
  end

  always_comb begin
    fine = '0;
    for (int k = 0; k < 8; k++) begin
      fine |= WIDTH'(coarse >> k) & {WIDTH{bit_select[k]}};
    end
  end

  // Mask to the length, and clear both operands of an invalid record so
  // that the sum is zero without a gate after the adder
  for (genvar i = 0; i < WIDTH; i++) begin : g_mask
    assign mask[i] = load & (LENGTH_BITS'(i) < length);
  end

  assign masked_field = fine & mask;
  assign masked_base = base & {WIDTH{load}};

  assign value = masked_field + masked_base;

endmodule
