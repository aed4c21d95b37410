// Priority block

module tg_priority_block #(
  parameter int SLOTS = 4
) (
  input  logic             enable,
  input  logic [SLOTS-1:0] request,
  output logic [SLOTS-1:0] grant,
  output logic             any
);

  // Grant the lowest requesting slot
  assign grant[0] = enable & request[0];

  for (genvar i = 1; i < SLOTS; i++) begin : g_grant
    assign grant[i] = enable & request[i] & ~|request[i-1:0];
  end

  assign any = |request;

endmodule
