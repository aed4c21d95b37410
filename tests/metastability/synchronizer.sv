// Synchronizer with random resolution

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] held;
  logic [31:0]      state;
  bit               seeded;

  // Seed from the run's seed and the instance path
  function automatic logic [31:0] initial_state();
    string path;
    int seed;
    logic [31:0] hash;
    path = $sformatf("%m");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    hash ^= 32'(seed) * 32'h9E37_79B9;
    return hash == 0 ? 32'h1 : hash;
  endfunction

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Resolve each changing bit either way.
  // A bit that kept its old value is taken at the next edge, because its input
  // has then been stable for a whole cycle, so the extra latency is one cycle at most.
  always @(posedge clk) begin
    if (!seeded) begin
      state = initial_state();
      seeded = 1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != first_stage[i] && !held[i]) begin
        state = next_state(state);
        if (state[31]) begin
          first_stage[i] <= d[i];
        end else begin
          held[i] <= 1'b1;
        end
      end else begin
        first_stage[i] <= d[i];
        held[i] <= 1'b0;
      end
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
