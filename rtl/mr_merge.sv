// Result bus merge

module mr_merge
  import match_resolve_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [NUM_TABLES-1:0]               table_bus_enable,
  input  logic [NUM_TABLES*BUS_BITS-1:0]      table_bus_select,
  input  logic [NUM_TABLES-1:0]               record_valid,
  input  logic [NUM_TABLES*ACTION_BITS-1:0]   record_action,
  input  logic [NUM_TABLES*INSTR_BITS-1:0]    record_instr,
  input  logic [NUM_TABLES*METER_BITS-1:0]    record_meter,
  input  logic [NUM_TABLES*STATEFUL_BITS-1:0] record_stateful,
  input  logic [NUM_TABLES*NEXT_BITS-1:0]     record_next,
  output logic [NUM_BUSES-1:0]                result_valid,
  output logic [NUM_BUSES*ACTION_BITS-1:0]    result_action,
  output logic [NUM_BUSES*INSTR_BITS-1:0]     result_instr,
  output logic [NUM_BUSES*METER_BITS-1:0]     result_meter,
  output logic [NUM_BUSES*STATEFUL_BITS-1:0]  result_stateful,
  output logic [NUM_BUSES*NEXT_BITS-1:0]      result_next,
  output logic [NUM_BUSES-1:0]                collision
);

  localparam int FIELD_BITS = RECORD_BITS - 1;

  logic [FIELD_BITS-1:0] record [NUM_TABLES];

  // Pack the fields of each table
  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_table
    assign record[table_index] = {
      record_action[table_index*ACTION_BITS +: ACTION_BITS],
      record_instr[table_index*INSTR_BITS +: INSTR_BITS],
      record_meter[table_index*METER_BITS +: METER_BITS],
      record_stateful[table_index*STATEFUL_BITS +: STATEFUL_BITS],
      record_next[table_index*NEXT_BITS +: NEXT_BITS]
    };
  end

  for (genvar bus = 0; bus < NUM_BUSES; bus++) begin : g_bus
    logic [NUM_TABLES-1:0] mapped;
    logic [NUM_TABLES-1:0] request;
    logic [NUM_TABLES-1:0] lower;
    logic                  merged_valid;
    logic [FIELD_BITS-1:0] merged;
    logic                  record_clk;
    logic                  valid_q;
    logic [FIELD_BITS-1:0] record_q;

    // Collect the tables and the valid records mapped to this bus
    for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_request
      assign mapped[table_index] = table_bus_enable[table_index]
                                 & (table_bus_select[table_index*BUS_BITS +: BUS_BITS] == BUS_BITS'(bus));
      assign request[table_index] = record_valid[table_index] & mapped[table_index];
    end

    // Flag a valid record behind a lower-numbered one
    assign lower[0] = 1'b0;
    for (genvar table_index = 1; table_index < NUM_TABLES; table_index++) begin : g_lower
      assign lower[table_index] = |request[table_index-1:0];
    end

    assign merged_valid = |request;
    assign collision[bus] = |(request & lower);

    // OR the fields of every mapped table
    // An invalid record has every field zero, so the fields need no grant and
    // the valid flags stay off the field path. A collision, which only a
    // configuration fault gives, carries the OR of the colliding records.
    for (genvar position = 0; position < FIELD_BITS; position++) begin : g_position
      logic [NUM_TABLES-1:0] column;

      for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_column
        assign column[table_index] = mapped[table_index] & record[table_index][position];
      end

      assign merged[position] = |column;
    end

    // Register the valid flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= merged_valid;
      end
    end

    // Load the fields on a valid record and once more to clear them.
    // Reset clears TABLE_BUS at its first edge, so the later reset edges load zeros.
    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (merged_valid | valid_q | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= merged;
    end

    // Drive the bus
    assign result_valid[bus] = valid_q;
    assign {
      result_action[bus*ACTION_BITS +: ACTION_BITS],
      result_instr[bus*INSTR_BITS +: INSTR_BITS],
      result_meter[bus*METER_BITS +: METER_BITS],
      result_stateful[bus*STATEFUL_BITS +: STATEFUL_BITS],
      result_next[bus*NEXT_BITS +: NEXT_BITS]
    } = record_q;
  end

endmodule
