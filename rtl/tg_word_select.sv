// Read word select

module tg_word_select
  import match_resolve_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,
  input  logic [MACROS_PER_GROUP-1:0]                 macro_select,
  input  logic [3:0]                                  sub_word,
  input  logic [MACROS_PER_GROUP-1:0][WORD_BITS-1:0]  read_word,
  output logic                                        word_valid,
  output logic [WORD_BITS-1:0]                        word,
  output logic [3:0]                                  word_sub_word
);

  logic [MACROS_PER_GROUP-1:0] read_select;
  logic [3:0]                  read_sub_word;
  logic                        read_valid;
  logic [WORD_BITS-1:0]        selected_word;
  logic                        word_clk;

  // Follow the macro read through stage 6
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end else begin
      read_select <= macro_select;
    end
  end

  always_ff @(posedge clk) begin
    read_sub_word <= sub_word;
  end

  assign read_valid = |read_select;

  // Select the table's macro
  always_comb begin
    selected_word = '0;
    for (int m = 0; m < MACROS_PER_GROUP; m++) begin
      selected_word |= read_word[m] & {WORD_BITS{read_select[m]}};
    end
  end

  // Register the word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= selected_word;
    word_sub_word <= read_sub_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

endmodule
