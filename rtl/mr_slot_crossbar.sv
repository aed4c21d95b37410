// Hit input and slot crossbar

module mr_slot_crossbar
  import match_resolve_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [NUM_BLOCKS-1:0]             hit_flag,
  input  logic [NUM_BLOCKS*INDEX_BITS-1:0]  hit_index,
  input  logic [NUM_SLOTS*SLOT_BITS-1:0]    slot_map,
  output logic [NUM_SLOTS-1:0]              slot_flag,
  output logic [NUM_SLOTS*INDEX_BITS-1:0]   slot_index
);

  logic [NUM_BLOCKS-1:0] hit_flag_q;
  logic [INDEX_BITS-1:0] hit_index_q [NUM_BLOCKS];
  logic [NUM_SLOTS-1:0]  slot_flag_next;

  // Register the hit flags at the pins.
  // These flops take no reset, so that nothing sits between pin and flop. The slot flags carry the reset.
  always_ff @(posedge clk) begin
    hit_flag_q <= hit_flag;
  end

  // Register each block index while its flag is set
  for (genvar block = 0; block < NUM_BLOCKS; block++) begin : g_block
    logic index_clk;

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (hit_flag[block]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    logic [INDEX_BITS-1:0] index_q;

    always_ff @(posedge index_clk) begin
      index_q <= hit_index[block*INDEX_BITS +: INDEX_BITS];
    end

    assign hit_index_q[block] = index_q;
  end

  // Place block SLOT_MAP[s] on slot s
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    logic [SLOT_BITS-1:0] block;
    logic                 index_clk;

    assign block = slot_map[slot*SLOT_BITS +: SLOT_BITS];
    assign slot_flag_next[slot] = hit_flag_q[block];

    // An index is only read under its flag, so a slot without a hit keeps the old one
    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (slot_flag_next[slot]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    logic [INDEX_BITS-1:0] index_q;

    always_ff @(posedge index_clk) begin
      index_q <= hit_index_q[block];
    end

    assign slot_index[slot*INDEX_BITS +: INDEX_BITS] = index_q;
  end

  // Register the slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_flag <= '0;
    end else begin
      slot_flag <= slot_flag_next;
    end
  end

endmodule
