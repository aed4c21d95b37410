// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage is left out of the scan chains, so keep its name
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
