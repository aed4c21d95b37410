// Indirection address

module tg_address
  import match_resolve_pkg::*;
#(
  parameter int TABLE = 0
) (
  input  logic                                               clk,
  input  logic                                               reset,
  input  logic                                               hit_valid,
  input  logic [HIT_ADDR_BITS-1:0]                           hit_address,
  input  logic [1:0]                                         entry_size,
  input  logic [MACRO_BITS-1:0]                              macro_base,
  input  logic [MACROS_PER_GROUP-1:0]                        owner_enable,
  input  logic [MACROS_PER_GROUP-1:0][LOCAL_TABLE_BITS-1:0] owner_table,
  output logic [MACROS_PER_GROUP-1:0]                        macro_request,
  output logic [ROW_BITS-1:0]                                row,
  output logic                                               range_error,
  output logic [MACROS_PER_GROUP-1:0]                        macro_select,
  output logic [3:0]                                         sub_word
);

  localparam int WORD_ADDRESS_BITS = HIT_ADDR_BITS - 1;
  localparam int UPPER_BITS = WORD_ADDRESS_BITS - ROW_BITS;

  logic [WORD_ADDRESS_BITS-1:0]               word_address;
  logic [UPPER_BITS-1:0]                      word_upper;
  logic [MACROS_PER_GROUP-1:0][UPPER_BITS:0] macro_distance;
  logic [MACROS_PER_GROUP-1:0]                macro_owned;
  logic [MACROS_PER_GROUP-1:0]                macro_match;

  // Shift out the sub-word bits, k = 4 - SIZE
  assign word_address = hit_address[HIT_ADDR_BITS-1:1] >> (2'd3 - entry_size);
  assign row = word_address[ROW_BITS-1:0];
  assign word_upper = word_address[WORD_ADDRESS_BITS-1:ROW_BITS];

  // Compare the upper word bits with m - MACRO_BASE, which comes from the
  // registers alone, to keep the macro adder off the lookup path. A base
  // above m gives a negative distance, which no upper bits can match.
  for (genvar m = 0; m < MACROS_PER_GROUP; m++) begin : g_macro
    assign macro_distance[m] = (UPPER_BITS+1)'(m) - (UPPER_BITS+1)'(macro_base);
    assign macro_owned[m] = owner_enable[m] & (owner_table[m] == LOCAL_TABLE_BITS'(TABLE));
    assign macro_match[m] = macro_owned[m] & ({1'b0, word_upper} == macro_distance[m]);
  end

  assign macro_request = macro_match & {MACROS_PER_GROUP{hit_valid}};
  assign range_error = hit_valid & ~|macro_match;

  // Register the macro choice and the sub-word
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_select <= '0;
    end else begin
      macro_select <= macro_request;
    end
  end

  always_ff @(posedge clk) begin
    sub_word <= hit_address[3:0];
  end

endmodule
