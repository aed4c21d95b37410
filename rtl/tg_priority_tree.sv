// Lookahead priority tree

module tg_priority_tree
  import match_resolve_pkg::*;
(
  input  logic [NUM_SLOTS-1:0] request,
  output logic [NUM_SLOTS-1:0] grant,
  output logic                 any
);

  localparam int BLOCK_SLOTS = 4;
  localparam int BLOCKS = NUM_SLOTS / BLOCK_SLOTS;

  logic [BLOCKS-1:0] block_any;
  logic [BLOCKS-1:0] block_enable;

  // Enable each block from the any signals of all higher-priority blocks at
  // once, after "Low Power Circuits for Multiple Match Resolution and Detection
  // in Ternary CAMs", section 3.3, "Lookahead and Bypassing"
  assign block_enable[0] = 1'b1;

  for (genvar b = 1; b < BLOCKS; b++) begin : g_lookahead
    assign block_enable[b] = ~|block_any[b-1:0];
  end

  // Resolve inside each block
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    tg_priority_block #(
      .SLOTS (BLOCK_SLOTS)
    ) u_block (
      .enable  (block_enable[b]),
      .request (request[b*BLOCK_SLOTS +: BLOCK_SLOTS]),
      .grant   (grant[b*BLOCK_SLOTS +: BLOCK_SLOTS]),
      .any     (block_any[b])
    );
  end

  assign any = |block_any;

endmodule
