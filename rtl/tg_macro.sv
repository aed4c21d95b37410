// Indirection macro and access registers

module tg_macro
  import match_resolve_pkg::*;
#(
  localparam int DATA_WORDS = WORD_BITS / CFG_DATA_BITS,
  localparam int REGISTERS = 3 + DATA_WORDS
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic [CFG_DATA_BITS-1:0]                   write_data,
  input  logic [REGISTERS-1:0]                       register_select,
  input  logic [REGISTERS-1:0]                       register_write,
  input  logic [TABLES_PER_GROUP-1:0]                lookup_request,
  input  logic [TABLES_PER_GROUP-1:0][ROW_BITS-1:0]  lookup_row,
  output logic                                       owner_enable,
  output logic [LOCAL_TABLE_BITS-1:0]                owner_table,
  output logic                                       busy,
  output logic [WORD_BITS-1:0]                       read_word,
  output logic [CFG_DATA_BITS-1:0]                   read_data
);

  localparam int OWNER = 0;
  localparam int ROW = 1;
  localparam int COMMAND = 2;
  localparam int DATA = 3;

  logic                                        owner_clk;
  logic                                        row_clk;
  logic [ROW_BITS-1:0]                         access_row;
  logic                                        access_write;
  logic [DATA_WORDS-1:0][CFG_DATA_BITS-1:0]    access_data;
  logic                                        lookup;
  logic [ROW_BITS-1:0]                         selected_row;
  logic                                        access_pending;
  logic                                        access_issue;
  logic                                        ram_chip_enable;
  logic                                        ram_clk;
  logic                                        ram_write_enable;
  logic [ROW_BITS-1:0]                         ram_row;
  logic                                        read_issued;
  logic                                        read_returned;
  logic [REGISTERS-1:0][CFG_DATA_BITS-1:0]     register_value;

  // Owner register
  clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (register_write[OWNER] | reset),
    .test_enable (scan_en),
    .gated_clk   (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (reset) begin
      owner_enable <= 1'b0;
      owner_table <= '0;
    end else begin
      owner_enable <= write_data[8];
      owner_table <= write_data[LOCAL_TABLE_BITS-1:0];
    end
  end

  // Access row
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (register_write[ROW] | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      access_row <= '0;
    end else begin
      access_row <= write_data[ROW_BITS-1:0];
    end
  end

  // Access command and busy flag
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write <= 1'b0;
    end else if (register_write[COMMAND]) begin
      access_write <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (register_write[COMMAND]) begin
      busy <= 1'b1;
    end else if (ram_write_enable | read_returned) begin
      busy <= 1'b0;
    end
  end

  // Load access data from a register write or from a returning read
  for (genvar i = 0; i < DATA_WORDS; i++) begin : g_data
    logic                     data_clk;
    logic [CFG_DATA_BITS-1:0] data_value;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (register_write[DATA+i] | read_returned),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= read_returned ? read_word[i*CFG_DATA_BITS +: CFG_DATA_BITS] : write_data;
    end

    assign access_data[i] = data_value;
  end

  // Pick the owner's lookup row
  always_comb begin
    selected_row = '0;
    for (int t = 0; t < TABLES_PER_GROUP; t++) begin
      selected_row |= lookup_row[t] & {ROW_BITS{lookup_request[t]}};
    end
  end

  // Issue the pending access in a cycle without a lookup
  assign lookup = |lookup_request;
  assign access_pending = busy & ~ram_write_enable & ~read_issued & ~read_returned;
  assign access_issue = access_pending & ~lookup;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_chip_enable <= 1'b0;
      ram_write_enable <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      ram_chip_enable <= lookup | access_pending;
      ram_write_enable <= access_issue & access_write;
      read_issued <= access_issue & ~access_write;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    ram_row <= selected_row | (access_row & {ROW_BITS{~lookup}});
  end

  // Gate the SRAM clock with its chip enable
  // The SRAM's view charges every clock edge whatever its chip enable, so an
  // idle macro burnt a read's power in every cycle. The gate passes exactly
  // the edges at which the chip enable is sampled high.
  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Write data comes straight from the access registers, which cannot change
  // while the access is busy
  indirection_ram u_ram (
    .clk          (ram_clk),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .row          (ram_row),
    .write_data   (access_data),
    .read_data    (read_word)
  );

  // Read back the registers
  assign register_value[OWNER] = CFG_DATA_BITS'({owner_enable, 8'(owner_table)});
  assign register_value[ROW] = CFG_DATA_BITS'(access_row);
  assign register_value[COMMAND] = {busy, 30'b0, access_write};

  for (genvar i = 0; i < DATA_WORDS; i++) begin : g_read
    assign register_value[DATA+i] = access_data[i];
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_data |= register_value[i] & {CFG_DATA_BITS{register_select[i]}};
    end
  end

endmodule
