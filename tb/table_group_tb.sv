// Table group testbench

module table_group_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import match_resolve_pkg::*;

  localparam int T = TABLES_PER_GROUP;
  localparam int FIELD_BITS = RECORD_BITS - 1;
  localparam int WATCHDOG_NS = 100_000;

  // Ports
  logic clk;
  logic rst_n;
  logic [NUM_SLOTS-1:0] slot_flag;
  logic [NUM_SLOTS*INDEX_BITS-1:0] slot_index;
  logic [T-1:0] record_valid;
  logic [T*ACTION_BITS-1:0] record_action;
  logic [T*INSTR_BITS-1:0] record_instr;
  logic [T*METER_BITS-1:0] record_meter;
  logic [T*STATEFUL_BITS-1:0] record_stateful;
  logic [T*NEXT_BITS-1:0] record_next;
  logic cfg_req;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [GROUP_CHAINS-1:0] scan_in;
  logic [GROUP_CHAINS-1:0] scan_out;

  table_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_flag(slot_flag),
    .slot_index(slot_index),
    .record_valid(record_valid),
    .record_action(record_action),
    .record_instr(record_instr),
    .record_meter(record_meter),
    .record_stateful(record_stateful),
    .record_next(record_next),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  int seed;
  longint clk_period;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // Clock
  initial begin
    real period_ns;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk_period = longint'(period_ns * 1000.0);
    forever begin
      #(clk_period / 2);
      clk = 1;
      #(clk_period - clk_period / 2);
      clk = 0;
    end
  end

  // Field widths in record order
  function automatic int field_width(int f);
    case (f)
      0: return ACTION_BITS;
      1: return INSTR_BITS;
      2: return METER_BITS;
      3: return STATEFUL_BITS;
      default: return NEXT_BITS;
    endcase
  endfunction

  function automatic logic [FIELD_BITS-1:0] fields_of(int t);
    return {record_next[t*NEXT_BITS +: NEXT_BITS], record_stateful[t*STATEFUL_BITS +: STATEFUL_BITS],
            record_meter[t*METER_BITS +: METER_BITS], record_instr[t*INSTR_BITS +: INSTR_BITS],
            record_action[t*ACTION_BITS +: ACTION_BITS]};
  endfunction

  // Configuration port, one request at a time
  task automatic cfg_access(input bit write, input logic [CFG_ADDR_BITS-1:0] address,
                            input logic [CFG_DATA_BITS-1:0] data);
    int cycles;
    @(posedge clk);
    cfg_req <= 1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!cfg_ack && cycles < 8);
    if (!cfg_ack)
      fail($sformatf("configuration %03h: no acknowledge", address));
    else if (cfg_err)
      fail($sformatf("configuration %03h: error", address));
  endtask

  // Registers: a table's words at 0x20 * t, a macro's at 0x100 + 8 * m
  function automatic logic [CFG_ADDR_BITS-1:0] table_word(int t, int word);
    return CFG_ADDR_BITS'(32 * t + word);
  endfunction

  function automatic logic [CFG_ADDR_BITS-1:0] macro_word(int m, int word);
    return CFG_ADDR_BITS'('h100 + 8 * m + word);
  endfunction

  // Expected fields of each table: lengths of zero leave only the bases
  logic [FIELD_BITS-1:0] expected [T];

  task automatic configure_tables();
    int lsb;
    logic [31:0] base;
    for (int t = 0; t < T; t++) begin
      cfg_access(1, macro_word(t, 0), 32'h100 | t);
      cfg_access(1, table_word(t, 1), (t << 8) | t);
      expected[t] = '0;
      lsb = 0;
      for (int f = 0; f < NUM_FIELDS; f++) begin
        base = ($urandom() & ((32'h1 << field_width(f)) - 1)) | 1;
        for (int i = 0; i < field_width(f); i++)
          expected[t][lsb + i] = base[i];
        cfg_access(1, table_word(t, 4 + f), $urandom_range(63, 0));
        cfg_access(1, table_word(t, 12 + f), base);
        lsb += field_width(f);
      end
      cfg_access(1, table_word(t, 0), 1 | (3 << 4) | (t << 8));
    end
    note("tables configured, each on its own slot and macro");
  endtask

  // Hits on the tables' slots, and noise on the others
  bit traffic = 0;
  bit counting = 0;
  longint hits [T];
  longint records [T];

  always @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_flag[s] <= traffic && ($urandom_range(99, 0) < (s < T ? 60 : 50));
      slot_index[s*INDEX_BITS +: INDEX_BITS] <= INDEX_BITS'($urandom());
    end
  end

  always @(posedge clk)
    if (counting)
      for (int t = 0; t < T; t++)
        if (slot_flag[t])
          hits[t]++;

  // An invalid record carries zero fields, and a valid one the table's bases
  bit checking = 0;
  bit enabled = 0;

  always @(negedge clk) begin
    if (checking)
      for (int t = 0; t < T; t++) begin
        if (!record_valid[t] && fields_of(t) != '0)
          fail($sformatf("table %0d: invalid record with fields %h", t, fields_of(t)));
        if (record_valid[t] && !enabled)
          fail($sformatf("table %0d: valid record while the table is disabled", t));
        if (record_valid[t] && enabled && fields_of(t) != expected[t])
          fail($sformatf("table %0d: fields %h, expected %h", t, fields_of(t), expected[t]));
        if (record_valid[t] && counting)
          records[t]++;
      end
  end

  // Main
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst_n = 0;
    slot_flag = '0;
    slot_index = '0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int t = 0; t < T; t++) begin
      hits[t] = 0;
      records[t] = 0;
    end

    // Reset from the power-up state, checking from the third reset edge
    // The record fields have no reset and are cleared through their clock
    // gate while reset is high, which only a random start can show, so the
    // runs take +verilator+rand+reset+2.
    repeat (3) @(posedge clk);
    $display("BENCH table_group seed %0d clk %0d ps", seed, clk_period);
    checking = 1;
    repeat (5) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    note("reset done");

    // Count the records of random hits
    configure_tables();
    enabled = 1;
    traffic = 1;
    counting = 1;
    repeat (400) @(posedge clk);
    traffic = 0;
    repeat (12) @(posedge clk);
    counting = 0;
    for (int t = 0; t < T; t++) begin
      note($sformatf("table %0d: %0d hits, %0d records", t, hits[t], records[t]));
      if (records[t] != hits[t])
        fail($sformatf("table %0d: %0d records for %0d hits", t, records[t], hits[t]));
    end

    // Reset in the middle of the traffic, which disables every table
    traffic = 1;
    repeat (50) @(posedge clk);
    rst_n = 0;
    note("core reset during traffic");
    repeat (2) @(posedge clk);
    enabled = 0;
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (30) @(posedge clk);
    traffic = 0;
    repeat (12) @(posedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    $error("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
