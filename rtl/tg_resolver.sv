// Table resolver

module tg_resolver
  import match_resolve_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [NUM_SLOTS-1:0]                slot_flag,
  input  logic [NUM_SLOTS-1:0][INDEX_BITS-1:0] slot_index,
  input  logic                                table_enable,
  input  logic [SLOT_BITS-1:0]                slot_first,
  input  logic [NUM_SLOTS-1:0]                slot_range,
  output logic                                hit_valid,
  output logic [HIT_ADDR_BITS-1:0]            hit_address
);

  logic [NUM_SLOTS-1:0]  slot_request;
  logic [NUM_SLOTS-1:0]  slot_grant;
  logic                  hit;
  logic [NUM_SLOTS-1:0][RANK_BITS-1:0] slot_rank;
  logic [INDEX_BITS-1:0] winner_index;
  logic [RANK_BITS-1:0]  winner_rank;

  // Mask the slot flags to the table's range
  assign slot_request = slot_flag & slot_range;

  tg_priority_tree u_tree (
    .request (slot_request),
    .grant   (slot_grant),
    .any     (hit)
  );

  // Form each slot's rank from the registers alone, off the lookup path
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_rank
    assign slot_rank[s] = RANK_BITS'(s) - slot_first;
  end

  // Select the winning index and rank by the one-hot grant
  always_comb begin
    winner_index = '0;
    winner_rank = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      winner_index |= slot_index[s] & {INDEX_BITS{slot_grant[s]}};
      winner_rank |= slot_rank[s] & {RANK_BITS{slot_grant[s]}};
    end
  end

  // Register the hit
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= table_enable & hit;
    end
  end

  always_ff @(posedge clk) begin
    hit_address <= {winner_rank, winner_index};
  end

endmodule
