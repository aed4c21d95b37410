// Entry select

module tg_entry_select
  import match_resolve_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   word_valid,
  input  logic [WORD_BITS-1:0]   word,
  input  logic [3:0]             sub_word,
  input  logic [1:0]             entry_size,
  output logic                   entry_valid,
  output logic [ENTRY_BITS-1:0]  entry
);

  logic [3:0]            byte_offset;
  logic [ENTRY_BITS-1:0] shifted_word;
  logic [ENTRY_BITS-1:0] entry_mask;
  logic                  entry_clk;

  // Turn the sub-word into a byte offset, a[k-1:0] times E / 8
  assign byte_offset = sub_word << entry_size;
  assign shifted_word = ENTRY_BITS'(word >> {byte_offset, 3'b000});

  // Keep the entry's own bits
  always_comb begin
    case (entry_size)
      2'd0: entry_mask = 64'h0000_0000_0000_00FF;
      2'd1: entry_mask = 64'h0000_0000_0000_FFFF;
      2'd2: entry_mask = 64'h0000_0000_FFFF_FFFF;
      default: entry_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
  end

  // Register the entry
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= shifted_word & entry_mask;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= word_valid;
    end
  end

endmodule
