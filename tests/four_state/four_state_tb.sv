// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;
  import match_resolve_pkg::*;

  localparam int WATCHDOG_NS = 200000;
  localparam int PREADY_LIMIT = 64;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic [NUM_BLOCKS-1:0]               hit_flag = '0;
  logic [NUM_BLOCKS*INDEX_BITS-1:0]    hit_index = '0;
  logic [NUM_BUSES-1:0]                result_valid;
  logic [NUM_BUSES*ACTION_BITS-1:0]    result_action;
  logic [NUM_BUSES*INSTR_BITS-1:0]     result_instr;
  logic [NUM_BUSES*METER_BITS-1:0]     result_meter;
  logic [NUM_BUSES*STATEFUL_BITS-1:0]  result_stateful;
  logic [NUM_BUSES*NEXT_BITS-1:0]      result_next;
  logic                                pclk = 1'b0;
  logic                                presetn = 1'b0;
  logic [15:0]                         apb_paddr = '0;
  logic                                apb_psel = 1'b0;
  logic                                apb_penable = 1'b0;
  logic                                apb_pwrite = 1'b0;
  logic [31:0]                         apb_pwdata = '0;
  logic [31:0]                         apb_prdata;
  logic                                apb_pready;
  logic                                apb_pslverr;
  logic                                sens_clk = 1'b0;
  logic                                sens_rst_n = 1'b0;
  logic                                scan_en = 1'b0;
  logic                                test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]              scan_in = '0;
  logic [SCAN_CHAINS-1:0]              scan_out;

  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  logic sensor_released = 1'b0;
  logic watching = 1'b0;
  int   unknown_samples = 0;
  int   registers_read = 0;
  int   registers_wrong = 0;

  match_resolve dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_flag        (hit_flag),
    .hit_index       (hit_index),
    .result_valid    (result_valid),
    .result_action   (result_action),
    .result_instr    (result_instr),
    .result_meter    (result_meter),
    .result_stateful (result_stateful),
    .result_next     (result_next),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .sens_clk        (sens_clk),
    .sens_rst_n      (sens_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run the clocks at unrelated phases
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 sens_clk = ~sens_clk;
    end
  end

  // Hold each reset for four cycles of its own clock.
  // rst_n stays low for 4 pclk plus 4 clk cycles, the margin that it needs while presetn is low too.
  initial begin
    #(4 * 10.0 + 4 * 0.889);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("four_state: rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
    $display("four_state: presetn released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (4) @(posedge sens_clk);
    @(negedge sens_clk);
    sens_rst_n = 1'b1;
    sensor_released = 1'b1;
    $display("four_state: sens_rst_n released at %0.3f ns", $realtime);
  end

  // Drive random known hits, which every disabled table must ignore
  always @(posedge clk) begin
    #0.1;
    hit_flag <= $urandom;
    for (int block = 0; block < NUM_BLOCKS; block++) begin
      hit_index[block*INDEX_BITS +: INDEX_BITS] <= INDEX_BITS'($urandom);
    end
  end

  // Check every output bit on every clock once watching has started
  task automatic check_outputs(input string clock_name);
    string names;
    names = "";
    if ($isunknown(result_valid)) names = {names, " result_valid"};
    if ($isunknown(result_action)) names = {names, " result_action"};
    if ($isunknown(result_instr)) names = {names, " result_instr"};
    if ($isunknown(result_meter)) names = {names, " result_meter"};
    if ($isunknown(result_stateful)) names = {names, " result_stateful"};
    if ($isunknown(result_next)) names = {names, " result_next"};
    if ($isunknown(apb_prdata)) names = {names, " apb_prdata"};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (names != "") begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("four_state: unknown bits at %0.3f ns (%s):%s", $realtime, clock_name, names);
      end
    end
  endtask

  always @(posedge clk) if (watching) check_outputs("clk");
  always @(posedge pclk) if (watching) check_outputs("pclk");
  always @(posedge sens_clk) if (watching) check_outputs("sens_clk");

  // Read one register over APB and compare it with its reset value
  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    int waits;
    logic [31:0] data;
    logic error;
    string problem;
    problem = "";

    // Drive the setup and access phases
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;

    // Wait for the slave
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) begin
        problem = $sformatf("apb_pready is %b", apb_pready);
        break;
      end
      waits++;
      if (waits > PREADY_LIMIT) begin
        problem = $sformatf("no apb_pready in %0d cycles", PREADY_LIMIT);
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Compare
    registers_read++;
    if (problem == "" && error !== 1'b0) begin
      problem = $sformatf("apb_pslverr is %b", error);
    end
    if (problem == "" && ($isunknown(data) || data !== expected)) begin
      problem = $sformatf("read %b, reset value %h", data, expected);
    end
    if (problem != "") begin
      registers_wrong++;
      $display("four_state: %s (0x%04h) %s", name, address, problem);
    end
  endtask

  // Read every register that has a reset value
  task automatic read_spine();
    int wrong_before;
    wrong_before = registers_wrong;
    apb_read(16'h0000, {16'h4D52, 8'(NUM_BUSES), 8'(TABLES_PER_GROUP)}, "BLOCK_ID");
    apb_read(16'h0004, 32'h0000_0000, "BUS_COLLISION");
    apb_read(16'h0010, 32'h7654_3210, "SLOT_MAP0");
    apb_read(16'h0014, 32'hFEDC_BA98, "SLOT_MAP1");
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      apb_read(16'h0040 + 16'(4 * table_index), 32'h0, $sformatf("TABLE_BUS[%0d]", table_index));
    end
    $display("four_state: spine registers read, %0d wrong", registers_wrong - wrong_before);
  endtask

  task automatic read_group(input int group);
    int wrong_before;
    logic [15:0] base;
    logic [15:0] table_base;
    logic [15:0] macro_base;
    wrong_before = registers_wrong;
    base = 16'h1000 * 16'(group + 1);
    for (int table_index = 0; table_index < TABLES_PER_GROUP; table_index++) begin
      table_base = base + 16'h0080 * 16'(table_index);
      apb_read(table_base + 16'h000, 32'h0, $sformatf("group %0d TABLE_CTRL[%0d]", group, table_index));
      apb_read(table_base + 16'h004, 32'h0, $sformatf("group %0d TABLE_SLOTS[%0d]", group, table_index));
      apb_read(table_base + 16'h008, 32'h0, $sformatf("group %0d TABLE_STATUS[%0d]", group, table_index));
      for (int field = 0; field < NUM_FIELDS; field++) begin
        apb_read(table_base + 16'h010 + 16'(4 * field), 32'h0,
                 $sformatf("group %0d FIELD_POS[%0d][%0d]", group, table_index, field));
        apb_read(table_base + 16'h030 + 16'(4 * field), 32'h0,
                 $sformatf("group %0d FIELD_BASE[%0d][%0d]", group, table_index, field));
      end
    end
    for (int macro = 0; macro < MACROS_PER_GROUP; macro++) begin
      macro_base = base + 16'h400 + 16'h20 * 16'(macro);
      apb_read(macro_base + 16'h000, 32'h0, $sformatf("group %0d MACRO_OWNER[%0d]", group, macro));
      apb_read(macro_base + 16'h004, 32'h0, $sformatf("group %0d ACC_ROW[%0d]", group, macro));
      apb_read(macro_base + 16'h008, 32'h0, $sformatf("group %0d ACC_CMD[%0d]", group, macro));
    end
    $display("four_state: group %0d registers read, %0d wrong", group, registers_wrong - wrong_before);
  endtask

  task automatic read_sensor();
    int wrong_before;
    wrong_before = registers_wrong;
    apb_read(16'h8000, 32'h0, "SENS_CTRL");
    apb_read(16'h8004, 32'h0, "SENS_DATA");
    $display("four_state: sensor registers read, %0d wrong", registers_wrong - wrong_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("four_state: FAIL, no verdict after %0d ns", WATCHDOG_NS);
    $fatal(1);
  end

  // Release the resets, let every domain run, then check
  initial begin
    wait (core_released && apb_released && sensor_released);
    repeat (8) @(posedge pclk);
    repeat (8) @(posedge sens_clk);
    $display("four_state: watching the outputs from %0.3f ns", $realtime);
    watching = 1'b1;

    read_spine();
    for (int group = 0; group < NUM_GROUPS; group++) begin
      read_group(group);
    end
    read_sensor();

    repeat (8) @(posedge pclk);
    watching = 1'b0;

    $display("four_state: %0d registers read, %0d wrong, %0d output samples with unknown bits",
             registers_read, registers_wrong, unknown_samples);
    if (registers_wrong == 0 && unknown_samples == 0 && registers_read > 0) begin
      $display("four_state: PASS");
      $finish;
    end else begin
      $display("four_state: FAIL");
      $fatal(1);
    end
  end

endmodule
