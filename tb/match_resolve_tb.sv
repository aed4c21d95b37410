// Match resolve testbench

module match_resolve_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import match_resolve_pkg::*;
  import match_resolve_ref::*;

  localparam int B = NUM_BUSES;
  localparam int WATCHDOG_NS = 400_000;

  // Ports
  logic clk;
  logic rst_n;
  logic [NUM_BLOCKS-1:0] hit_flag;
  logic [NUM_BLOCKS*INDEX_BITS-1:0] hit_index;
  logic [B-1:0] result_valid;
  logic [B*ACTION_BITS-1:0] result_action;
  logic [B*INSTR_BITS-1:0] result_instr;
  logic [B*METER_BITS-1:0] result_meter;
  logic [B*STATEFUL_BITS-1:0] result_stateful;
  logic [B*NEXT_BITS-1:0] result_next;
  logic pclk;
  logic presetn;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sens_clk;
  logic sens_rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  match_resolve dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_flag(hit_flag),
    .hit_index(hit_index),
    .result_valid(result_valid),
    .result_action(result_action),
    .result_instr(result_instr),
    .result_meter(result_meter),
    .result_stateful(result_stateful),
    .result_next(result_next),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  resolve_model model;
  sensor_model sensor;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  longint clk_period;
  longint pclk_period;
  longint sens_period;
  longint pclk_phase;
  longint sens_phase;
  int bench_errors;

  // Clocks
  bit clk_stopped;
  bit clocks_drawn = 0;

  // Wait for the main process to set each period and phase, because a clock process
  // can run before it at time 0
  initial begin
    clk = 0;
    wait (clocks_drawn);
    forever begin
      #(clk_period / 2);
      clk = 1;
      #(clk_period - clk_period / 2);
      clk = 0;
      wait (!clk_stopped);
    end
  end

  initial begin
    pclk = 0;
    wait (clocks_drawn);
    #(pclk_phase);
    forever begin
      pclk = 1;
      #(pclk_period / 2);
      pclk = 0;
      #(pclk_period - pclk_period / 2);
    end
  end

  initial begin
    sens_clk = 0;
    wait (clocks_drawn);
    #(sens_phase);
    forever begin
      sens_clk = 1;
      #(sens_period / 2);
      sens_clk = 0;
      #(sens_period - sens_period / 2);
    end
  end

  // Edge counter
  longint clk_edge;

  // Reset history
  longint core_fall;
  longint core_rise;
  bit core_low;
  longint apb_fall;
  longint apb_rise;
  longint sens_fall;
  longint sens_rise;
  bit sens_low;

  function automatic void fail(string message);
    bench_errors++;
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------
  // Hit traffic
  // ---------------------------------------------------------------------

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_RANDOM,
    TRAFFIC_EXCLUSIVE,
    TRAFFIC_SWEEP,
    TRAFFIC_PATTERN
  } traffic_t;

  traffic_t traffic;
  int block_rate [NUM_BLOCKS];
  int index_pool [NUM_BLOCKS][$];
  logic [NUM_BLOCKS-1:0] drive_flag;
  logic [NUM_BLOCKS*INDEX_BITS-1:0] drive_index;
  bit judge;

  // Exclusive traffic over pairs of tables that share a bus
  int pair_table [B][2];
  int table_first [NUM_TABLES];
  int table_last [NUM_TABLES];
  int table_ranks [NUM_TABLES];
  int slot_block [NUM_SLOTS];

  function automatic int pick_index(int block);
    if (index_pool[block].size() == 0)
      return $urandom_range(511, 0);
    return index_pool[block][$urandom_range(index_pool[block].size() - 1, 0)];
  endfunction

  function automatic void random_hits();
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      drive_flag[b] = ($urandom_range(99, 0) < block_rate[b]);
      drive_index[INDEX_BITS*b +: INDEX_BITS] = 9'(pick_index(b));
    end
  endfunction

  // Pick flags so that at most one table of each pair hits and every hit is in range
  function automatic void exclusive_hits();
    bit active [NUM_TABLES];
    bit listed [NUM_TABLES];
    bit blocked [NUM_SLOTS];
    bit slot_flag [NUM_SLOTS];
    int choice;
    int options [$];
    int t;
    for (int i = 0; i < NUM_TABLES; i++) begin
      active[i] = 0;
      listed[i] = 0;
    end
    for (int p = 0; p < B; p++) begin
      choice = $urandom_range(19, 0);
      for (int j = 0; j < 2; j++)
        listed[pair_table[p][j]] = 1;
      if (choice < 9)
        active[pair_table[p][0]] = 1;
      else if (choice < 18)
        active[pair_table[p][1]] = 1;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      blocked[s] = 0;
      slot_flag[s] = 0;
      for (int i = 0; i < NUM_TABLES; i++) begin
        if (!listed[i] || s < table_first[i] || s > table_last[i])
          continue;
        if (!active[i] || s - table_first[i] >= table_ranks[i])
          blocked[s] = 1;
      end
    end
    for (int p = 0; p < B; p++) begin
      for (int j = 0; j < 2; j++) begin
        t = pair_table[p][j];
        if (!active[t])
          continue;
        options.delete();
        for (int s = table_first[t]; s <= table_last[t]; s++)
          if (!blocked[s])
            options.push_back(s);
        if (options.size() == 0)
          continue;
        choice = options[$urandom_range(options.size() - 1, 0)];
        slot_flag[choice] = 1;
        foreach (options[i])
          if (options[i] > choice && $urandom_range(3, 0) == 0)
            slot_flag[options[i]] = 1;
      end
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      drive_flag[slot_block[s]] = slot_flag[s];
      drive_index[INDEX_BITS*slot_block[s] +: INDEX_BITS] = 9'(pick_index(slot_block[s]));
    end
  endfunction

  // Field sweep traffic, one table of each pair per cycle and both entries of one row
  int sweep_cycle;
  int sweep_row;

  function automatic void sweep_hits();
    int half;
    int entry;
    half = sweep_cycle % 2;
    entry = (sweep_cycle / 2) % 2;
    drive_flag = '0;
    for (int s = 0; s < NUM_SLOTS; s++)
      drive_index[INDEX_BITS*slot_block[s] +: INDEX_BITS] = 9'((sweep_row << 1) | entry);
    for (int p = 0; p < B; p++)
      drive_flag[slot_block[pair_table[p][half]]] = 1;
    sweep_cycle++;
  endfunction

  // Listed sets of tables, one set per cycle, each table hitting on its own slot
  logic [NUM_TABLES-1:0] pattern_queue [$];

  task automatic drain_patterns();
    while (pattern_queue.size() > 0)
      @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  function automatic void pattern_hits();
    logic [NUM_TABLES-1:0] tables;
    tables = (pattern_queue.size() > 0) ? pattern_queue.pop_front() : '0;
    drive_flag = '0;
    for (int b = 0; b < NUM_BLOCKS; b++)
      drive_index[INDEX_BITS*b +: INDEX_BITS] = 9'(index_pool[b][0]);
    for (int t = 0; t < NUM_TABLES; t++)
      if (tables[t])
        drive_flag[slot_block[t]] = 1;
  endfunction

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    model.compare(clk_edge, result_valid, result_action, result_instr, result_meter, result_stateful, result_next,
                  judge);
    model.clock_edge(clk_edge, drive_flag, drive_index);
    case (traffic)
      TRAFFIC_RANDOM:
        random_hits();
      TRAFFIC_EXCLUSIVE:
        exclusive_hits();
      TRAFFIC_SWEEP:
        sweep_hits();
      TRAFFIC_PATTERN:
        pattern_hits();
      default: begin
        drive_flag = '0;
        drive_index = '0;
      end
    endcase
    hit_flag <= drive_flag;
    hit_index <= drive_index;
  end

  // ---------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------

  int transfers;
  int core_cycles_max;
  int core_cycles_limit;
  bit last_aborted;
  int last_cycles;
  longint refuse_until;
  int refusals;

  // Handshake bounds of a +metastable run
  bit metastable;
  longint handshake_idle;
  longint apb_running;
  longint last_end_time;
  longint last_answer_limit;

  // Register addresses
  function automatic logic [15:0] table_address(int t, int offset);
    return 16'(((1 + t / TABLES_PER_GROUP) << 12) + (t % TABLES_PER_GROUP) * 'h80 + offset);
  endfunction

  function automatic logic [15:0] macro_address(int m, int offset);
    return 16'(((1 + m / MACROS_PER_GROUP) << 12) + 'h400 + (m % MACROS_PER_GROUP) * 'h20 + offset);
  endfunction

  localparam logic [15:0] BLOCK_ID = 16'h0000;
  localparam logic [15:0] BUS_COLLISION = 16'h0004;
  localparam logic [15:0] SLOT_MAP0 = 16'h0010;
  localparam logic [15:0] SENS_CTRL = 16'h8000;
  localparam logic [15:0] SENS_DATA = 16'h8004;

  function automatic logic [15:0] table_bus_address(int t);
    return 16'('h40 + 4 * t);
  endfunction

  function automatic logic [15:0] ctrl_address(int t);
    return table_address(t, 'h0);
  endfunction

  function automatic logic [15:0] slots_address(int t);
    return table_address(t, 'h4);
  endfunction

  function automatic logic [15:0] status_address(int t);
    return table_address(t, 'h8);
  endfunction

  function automatic logic [15:0] pos_address(int t, int f);
    return table_address(t, 'h10 + 4 * f);
  endfunction

  function automatic logic [15:0] base_address(int t, int f);
    return table_address(t, 'h30 + 4 * f);
  endfunction

  function automatic logic [15:0] owner_address(int m);
    return macro_address(m, 'h0);
  endfunction

  function automatic logic [15:0] row_address(int m);
    return macro_address(m, 'h4);
  endfunction

  function automatic logic [15:0] cmd_address(int m);
    return macro_address(m, 'h8);
  endfunction

  function automatic logic [15:0] data_address(int m, int i);
    return macro_address(m, 'h10 + 4 * i);
  endfunction

  // Time of the n-th pclk edge after a given time. An edge at that very time does not count.
  function automatic longint pclk_edge_after(longint at_time, int n);
    longint edges;
    edges = (at_time + pclk_period - pclk_phase) / pclk_period;
    return pclk_phase + (edges + n - 1) * pclk_period;
  endfunction

  // A cut request that has fallen by fall_by refuses transfers that complete up to one
  // cycle later. Its handshake is idle 3 pclk and 4 clk cycles after that completion.
  function automatic void cut_request_falls(longint fall_by);
    refuse_until = fall_by + pclk_period;
    if (handshake_idle < fall_by + 4 * pclk_period + 4 * clk_period)
      handshake_idle = fall_by + 4 * pclk_period + 4 * clk_period;
  endfunction

  // Run clk again. The clk stages of the handshake resume, so it is idle at most
  // 4 clk and 4 pclk cycles later.
  function automatic void restart_clk();
    clk_stopped = 0;
    if (handshake_idle < $time + 4 * clk_period + 4 * pclk_period)
      handshake_idle = $time + 4 * clk_period + 4 * pclk_period;
  endfunction

  // Response rules around the resets, for a setup phase starting at setup_time.
  // The windows are the specification's bounds after each reset rises
  function automatic void core_reset_rules(longint setup_time, longint end_time, output bit overlap,
                                           output bit performed_before, output bit must_error,
                                           output bit prompt, output bit stale);
    longint rise;
    longint launch;
    longint after_rise;
    longint seen_low;
    longint at_once;
    rise = core_low ? end_time : core_rise;
    after_rise = 2 * pclk_period + 3 * clk_period;
    seen_low = 2 * pclk_period + 3 * clk_period;
    if (seen_low < 3 * pclk_period)
      seen_low = 3 * pclk_period;
    at_once = seen_low;
    if (metastable) begin
      // Reset seen through the clk reset synchronizer and the pclk one, 3 cycles each
      seen_low = 3 * clk_period + 2 * pclk_period;
      // Answered at once when the last acknowledge is seen low too, 4 clk and 3 pclk cycles after rst_n falls
      at_once = 4 * clk_period + 2 * pclk_period;
    end
    overlap = core_fall >= 0 && core_fall <= end_time && rise + after_rise > setup_time;
    performed_before = overlap && core_fall >= setup_time;
    must_error = core_low && core_fall + seen_low <= setup_time;
    prompt = must_error && core_fall + at_once <= setup_time;

    // A request raised at the launch edge into a reset that the clk side already
    // sees, and that lasts past its arrival, is still high at reset exit (R8)
    launch = setup_time + 2 * pclk_period;
    stale = core_fall >= 0 && core_fall + clk_period <= launch && (core_low || core_rise >= launch + clk_period);
  endfunction

  function automatic void sens_reset_rules(longint setup_time, longint end_time, output bit overlap,
                                           output bit must_error);
    longint rise;
    longint seen;
    rise = sens_low ? end_time : sens_rise;
    overlap = sens_fall >= 0 && sens_fall <= end_time && rise + 2 * pclk_period + 3 * sens_period > setup_time;
    // sens_clk reset synchronizer, then the pclk one, 3 cycles each
    seen = metastable ? 3 * sens_period + 2 * pclk_period : 3 * pclk_period;
    must_error = sens_low && sens_fall + seen <= setup_time;
  endfunction

  // One APB3 transfer, checked against the models
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    longint setup_time;
    longint start_edge;
    longint end_time;
    int cycles;
    bit core;
    bit sensor_region;
    bit overlap;
    bit performed_before;
    bit must_error;
    bit prompt;
    bit stale;
    longint request_time;
    longint core_end_limit;
    longint answer_limit;
    bit answered_in_time;
    logic [6:0] control_seen;
    bit sens_overlap;
    bit sens_must_error;
    response_t expected;
    register_t target;
    int limit;
    rdata = 0;
    error = 0;
    last_aborted = 0;
    target = decode(address);
    core = is_core_region(address);
    sensor_region = is_sensor_region(address);

    // Drive the setup phase
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'($urandom());
    @(posedge pclk);
    setup_time = $time - pclk_period;
    start_edge = clk_edge;
    expected = model.expect_response(write, address, start_edge);
    if (core && write && expected != RESPONSE_ERROR)
      model.begin_write(address, wdata, start_edge);
    apb_penable <= 1;
    cycles = 1;

    // Wait for PREADY
    limit = 16 + core_cycles_limit;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        last_aborted = 1;
        break;
      end
      if (apb_pready)
        break;
      if (core_low || sens_low)
        limit = cycles + 24;
      if (cycles > limit) begin
        fail($sformatf("transfer to %04h: no PREADY after %0d cycles", address, cycles));
        break;
      end
    end
    end_time = $time;
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    transfers++;

    // Drop a transfer cut by an APB reset. Its request may stay up until the clk side
    // acknowledges it, about 8 clk and 3 pclk cycles after it rose.
    if (last_aborted) begin
      if (core && write && expected != RESPONSE_ERROR)
        model.end_write(0, 1, clk_edge);
      if (core) begin
        refuse_until = $time + 10 * clk_period + 5 * pclk_period;
        // clk request and pclk acknowledge synchronizers, 3 cycles each: the cut request rises
        // by the third pclk edge after presetn falls and falls at most 7 clk and 4 pclk cycles later
        if (metastable)
          cut_request_falls(pclk_edge_after(apb_fall, 3) + 7 * clk_period + 4 * pclk_period);
      end
      return;
    end

    // Latest completion of a core transfer in a metastable run. Its request rises at the end
    // of the first access cycle, at edge k+2 of an APB reset or once the handshake is idle,
    // and the request and acknowledge synchronizers take 3 cycles each.
    request_time = setup_time + 2 * pclk_period;
    if (request_time < apb_running)
      request_time = apb_running;
    if (request_time < handshake_idle)
      request_time = handshake_idle;
    core_end_limit = request_time + 5 * pclk_period + 7 * clk_period;

    // Latest answer in the second access cycle, or at edge k+3 of an APB reset (APB reset synchronizer, 3 cycles)
    answer_limit = setup_time + 3 * pclk_period;
    if (answer_limit < apb_running + pclk_period)
      answer_limit = apb_running + pclk_period;

    // Check the response and its timing
    core_reset_rules(setup_time, end_time, overlap, performed_before, must_error, prompt, stale);
    sens_reset_rules(setup_time, end_time, sens_overlap, sens_must_error);
    if (cycles == 2)
      fail($sformatf("transfer to %04h: PREADY high in the first access cycle", address));
    if (core) begin
      if (overlap && expected == RESPONSE_OKAY)
        expected = RESPONSE_EITHER;
      if (must_error || stale)
        expected = RESPONSE_ERROR;
      if (prompt && cycles > 3)
        fail($sformatf("transfer to %04h during core reset took %0d cycles, not at once", address, cycles));
      if (!overlap && (metastable ? end_time > core_end_limit : cycles > core_cycles_limit))
        fail($sformatf("core transfer to %04h took %0d pclk cycles", address, cycles));
      if (!overlap && cycles > core_cycles_max)
        core_cycles_max = cycles;
    end else if (sensor_region) begin
      expected = RESPONSE_OKAY;
      if (target.kind == REG_UNMAPPED || (write && target.kind == REG_SENS_DATA))
        expected = RESPONSE_ERROR;
      else if (sens_must_error)
        expected = RESPONSE_ERROR;
      else if (sens_overlap)
        expected = RESPONSE_EITHER;
      if (!(write && target.kind == REG_SENS_CTRL) && cycles != 3 && setup_time > apb_rise + pclk_period)
        fail($sformatf("sensor transfer to %04h took %0d cycles, expected 3", address, cycles));
    end else begin
      expected = RESPONSE_ERROR;
      if (cycles > 8)
        fail($sformatf("unmapped transfer to %04h took %0d cycles", address, cycles));
    end

    // Take a refusal while a cut request may still be up, which has no effect. The
    // first transfer after an APB reset completes one cycle later.
    answered_in_time = metastable ? end_time <= answer_limit : cycles <= 4;
    if (expected == RESPONSE_OKAY && error && answered_in_time && end_time <= refuse_until) begin
      refusals++;
      if (core && write)
        model.end_write(1, 0, clk_edge);
      expected = RESPONSE_ERROR;
    end
    if (expected == RESPONSE_OKAY && error)
      fail($sformatf("%s %04h: unexpected PSLVERR", write ? "write" : "read", address));
    if (expected == RESPONSE_ERROR && !error)
      fail($sformatf("%s %04h: PSLVERR expected", write ? "write" : "read", address));
    if (!write && error && rdata != 0)
      fail($sformatf("read %04h with PSLVERR returns %08h, not zero", address, rdata));

    // Update the models and check read data
    if (core && write && expected != RESPONSE_ERROR)
      model.end_write(error, performed_before, clk_edge);
    if (core && !write && !error)
      model.check_read(address, rdata, start_edge, clk_edge);
    if (sensor_region && !error) begin
      if (write && target.kind == REG_SENS_CTRL) begin
        if (sensor.held(setup_time))
          sensor.control_write_held(wdata, end_time);
        else
          sensor.control_write(wdata, end_time);
      end else if (!write && target.kind == REG_SENS_CTRL) begin
        control_seen = sensor.held(setup_time) ? sensor.held_control : sensor.control;
        if (rdata != {25'h0, control_seen})
          fail($sformatf("SENS_CTRL reads %08h, expected %08h", rdata, {25'h0, control_seen}));
      end else if (!write && target.kind == REG_SENS_DATA) begin
        sensor.reading(rdata, end_time);
      end
    end
    // Handshake idle 3 pclk and 4 clk cycles after a core transfer completes
    if (core && handshake_idle < end_time + 3 * pclk_period + 4 * clk_period)
      handshake_idle = end_time + 3 * pclk_period + 4 * clk_period;
    last_cycles = cycles;
    last_end_time = end_time;
    last_answer_limit = answer_limit;
  endtask

  // Transfers are queued to one process, so the transfer code is built once
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
  } request_t;

  request_t requests [$];
  int requests_posted;
  int requests_done;
  logic [31:0] response_data;
  bit response_error;
  event request_posted;
  event request_finished;

  initial begin
    request_t request;
    requests_posted = 0;
    requests_done = 0;
    forever begin
      while (requests.size() == 0)
        @(request_posted);
      request = requests.pop_front();
      apb_transfer(request.write, request.address, request.wdata, response_data, response_error);
      requests_done++;
      -> request_finished;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int ticket;
    ticket = requests_posted;
    requests_posted++;
    requests.push_back('{write, address, wdata});
    -> request_posted;
    while (requests_done <= ticket)
      @(request_finished);
    rdata = response_data;
    error = response_error;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
  endtask

  // Read a register and discard the value (the models check it)
  task automatic check_register(input logic [15:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // Write with a response that the caller expects
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (error != error_expected)
      fail($sformatf("write %04h: PSLVERR %0d, expected %0d", address, error, error_expected));
  endtask

  // Wait until a macro has no pending access
  task automatic wait_access(input int m, input int polls);
    logic [31:0] data;
    for (int i = 0; i < polls; i++) begin
      read_register(cmd_address(m), data);
      if (!data[31])
        return;
    end
    fail($sformatf("macro %0d: access still busy after %0d polls", m, polls));
  endtask

  // Write one indirection word, keeping ACC_DATA parts that already hold the value
  task automatic write_word(input int m, input int r, input logic [127:0] word);
    if (model.acc_row[m] != 8'(r))
      write_register(row_address(m), r);
    for (int i = 0; i < 4; i++)
      if (!model.acc_data_known[m][i] || model.acc_data[m][32*i +: 32] != word[32*i +: 32])
        write_register(data_address(m, i), word[32*i +: 32]);
    write_register(cmd_address(m), 1);
  endtask

  // Read one indirection word back and check it against the model
  task automatic read_word(input int m, input int r, output logic [127:0] word);
    logic [31:0] data;
    write_register(row_address(m), r);
    write_register(cmd_address(m), 0);
    wait_access(m, 40);
    for (int i = 0; i < 4; i++) begin
      read_register(data_address(m, i), data);
      word[32*i +: 32] = data;
    end
    if (!model.word_allowed(m, r, word))
      fail($sformatf("macro %0d row %0d reads %032h, expected %032h", m, r, word, model.memory[m][r]));
    model.adopt_word(m, r, word);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Next word for a macro, ACC_DATA with one part replaced to save transfers
  function automatic logic [127:0] next_word(int m);
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      if (!model.acc_data_known[m][i])
        return random_word();
    word = model.acc_data[m];
    word[32 * $urandom_range(3, 0) +: 32] = $urandom();
    return word;
  endfunction

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic core_reset(input longint low_time);
    rst_n = 0;
    core_low = 1;
    core_fall = $time;
    note($sformatf("core reset for %0d ps after edge %0d", low_time, clk_edge));
    model.core_reset_assert(clk_edge);
    #(low_time);
    rst_n = 1;
    core_low = 0;
    core_rise = $time;
    model.core_reset_release();
  endtask

  task automatic sens_reset(input longint low_time);
    sens_rst_n = 0;
    sens_low = 1;
    sens_fall = $time;
    // sens_clk reset synchronizer, then the pclk one, 3 cycles each
    if (metastable)
      sensor.hold_control(sens_fall + 3 * sens_period + 2 * pclk_period);
    sensor.reset($time);
    #(low_time);
    sens_rst_n = 1;
    sens_low = 0;
    sens_rise = $time;
  endtask

  // The master drops PSEL in reset, and the address and data it leaves on the bus
  // are free to change
  task automatic apb_reset_to(input longint low_time, input logic [15:0] address, input logic [31:0] data);
    presetn = 0;
    apb_fall = $time;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 1;
    apb_paddr <= address;
    apb_pwdata <= data;
    sensor.reset($time);
    #(low_time);
    presetn = 1;
    apb_rise = $time;
    // Edge k+2, with k the second edge after the rise at a third edge of the APB reset synchronizer
    apb_running = pclk_edge_after(apb_rise, 4);
  endtask

  task automatic apb_reset(input longint low_time);
    apb_reset_to(low_time, ~apb_paddr, ~apb_pwdata);
  endtask

  // PREADY, PRDATA and PSLVERR outside completion, and PREADY in APB reset
  longint apb_low_edges;
  always @(posedge pclk) begin
    if (!presetn)
      apb_low_edges <= apb_low_edges + 1;
    else
      apb_low_edges <= 0;
    if (judge && !apb_pready && (apb_prdata != 0 || apb_pslverr))
      fail($sformatf("PRDATA %08h PSLVERR %0d while PREADY is low", apb_prdata, apb_pslverr));
    // A metastable run checks from the fourth edge, after 3 edges at the APB reset synchronizer
    if (judge && !presetn && apb_low_edges >= (test_mode ? 1 : metastable ? 4 : 2) && apb_pready)
      fail("PREADY high while the APB slave is in reset");
  end

  // ---------------------------------------------------------------------
  // Configuration tasks
  // ---------------------------------------------------------------------

  int enabled_tables;
  int bench_ctrl [NUM_TABLES];

  task automatic set_slot_map(input int map [NUM_SLOTS]);
    logic [31:0] word;
    for (int half = 0; half < 2; half++) begin
      word = 0;
      for (int s = 0; s < 8; s++)
        word[4*s +: 4] = 4'(map[8*half + s]);
      write_register(SLOT_MAP0 + 16'(4 * half), word);
    end
    for (int s = 0; s < NUM_SLOTS; s++)
      slot_block[s] = map[s];
  endtask

  task automatic disable_all();
    for (int t = 0; t < NUM_TABLES; t++)
      if (model.config_old.table_enable[t]) begin
        bench_ctrl[t] = bench_ctrl[t] & ~1;
        write_register(ctrl_address(t), bench_ctrl[t]);
      end
  endtask

  task automatic enable_table(input int t, input bit enable);
    bench_ctrl[t] = (bench_ctrl[t] & ~1) | int'(enable);
    write_register(ctrl_address(t), bench_ctrl[t]);
  endtask

  // Field set-up, with the extreme values mixed in
  task automatic set_fields(input int t, input bit extreme);
    int offset;
    int length;
    longint base;
    int width;
    for (int f = 0; f < NUM_FIELDS; f++) begin
      width = field_width(f);
      offset = $urandom_range(63, 0);
      length = $urandom_range(width, 1);
      base = $urandom_range(32'hFFFF_FFFF, 0) & ((64'h1 << width) - 1);
      if (extreme) begin
        case ($urandom_range(3, 0))
          0: offset = 0;
          1: offset = 63;
          default: ;
        endcase
        case ($urandom_range(3, 0))
          0: length = 0;
          1: length = width;
          2: length = 31;
          default: ;
        endcase
        if ($urandom_range(1, 0) == 1)
          base = (64'h1 << width) - 1 - $urandom_range(3, 0);
      end else begin
        offset = $urandom_range(8 << (bench_ctrl[t] >> 4 & 3), 0) % 64;
      end
      write_register(pos_address(t, f), {length[4:0], 2'b00, offset[5:0]});
      write_register(base_address(t, f), 32'(base));
    end
  endtask

  // Rows that the index pools can reach, written with random data
  bit row_tables [NUM_TABLES];

  task automatic write_reachable_rows(input int limit_per_macro);
    int k;
    int rank;
    int address;
    int word;
    int macro;
    int written [NUM_MACROS];
    for (int m = 0; m < NUM_MACROS; m++)
      written[m] = 0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      if (!row_tables[t] || model.config_old.first[t] > model.config_old.last[t])
        continue;
      k = 4 - int'(model.config_old.size[t]);
      for (int s = model.config_old.first[t]; s <= model.config_old.last[t]; s++) begin
        rank = s - model.config_old.first[t];
        foreach (index_pool[model.config_old.slot_map[s]][i]) begin
          address = (rank << 9) | index_pool[model.config_old.slot_map[s]][i];
          word = address >> k;
          macro = int'(model.config_old.macro_base[t]) + (word >> 8);
          if (macro >= MACROS_PER_GROUP)
            continue;
          macro = (t / TABLES_PER_GROUP) * MACROS_PER_GROUP + macro;
          if (model.memory_known[macro][word % 256] || written[macro] >= limit_per_macro)
            continue;
          write_word(macro, word % 256, next_word(macro));
          written[macro]++;
        end
      end
    end
  endtask

  task automatic set_pools(input int size);
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      index_pool[b].delete();
      for (int i = 0; i < size; i++)
        index_pool[b].push_back($urandom_range(511, 0));
    end
  endtask

  // ---------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------

  task automatic start_up();
    clk_edge = 0;
    rst_n = 0;
    presetn = 0;
    apb_fall = 0;
    sens_rst_n = 0;
    core_low = 1;
    sens_low = 1;
    core_fall = 0;
    sens_fall = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    hit_flag = 0;
    hit_index = 0;
    drive_flag = 0;
    drive_index = 0;
    scan_en = 0;
    test_mode = $test$plusargs("test=test_mode");
    scan_in = 0;
    traffic = TRAFFIC_OFF;
    judge = 0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      bench_ctrl[t] = 0;
      row_tables[t] = 1;
    end
    for (int b = 0; b < NUM_BLOCKS; b++)
      block_rate[b] = 0;
    model.core_reset_assert(0);

    // Hold the resets from the first pclk edge on, because the power-up margins count
    // only time in which both clocks run
    #(pclk_phase + (6 * clk_period > 60_000 ? 6 * clk_period : 60_000) + $urandom_range(9999, 0));
    rst_n = 1;
    core_low = 0;
    core_rise = $time;
    model.core_reset_release();
    #($urandom_range(9999, 0));
    sens_rst_n = 1;
    sens_low = 0;
    sens_rise = $time;
    #($urandom_range(9999, 0));
    presetn = 1;
    apb_rise = $time;
    apb_running = pclk_edge_after(apb_rise, 4);
    judge = 1;
    repeat (6) @(posedge pclk);
    note("reset done");
  endtask

  // ---------------------------------------------------------------------
  // Records left from power-up
  // ---------------------------------------------------------------------

  // Map every table to one bus and let one of them alone deliver valid records, all of
  // whose fields are zero. The other tables have had no valid record since power-up, so a
  // field bit that one of them still holds shows on the bus. Only a random start can
  // leave such bits, which is why most runs start from one.
  task automatic check_power_up_records();
    int active;
    int bus;
    int macro;
    active = $urandom_range(NUM_TABLES - 1, 0);
    bus = $urandom_range(B - 1, 0);
    macro = active / TABLES_PER_GROUP * MACROS_PER_GROUP;
    note($sformatf("power-up records: every table on bus %0d, table %0d valid", bus, active));

    // Map every table to the bus
    for (int t = 0; t < NUM_TABLES; t++)
      write_register(table_bus_address(t), 32'h100 | bus);

    // Give the active table the first macro of its group, with a known word in row 0
    write_register(owner_address(macro), 32'h100 | (active % TABLES_PER_GROUP));
    write_word(macro, 0, random_word());
    enable_table(active, 1);

    // Hit slot 0, owned by every table after reset, with an index that reads row 0
    index_pool[0].delete();
    index_pool[0].push_back($urandom_range(15, 0));
    block_rate[0] = 50;
    traffic = TRAFFIC_RANDOM;
    repeat (40) @(posedge clk);
    traffic = TRAFFIC_OFF;
    repeat (14) @(posedge clk);
    block_rate[0] = 0;
    index_pool[0].delete();
    note($sformatf("power-up records: %0d valid records checked", model.valid_records));

    // Return every register to its reset value. Drop rst_n between clk edges, because
    // in test mode the pin reaches the registers without its synchronizer.
    @(negedge clk);
    core_reset(10 * clk_period);
    bench_ctrl[active] = 0;
    repeat (6) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------

  task automatic configure_workload();
    int order [NUM_TABLES];
    int buses [B];
    int map [NUM_SLOTS];
    int macros [MACROS_PER_GROUP];
    int span;
    int t0;
    int t1;
    int k;
    logic [31:0] data;

    // Permute the slot crossbar
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    map.shuffle();
    set_slot_map(map);

    // Give each table one macro
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int m = 0; m < MACROS_PER_GROUP; m++)
        macros[m] = m;
      macros.shuffle();
      for (int l = 0; l < TABLES_PER_GROUP; l++) begin
        t0 = g * TABLES_PER_GROUP + l;
        bench_ctrl[t0] = (macros[l] << 8) | ($urandom_range(3, 0) << 4);
        write_register(ctrl_address(t0), bench_ctrl[t0]);
        write_register(owner_address(g * MACROS_PER_GROUP + macros[l]), 32'h100 | l);
      end
    end

    // Pair the tables on the buses, each on its own slot, some reaching one or
    // two ranks into the next pair
    for (int t = 0; t < NUM_TABLES; t++)
      order[t] = t;
    order.shuffle();
    for (int b = 0; b < B; b++)
      buses[b] = b;
    buses.shuffle();
    for (int p = 0; p < B; p++) begin
      pair_table[p][0] = order[2 * p];
      pair_table[p][1] = order[2 * p + 1];
      for (int j = 0; j < 2; j++) begin
        t0 = pair_table[p][j];
        k = 4 - (bench_ctrl[t0] >> 4 & 3);
        table_ranks[t0] = 1 << (k - 1);
        span = 0;
        if ($urandom_range(2, 0) == 0)
          span = $urandom_range(table_ranks[t0] > 2 ? 2 : table_ranks[t0] - 1, 0);
        if (j == 0) begin
          table_last[t0] = 2 * p;
          table_first[t0] = (2 * p - span < 0) ? 0 : 2 * p - span;
        end else begin
          table_first[t0] = 2 * p + 1;
          table_last[t0] = (2 * p + 1 + span > NUM_SLOTS - 1) ? NUM_SLOTS - 1 : 2 * p + 1 + span;
        end
        write_register(slots_address(t0), (table_last[t0] << 8) | table_first[t0]);
        write_register(table_bus_address(t0), 32'h100 | buses[p]);
        set_fields(t0, 0);
      end
    end

    // Write the rows that the index pools reach
    set_pools(2);
    write_reachable_rows(256);
    note($sformatf("workload: %0d transfers so far, indirection rows written", transfers));

    // Enable every table
    for (int t = 0; t < NUM_TABLES; t++)
      enable_table(t, 1);
    enabled_tables = NUM_TABLES;
    read_register(BLOCK_ID, data);
  endtask

  longint window_start_time;
  longint window_end_time;

  task automatic run_workload();
    int window;
    longint records;
    longint total;
    real per_cycle;
    int latency;
    logic [31:0] data;
    window = 4000;
    configure_workload();
    traffic = TRAFFIC_EXCLUSIVE;
    repeat (20) @(posedge clk);
    model.window_start = clk_edge + 1;
    window_start_time = $time;
    note($sformatf("workload: window of %0d cycles from edge %0d", window, model.window_start));
    repeat (window) @(posedge clk);
    model.window_end = clk_edge + 1;
    window_end_time = $time;
    repeat (14) @(posedge clk);
    traffic = TRAFFIC_OFF;
    repeat (14) @(posedge clk);
    total = 0;
    for (int t = 0; t < NUM_TABLES; t++)
      total += model.delivered[t];
    per_cycle = real'(total) / real'(window) / real'(enabled_tables);
    note($sformatf("workload: %0d lookups delivered by %0d tables in %0d cycles, %0d valid records checked",
                   total, enabled_tables, window, model.valid_records));
    for (int t = 0; t < NUM_TABLES; t++)
      if (model.table_records[t] < window / 20)
        fail($sformatf("workload: table %0d delivered only %0d valid records", t, model.table_records[t]));
    note($sformatf("workload: valid records per table %p", model.table_records));
    $display("FIGURE window_start_ns %0d", window_start_time / 1000);
    $display("FIGURE window_end_ns %0d", window_end_time / 1000);
    $display("FIGURE lookups_per_cycle %0.3f", per_cycle);
    if (per_cycle < 1.0)
      fail($sformatf("lookups per cycle %0.3f below 1.0", per_cycle));
    latency = -1;
    for (int d = 8; d <= 12; d++)
      if (model.latency_samples > 0 && model.latency_match[d] == model.latency_samples)
        latency = d;
    note($sformatf("workload: latency probe over %0d lookups: %0d at 9, %0d at 10, %0d at 11", model.latency_samples,
                   model.latency_match[9], model.latency_match[10], model.latency_match[11]));
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != 10)
      fail($sformatf("latency %0d, expected exactly 10 on every lookup", latency));
    if (model.unchecked_fields > 0)
      fail($sformatf("workload: %0d records read rows that were never written", model.unchecked_fields));

    // Check that no configuration fault was flagged
    read_register(BUS_COLLISION, data);
    if (data != 0)
      fail($sformatf("workload: BUS_COLLISION %08h", data));
    for (int t = 0; t < NUM_TABLES; t++) begin
      read_register(status_address(t), data);
      if (data != 0)
        fail($sformatf("workload: table %0d RANGE_ERROR", t));
    end
  endtask

  // ---------------------------------------------------------------------
  // Run: stress, every macro of group 0 read in every cycle
  // ---------------------------------------------------------------------

  localparam int STRESS_WINDOW = 2000;

  task automatic configure_stress();
    int map [NUM_SLOTS];
    int macros [MACROS_PER_GROUP];
    int buses [B];

    // Permute the slot crossbar
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    map.shuffle();
    set_slot_map(map);

    // Give each table of group 0 its own macro, slot and bus, with the block
    // on its slot hitting in every cycle
    for (int m = 0; m < MACROS_PER_GROUP; m++)
      macros[m] = m;
    macros.shuffle();
    for (int b = 0; b < B; b++)
      buses[b] = b;
    buses.shuffle();
    for (int t = 0; t < TABLES_PER_GROUP; t++) begin
      bench_ctrl[t] = (macros[t] << 8) | ($urandom_range(3, 0) << 4);
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(owner_address(macros[t]), 32'h100 | t);
      table_first[t] = t;
      table_last[t] = t;
      write_register(slots_address(t), (t << 8) | t);
      write_register(table_bus_address(t), 32'h100 | buses[t]);
      set_fields(t, 0);
      block_rate[map[t]] = 100;
    end

    // Write the rows that the index pools reach
    for (int t = 0; t < NUM_TABLES; t++)
      row_tables[t] = (t < TABLES_PER_GROUP);
    set_pools(8);
    write_reachable_rows(256);
    note($sformatf("stress: %0d transfers so far, indirection rows written", transfers));

    for (int t = 0; t < TABLES_PER_GROUP; t++)
      enable_table(t, 1);
    enabled_tables = TABLES_PER_GROUP;
  endtask

  // A table of group 0 that delivers a valid record for every lookup of the
  // window has had its macro read in every cycle, because it owns that macro
  // alone and each hit is in range.
  task automatic run_stress();
    longint reads;
    longint others;
    logic [31:0] data;
    configure_stress();
    traffic = TRAFFIC_RANDOM;
    repeat (20) @(posedge clk);
    model.window_start = clk_edge + 1;
    window_start_time = $time;
    note($sformatf("stress: window of %0d cycles from edge %0d", STRESS_WINDOW, model.window_start));
    repeat (STRESS_WINDOW) @(posedge clk);
    model.window_end = clk_edge + 1;
    window_end_time = $time;
    repeat (14) @(posedge clk);
    traffic = TRAFFIC_OFF;
    repeat (14) @(posedge clk);

    // Check that each macro of group 0 was read in every cycle of the window
    reads = 0;
    others = 0;
    for (int t = 0; t < NUM_TABLES; t++)
      if (t < TABLES_PER_GROUP)
        reads += model.table_records[t];
      else
        others += model.table_records[t];
    for (int t = 0; t < TABLES_PER_GROUP; t++)
      if (model.table_records[t] != STRESS_WINDOW)
        fail($sformatf("stress: table %0d delivered %0d valid records in %0d cycles", t, model.table_records[t],
                       STRESS_WINDOW));
    if (others != 0)
      fail($sformatf("stress: the disabled tables delivered %0d valid records", others));
    note($sformatf("stress: valid records of group 0 in %0d cycles: %0d, %0d, %0d, %0d", STRESS_WINDOW,
                   model.table_records[0], model.table_records[1], model.table_records[2], model.table_records[3]));
    $display("FIGURE window_start_ns %0d", window_start_time / 1000);
    $display("FIGURE window_end_ns %0d", window_end_time / 1000);
    $display("FIGURE macro_reads_per_cycle %0.3f", real'(reads) / real'(STRESS_WINDOW));
    if (model.unchecked_fields > 0)
      fail($sformatf("stress: %0d records read rows that were never written", model.unchecked_fields));

    // Check that no configuration fault was flagged
    read_register(BUS_COLLISION, data);
    if (data != 0)
      fail($sformatf("stress: BUS_COLLISION %08h", data));
    for (int t = 0; t < TABLES_PER_GROUP; t++) begin
      read_register(status_address(t), data);
      if (data != 0)
        fail($sformatf("stress: table %0d RANGE_ERROR", t));
    end
  endtask

  // ---------------------------------------------------------------------
  // Run: entry sizes, field extremes, misses
  // ---------------------------------------------------------------------

  // Pair the tables on the buses, with disjoint ranges inside a pair and
  // overlapping ones across pairs
  task automatic set_pairs();
    int buses [B];
    int order [NUM_TABLES];
    int span;
    int start;
    int split;
    int t;
    for (int i = 0; i < NUM_TABLES; i++)
      order[i] = i;
    order.shuffle();
    for (int b = 0; b < B; b++)
      buses[b] = b;
    buses.shuffle();
    for (int p = 0; p < B; p++) begin
      span = $urandom_range(12, 2);
      start = $urandom_range(NUM_SLOTS - span, 0);
      split = $urandom_range(span - 1, 1);
      pair_table[p][0] = order[2 * p];
      pair_table[p][1] = order[2 * p + 1];
      table_first[order[2 * p]] = start;
      table_last[order[2 * p]] = start + split - 1;
      table_first[order[2 * p + 1]] = start + split;
      table_last[order[2 * p + 1]] = start + span - 1;
      for (int j = 0; j < 2; j++) begin
        t = pair_table[p][j];
        table_ranks[t] = 6;
        write_register(slots_address(t), (table_last[t] << 8) | table_first[t]);
        write_register(table_bus_address(t), 32'h100 | buses[p]);
      end
    end
  endtask

  // Enable the tables, leaving one disabled while its partner on the bus runs if asked
  task automatic enable_but_one(input bit leave_one);
    int disabled;
    disabled = leave_one ? $urandom_range(NUM_TABLES - 1, 0) : -1;
    for (int i = 0; i < NUM_TABLES; i++)
      row_tables[i] = (i != disabled);
    write_reachable_rows(8);
    for (int i = 0; i < NUM_TABLES; i++)
      if (i != disabled)
        enable_table(i, 1);
    traffic = TRAFFIC_EXCLUSIVE;
    if (leave_one)
      note($sformatf("fields: fifteen tables in pairs, table %0d disabled", disabled));
    else
      note("fields: sixteen tables in pairs");
  endtask

  // Read the registers of every other table back
  task automatic read_tables(input int parity);
    for (int t = parity; t < NUM_TABLES; t += 2) begin
      check_register(ctrl_address(t));
      check_register(slots_address(t));
      check_register(table_bus_address(t));
      for (int f = 0; f < NUM_FIELDS; f++) begin
        check_register(pos_address(t, f));
        check_register(base_address(t, f));
      end
    end
  endtask

  task automatic run_fields();
    int map [NUM_SLOTS];
    int macros [MACROS_PER_GROUP];
    int t;
    int width;
    int length;
    int parity;
    set_pools(2);

    // Read every field position at its reset value of zero, which shows any
    // read-back bit that is stuck at 1
    for (int t = 0; t < NUM_TABLES; t++)
      for (int f = 0; f < NUM_FIELDS; f++)
        check_register(pos_address(t, f));

    // Permute the slot crossbar and give each table one macro
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    map.shuffle();
    set_slot_map(map);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int m = 0; m < MACROS_PER_GROUP; m++)
        macros[m] = m;
      macros.shuffle();
      for (int l = 0; l < TABLES_PER_GROUP; l++) begin
        t = g * TABLES_PER_GROUP + l;
        bench_ctrl[t] = (macros[l] << 8) | ((t % 4) << 4);
        write_register(ctrl_address(t), bench_ctrl[t]);
        write_register(owner_address(g * MACROS_PER_GROUP + macros[l]), 32'h100 | l);
      end
    end

    // Run the first pairs with extreme field set-ups
    set_pairs();
    for (int i = 0; i < NUM_TABLES; i++)
      set_fields(i, 1);
    enable_but_one(0);
    repeat (400) @(posedge clk);
    parity = $urandom_range(1, 0);
    read_tables(parity);

    // Run new pairs with every table on another entry size
    traffic = TRAFFIC_OFF;
    for (int i = 0; i < NUM_TABLES; i++) begin
      bench_ctrl[i] = (bench_ctrl[i] & ~32'h31) | (((i + 2) % 4) << 4);
      write_register(ctrl_address(i), bench_ctrl[i]);
    end
    set_pairs();
    enable_but_one(0);
    repeat (400) @(posedge clk);

    // Move every field within the entry, keeping long lengths, on a third entry size
    traffic = TRAFFIC_OFF;
    for (int i = 0; i < NUM_TABLES; i++)
      bench_ctrl[i] = (bench_ctrl[i] & ~32'h30) | (((i + 3) % 4) << 4);
    disable_all();
    for (int i = 0; i < NUM_TABLES; i++)
      for (int f = 0; f < NUM_FIELDS; f++) begin
        width = field_width(f);
        length = $urandom_range(31, width - 2);
        write_register(pos_address(i, f), {length[4:0], 2'b00, 6'($urandom_range((8 << (bench_ctrl[i] >> 4 & 3)) - 1, 0))});
      end
    enable_but_one(1);
    repeat (400) @(posedge clk);
    read_tables(1 - parity);
    traffic = TRAFFIC_OFF;
    note($sformatf("fields: %0d valid records checked, %0d with unwritten data", model.valid_records,
                   model.unchecked_fields));
    if (model.valid_records < 4000)
      fail("fields: too few valid records");

    sweep_offsets();
    sweep_buses();

    repeat (16) @(posedge clk);
    for (int i = 0; i < NUM_TABLES; i++)
      check_register(status_address(i));
    check_register(BUS_COLLISION);
    for (int m = 0; m < NUM_MACROS; m++)
      check_register(owner_address(m));
    check_register(SLOT_MAP0);
    check_register(SLOT_MAP0 + 4);
  endtask

  // Sweep every field of every table over the offsets 8c, 9c and 8c+7 of each byte c,
  // reading one entry and its complement. A shifter that moves by bytes and then by bits
  // shows its lowest bits only at 8c and its highest only at 8c+7, and 9c takes each bit
  // shift once.
  task automatic sweep_offsets();
    int offsets [$];
    int offset;
    int width;
    int macro;
    int steps;
    longint records;
    longint unknown;
    logic [63:0] entry;

    // List the offsets
    for (int o = 0; o < 64; o++)
      if (o % 8 == 0 || o % 8 == 7 || o % 9 == 0)
        offsets.push_back(o);
    steps = offsets.size();

    // Give each table its own slot and 64-bit entries, keeping its macro and bus
    disable_all();
    for (int t = 0; t < NUM_TABLES; t++)
      write_register(slots_address(t), (t << 8) | t);

    // Write one entry and its complement to the same row of every macro
    sweep_row = $urandom_range(RAM_ROWS - 1, 0);
    for (int t = 0; t < NUM_TABLES; t++) begin
      macro = (t / TABLES_PER_GROUP) * MACROS_PER_GROUP + (bench_ctrl[t] >> 8 & 3);
      entry = {$urandom(), $urandom()};
      write_word(macro, sweep_row, {~entry, entry});
    end
    for (int t = 0; t < NUM_TABLES; t++) begin
      bench_ctrl[t] = (bench_ctrl[t] & ~32'h31) | (3 << 4) | 1;
      write_register(ctrl_address(t), bench_ctrl[t]);
    end
    note($sformatf("fields: sweep of %0d offsets per field over row %0d", steps, sweep_row));

    // Move every field, then look up both entries back to back. The tables stay enabled
    // while their fields move, because no slot carries a hit then and no lookup can meet
    // the change, and this saves two writes per table and step.
    records = model.valid_records;
    unknown = model.unchecked_fields;
    for (int step = 0; step < steps; step++) begin
      for (int t = 0; t < NUM_TABLES; t++)
        for (int f = 0; f < NUM_FIELDS; f++) begin
          width = field_width(f);
          offset = offsets[(step + t + 3 * f) % steps];
          write_register(pos_address(t, f), {width[4:0], 2'b00, offset[5:0]});
        end

      // Read every field position back at the first step
      if (step == 0)
        for (int t = 0; t < NUM_TABLES; t++)
          for (int f = 0; f < NUM_FIELDS; f++)
            check_register(pos_address(t, f));

      sweep_cycle = 0;
      traffic = TRAFFIC_SWEEP;
      repeat (8) @(posedge clk);
      traffic = TRAFFIC_OFF;
      repeat (12) @(posedge clk);
      if (step % 4 == 3)
        note($sformatf("fields: sweep step %0d of %0d done", step + 1, steps));
    end
    records = model.valid_records - records;
    unknown = model.unchecked_fields - unknown;
    note($sformatf("fields: sweep checked %0d valid records", records));
    if (unknown > 0)
      fail($sformatf("fields: %0d sweep records read unwritten data", unknown));
    if (records < steps * NUM_TABLES * 2)
      fail($sformatf("fields: sweep gave %0d valid records, expected at least %0d", records, steps * NUM_TABLES * 2));
  endtask

  // Move every table over every bus with all its field bits high, so that each table
  // drives a one into every bit of every bus. Tables t and t + 8 share a bus and hit
  // on alternate cycles.
  task automatic sweep_buses();
    longint records;

    // Give every field a length of 0 and a base of all ones
    for (int t = 0; t < NUM_TABLES; t++)
      for (int f = 0; f < NUM_FIELDS; f++) begin
        write_register(pos_address(t, f), 32'($urandom_range(63, 0)));
        write_register(base_address(t, f), (32'h1 << field_width(f)) - 1);
      end
    for (int p = 0; p < B; p++) begin
      pair_table[p][0] = p;
      pair_table[p][1] = p + B;
    end
    note("fields: sweep of every table over every bus");

    // Rotate the buses and look up the sweep row. The tables stay enabled while their
    // buses move, because the hits have drained.
    records = model.valid_records;
    for (int turn = 0; turn < B; turn++) begin
      for (int t = 0; t < NUM_TABLES; t++)
        write_register(table_bus_address(t), 32'h100 | ((t + turn) % B));
      sweep_cycle = 0;
      traffic = TRAFFIC_SWEEP;
      repeat (8) @(posedge clk);
      traffic = TRAFFIC_OFF;
      repeat (12) @(posedge clk);
    end
    records = model.valid_records - records;
    note($sformatf("fields: bus sweep checked %0d valid records", records));
    if (records < B * NUM_TABLES * 3)
      fail($sformatf("fields: bus sweep gave %0d valid records, expected at least %0d", records, B * NUM_TABLES * 3));
  endtask

  // ---------------------------------------------------------------------
  // Run: ranges, collisions and bus selects
  // ---------------------------------------------------------------------

  task automatic run_ranges();
    logic [31:0] data;
    int map [NUM_SLOTS];
    set_pools(3);
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    set_slot_map(map);

    // Point table 0 at macro 4 from rank 8 on (8-bit entries, MACRO_BASE 3)
    bench_ctrl[0] = (3 << 8) | (0 << 4);
    write_register(ctrl_address(0), bench_ctrl[0]);
    write_register(slots_address(0), (15 << 8) | 0);
    write_register(owner_address(3), 32'h100 | 0);
    // Disable the owner of the macro of table 1
    bench_ctrl[1] = (1 << 8) | (3 << 4);
    write_register(ctrl_address(1), bench_ctrl[1]);
    write_register(slots_address(1), (5 << 8) | 2);
    write_register(owner_address(1), 32'h000 | 1);
    // Let the owner of the macro of table 2 name table 3
    bench_ctrl[2] = (2 << 8) | (1 << 4);
    write_register(ctrl_address(2), bench_ctrl[2]);
    write_register(slots_address(2), (9 << 8) | 4);
    write_register(owner_address(2), 32'h100 | 3);
    // Give table 3 macro 2 and FIRST above LAST
    bench_ctrl[3] = (2 << 8) | (2 << 4);
    write_register(ctrl_address(3), bench_ctrl[3]);
    write_register(slots_address(3), (3 << 8) | 7);
    for (int t = 0; t < 4; t++) begin
      write_register(table_bus_address(t), 32'h100 | t);
      set_fields(t, 0);
    end

    // Share bus 4 and slots between tables 4 and 5, give table 6 bus 9 and table 7 no bus
    for (int t = 4; t < 8; t++) begin
      bench_ctrl[t] = ((t - 4) << 8) | (2 << 4);
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(owner_address(t), 32'h100 | (t - 4));
      set_fields(t, 0);
    end
    write_register(slots_address(4), (9 << 8) | 6);
    write_register(slots_address(5), (7 << 8) | 4);
    write_register(slots_address(6), (15 << 8) | 0);
    write_register(slots_address(7), (3 << 8) | 0);
    write_register(table_bus_address(4), 32'h104);
    write_register(table_bus_address(5), 32'h104);
    write_register(table_bus_address(6), 32'h109);
    write_register(table_bus_address(7), 32'h005);

    // Overlap the ranges of group 2, with table 10 on bus 15
    for (int t = 8; t < 12; t++) begin
      bench_ctrl[t] = ((t - 8) << 8) | (3 << 4);
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(owner_address(t), 32'h100 | (t - 8));
      write_register(slots_address(t), ((t - 8 + 6) << 8) | (t - 8));
      set_fields(t, 0);
    end
    write_register(table_bus_address(8), 32'h106);
    write_register(table_bus_address(9), 32'h107);
    write_register(table_bus_address(10), 32'h10F);
    write_register(table_bus_address(11), 32'h108);

    write_reachable_rows(6);
    for (int t = 0; t < 12; t++)
      enable_table(t, 1);
    for (int b = 0; b < NUM_BLOCKS; b++)
      block_rate[b] = 30;
    traffic = TRAFFIC_RANDOM;
    note("ranges: out-of-range, collision and bus-select tables running");
    repeat (800) @(posedge clk);

    // Read the flags while traffic runs
    read_register(status_address(0), data);
    if (data[0] != 1)
      fail("ranges: table 0 RANGE_ERROR not set by macro 4");
    read_register(status_address(1), data);
    if (data[0] != 1)
      fail("ranges: table 1 RANGE_ERROR not set by a disabled owner");
    read_register(status_address(2), data);
    if (data[0] != 1)
      fail("ranges: table 2 RANGE_ERROR not set by an owner naming another table");
    read_register(status_address(3), data);
    if (data[0] != 0)
      fail("ranges: table 3 with FIRST above LAST set RANGE_ERROR");
    read_register(BUS_COLLISION, data);
    if (data[4] != 1)
      fail("ranges: BUS_COLLISION bit 4 not set");

    // Write zero, which leaves the flags set
    write_register(status_address(0), 0);
    check_register(status_address(0));
    write_register(BUS_COLLISION, 0);
    check_register(BUS_COLLISION);

    // Clear the flags with traffic stopped
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      write_register(status_address(t), 1);
      read_register(status_address(t), data);
      if (data != 0)
        fail($sformatf("ranges: table %0d RANGE_ERROR not cleared", t));
    end
    write_register(BUS_COLLISION, 32'hFF);
    read_register(BUS_COLLISION, data);
    if (data != 0)
      fail("ranges: BUS_COLLISION not cleared");

    // Clear them while errors keep coming
    traffic = TRAFFIC_RANDOM;
    repeat (200) @(posedge clk);
    write_register(status_address(0), 1);
    check_register(status_address(0));
    write_register(BUS_COLLISION, 32'h10);
    check_register(BUS_COLLISION);

    // Change the slot map with the tables disabled
    traffic = TRAFFIC_OFF;
    disable_all();
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = 15 - s;
    map[3] = 9;
    map[4] = 9;
    set_slot_map(map);
    write_reachable_rows(4);
    for (int t = 0; t < 12; t++)
      enable_table(t, 1);
    traffic = TRAFFIC_RANDOM;
    repeat (800) @(posedge clk);
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
    for (int t = 0; t < 12; t++)
      check_register(status_address(t));
    check_register(BUS_COLLISION);

    run_priority();
    note($sformatf("ranges: %0d valid records checked", model.valid_records));
  endtask

  // One table per group owns the four macros of its group with 64-bit entries, so
  // the winning rank selects the macro, and every block carries one index, so each
  // macro needs a single row
  task automatic run_priority();
    int map [NUM_SLOTS];
    int index;
    int row;
    int first;
    int t;
    traffic = TRAFFIC_OFF;
    disable_all();
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    map.shuffle();
    set_slot_map(map);
    index = $urandom_range(511, 0);
    row = index >> 1;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      index_pool[b].delete();
      index_pool[b].push_back(index);
      block_rate[b] = $urandom_range(45, 15);
    end
    for (int m = 0; m < NUM_MACROS; m++)
      if (!model.memory_known[m][row])
        write_word(m, row, next_word(m));

    // Rotate the enabled table of each group, each on its own bus
    for (int phase = 0; phase < TABLES_PER_GROUP; phase++) begin
      traffic = TRAFFIC_OFF;
      disable_all();
      for (int g = 0; g < NUM_GROUPS; g++) begin
        t = g * TABLES_PER_GROUP + (g + phase) % TABLES_PER_GROUP;
        for (int m = 0; m < MACROS_PER_GROUP; m++)
          write_register(owner_address(g * MACROS_PER_GROUP + m), 32'h100 | (t % TABLES_PER_GROUP));
        bench_ctrl[t] = 3 << 4;
        write_register(table_bus_address(t), 32'h100 | g);
        for (int f = 0; f < NUM_FIELDS; f++)
          write_register(pos_address(t, f), {5'd31, 2'b00, 6'($urandom_range(63, 0))});
      end

      // Step FIRST by three, so that every slot wins at a rank of 0 to 3 once. The
      // tables stay enabled while their ranges move, because the hits have drained.
      for (int step = 0; step < 5; step++) begin
        traffic = TRAFFIC_OFF;
        repeat (12) @(posedge clk);
        first = 3 * step;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          t = g * TABLES_PER_GROUP + (g + phase) % TABLES_PER_GROUP;
          write_register(slots_address(t), ($urandom_range(15, first + 3) << 8) | first);
          if (step == 0)
            enable_table(t, 1);
        end
        traffic = TRAFFIC_RANDOM;
        repeat (180) @(posedge clk);
      end
      traffic = TRAFFIC_OFF;
      for (int g = 0; g < NUM_GROUPS; g++)
        enable_table(g * TABLES_PER_GROUP + (g + phase) % TABLES_PER_GROUP, 0);
    end
    repeat (16) @(posedge clk);
    for (int i = 0; i < NUM_TABLES; i++)
      check_register(status_address(i));
    note("ranges: priority phases over every table done");
  endtask

  // ---------------------------------------------------------------------
  // Run: indirection access under load
  // ---------------------------------------------------------------------

  // Group 0 tables 0 to 3 own macros 0 to 3 with 64-bit entries over one slot each
  task automatic configure_access();
    int map [NUM_SLOTS];
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    set_slot_map(map);
    for (int t = 0; t < 4; t++) begin
      bench_ctrl[t] = (t << 8) | (3 << 4);
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(slots_address(t), (t << 8) | t);
      write_register(owner_address(t), 32'h100 | t);
      write_register(table_bus_address(t), 32'h100 | t);
      set_fields(t, 0);
    end
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      index_pool[b].delete();
      block_rate[b] = 0;
    end
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++)
        index_pool[t].push_back(2 * (8 * t + i) + $urandom_range(1, 0));
    write_reachable_rows(16);
    for (int t = 0; t < 4; t++)
      enable_table(t, 1);
  endtask

  // Each table owns the macro of its own number and reads it in every cycle in turn
  task automatic access_every_macro();
    logic [127:0] word;
    logic [31:0] data;
    int map [NUM_SLOTS];
    int row;
    traffic = TRAFFIC_OFF;
    disable_all();
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    set_slot_map(map);
    for (int t = 0; t < NUM_TABLES; t++) begin
      bench_ctrl[t] = ((t % MACROS_PER_GROUP) << 8) | (3 << 4);
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(slots_address(t), (t << 8) | t);
      write_register(owner_address(t), 32'h100 | (t % TABLES_PER_GROUP));
      write_register(table_bus_address(t), 32'h100 | (t % B));
      index_pool[t].delete();
      index_pool[t].push_back(2 * $urandom_range(255, 0) + 1);
      block_rate[t] = 0;
    end
    traffic = TRAFFIC_RANDOM;
    for (int m = 0; m < NUM_MACROS; m++) begin
      row = index_pool[m][0] >> 1;
      if (!model.memory_known[m][row])
        write_word(m, row, next_word(m));
      block_rate[m] = 100;
      enable_table(m, 1);
      write_word(m, row, next_word(m));
      read_register(cmd_address(m), data);
      if (data[31] != 1)
        fail($sformatf("access: macro %0d write not pending under sustained hits", m));
      write_expect(data_address(m, $urandom_range(3, 0)), $urandom(), 1);
      enable_table(m, 0);
      block_rate[m] = 0;
      wait_access(m, 10);
      read_word(m, row, word);
    end
    traffic = TRAFFIC_OFF;
    note("access: every macro kept a pending write under sustained hits and completed it");
  endtask

  int sweep_base_row;

  // Write one row of every macro, then the eight rows that differ from it in one bit,
  // and read the first row back. ACC_DATA then holds another word in every part, so
  // the read must load all four parts from the macro.
  task automatic sweep_rows();
    logic [127:0] word;
    logic [127:0] other;
    traffic = TRAFFIC_OFF;
    disable_all();

    // Read a register of each group back to back, in both orders
    for (int g = 0; g < NUM_GROUPS; g++)
      write_register(base_address(g * TABLES_PER_GROUP + 2, 0), 32'($urandom_range(21'h1F_FFFF, 1)));
    for (int i = 0; i < 2 * NUM_GROUPS; i++)
      check_register(base_address((i < NUM_GROUPS ? i : 2 * NUM_GROUPS - 1 - i) * TABLES_PER_GROUP + 2, 0));

    sweep_base_row = $urandom_range(RAM_ROWS - 1, 0);
    for (int m = 0; m < NUM_MACROS; m++) begin
      write_word(m, sweep_base_row, next_word(m));
      other = ~model.acc_data[m] ^ {$urandom(), $urandom(), $urandom(), $urandom()};
      for (int i = 0; i < 4; i++)
        if (other[32*i +: 32] == model.acc_data[m][32*i +: 32])
          other[32*i +: 32] = ~other[32*i +: 32];
      for (int row_bit = 0; row_bit < 8; row_bit++)
        write_word(m, sweep_base_row ^ (1 << row_bit), other);
      read_word(m, sweep_base_row, word);
    end
    note($sformatf("access: row %0d and its neighbours written and read back on every macro", sweep_base_row));
  endtask

  // Rotate the slot map through every block for every slot, and put all tables on one
  // bus after another. Table t owns slot t and macro t, and block b carries an index
  // whose entry bit is the parity of b, so a slot that takes the index of another block
  // reads the other entry of the row.
  task automatic sweep_crossbar();
    int map [NUM_SLOTS];
    logic [31:0] data;
    longint records;
    traffic = TRAFFIC_OFF;
    records = model.valid_records;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      index_pool[b].delete();
      index_pool[b].push_back(2 * sweep_base_row + $countones(b) % 2);
    end
    for (int t = 0; t < NUM_TABLES; t++) begin
      write_register(pos_address(t, 0), {5'd21, 2'b00, 6'($urandom_range(43, 0))});
      enable_table(t, 1);
    end
    write_register(BUS_COLLISION, 32'hFF);
    traffic = TRAFFIC_PATTERN;

    for (int round = 0; round < NUM_SLOTS; round++) begin
      // Move every slot on by one, and every table to the next bus
      drain_patterns();
      for (int s = 0; s < NUM_SLOTS; s++)
        map[s] = (s + round) % NUM_BLOCKS;
      set_slot_map(map);
      if (round < B)
        for (int t = 0; t < NUM_TABLES; t++)
          write_register(table_bus_address(t), 32'h100 | round);

      // Hit one block at a time
      for (int b = 0; b < NUM_BLOCKS; b++)
        for (int t = 0; t < NUM_TABLES; t++)
          if (map[t] == b)
            pattern_queue.push_back(NUM_TABLES'(1) << t);
      if (round >= B)
        continue;

      // Check that no collision was flagged, then meet every pair of tables on the bus
      drain_patterns();
      read_register(BUS_COLLISION, data);
      if (data != 0)
        fail($sformatf("access: BUS_COLLISION %08h without two records on one bus", data));
      for (int lower = 0; lower < NUM_TABLES; lower++)
        for (int upper = lower + 1; upper < NUM_TABLES; upper++)
          pattern_queue.push_back((NUM_TABLES'(1) << lower) | (NUM_TABLES'(1) << upper));
      drain_patterns();
      read_register(BUS_COLLISION, data);
      if (data != 32'(1) << round)
        fail($sformatf("access: BUS_COLLISION %08h, expected only bus %0d", data, round));
      write_register(BUS_COLLISION, 32'hFF);
    end

    // Look up the eight neighbour rows, one table at a time
    for (int row_bit = 0; row_bit < 8; row_bit++) begin
      while (pattern_queue.size() > 0)
        @(posedge clk);
      for (int b = 0; b < NUM_BLOCKS; b++)
        index_pool[b][0] = 2 * (sweep_base_row ^ (1 << row_bit)) + $countones(b) % 2;
      for (int t = 0; t < NUM_TABLES; t++)
        pattern_queue.push_back(NUM_TABLES'(1) << t);
    end
    drain_patterns();
    traffic = TRAFFIC_OFF;
    disable_all();
    records = model.valid_records - records;
    if (records < (NUM_SLOTS + 8) * NUM_TABLES + B * NUM_TABLES * (NUM_TABLES - 1) / 2)
      fail($sformatf("access: crossbar and bus sweep gave only %0d valid records", records));
    note($sformatf("access: every slot took every block and every pair of tables met on every bus, %0d valid records",
                   records));
  endtask

  task automatic run_access();
    logic [127:0] word;
    logic [127:0] pending_word;
    logic [31:0] data;
    int busy_row;
    configure_access();

    // Hit macro 0 in every cycle and macro 1 in about half of them
    block_rate[0] = 100;
    block_rate[1] = 50;
    block_rate[2] = 5;
    traffic = TRAFFIC_RANDOM;
    repeat (40) @(posedge clk);

    // Leave a write to the busy macro pending
    busy_row = index_pool[0][1] >> 1;
    pending_word = random_word();
    write_word(0, busy_row, pending_word);
    read_register(cmd_address(0), data);
    if (data[31] != 1)
      fail("access: write to a macro read in every cycle did not stay pending");
    note("access: macro 0 write pending under sustained hits");

    // Complete accesses to the other macros meanwhile
    for (int m = 1; m < 4; m++) begin
      write_word(m, 200 + m, next_word(m));
      wait_access(m, 20);
      read_word(m, 200 + m, word);
    end
    write_word(4, 17, random_word());
    wait_access(4, 20);
    note("access: macros 1 to 4 wrote and read while macro 0 stayed busy");

    // Check that writes to the access registers of the busy macro are refused
    write_expect(data_address(0, 0), 32'hDEAD_BEEF, 1);
    write_expect(data_address(0, 3), 32'h0BAD_F00D, 1);
    write_expect(row_address(0), 32'h55, 1);
    write_expect(cmd_address(0), 0, 1);
    for (int i = 0; i < 4; i++)
      check_register(data_address(0, i));
    check_register(row_address(0));
    read_register(cmd_address(0), data);
    if (data != 32'h8000_0001)
      fail($sformatf("access: ACC_CMD of the busy macro reads %08h", data));

    // Keep the old word for lookups, then disable the owner to let the write through
    repeat (100) @(posedge clk);
    enable_table(0, 0);
    wait_access(0, 10);
    read_word(0, busy_row, word);
    if (word != pending_word)
      fail("access: pending word changed while the macro was busy");
    enable_table(0, 1);
    repeat (60) @(posedge clk);
    note("access: pending write completed after the owner was disabled");

    // Clear MACRO_OWNER.EN to make idle cycles
    write_word(0, index_pool[0][2] >> 1, random_word());
    read_register(cmd_address(0), data);
    if (data[31] != 1)
      fail("access: second write did not stay pending");
    write_register(owner_address(0), 32'h000);
    wait_access(0, 10);
    write_register(owner_address(0), 32'h100);

    // Hold a read pending under load
    write_register(row_address(0), index_pool[0][0] >> 1);
    write_register(cmd_address(0), 0);
    read_register(cmd_address(0), data);
    if (data[31] != 1)
      fail("access: read of a busy macro did not stay pending");
    enable_table(0, 0);
    wait_access(0, 10);
    for (int i = 0; i < 4; i++)
      check_register(data_address(0, i));
    enable_table(0, 1);

    // Write under partial load, to be seen by later lookups only
    block_rate[1] = 60;
    for (int i = 0; i < 4; i++) begin
      write_word(1, index_pool[1][i % 4] >> 1, random_word());
      repeat ($urandom_range(80, 20)) @(posedge clk);
      wait_access(1, 20);
      repeat (30) @(posedge clk);
    end
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
    access_every_macro();
    sweep_rows();
    sweep_crossbar();
    note($sformatf("access: %0d valid records checked", model.valid_records));
  endtask

  // ---------------------------------------------------------------------
  // Run: core reset
  // ---------------------------------------------------------------------

  // Table 8 in group 2 on bus 0, reading macro 8 in most cycles
  task automatic configure_reset_table();
    bench_ctrl[8] = (0 << 8) | (3 << 4);
    write_register(ctrl_address(8), bench_ctrl[8]);
    write_register(slots_address(8), (9 << 8) | 8);
    write_register(owner_address(8), 32'h100);
    write_register(table_bus_address(8), 32'h100);
    write_register(pos_address(8, 0), {5'd21, 2'b00, 6'd3});
    write_register(base_address(8, 4), 32'h1A5);
    enable_table(8, 1);
  endtask

  task automatic start_reset_traffic();
    int map [NUM_SLOTS];
    for (int s = 0; s < NUM_SLOTS; s++)
      map[s] = s;
    slot_block = map;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      index_pool[b].delete();
      block_rate[b] = 40;
    end
    for (int i = 0; i < 4; i++) begin
      index_pool[8].push_back(2 * i + 64);
      index_pool[9].push_back(2 * i + 65);
    end
    traffic = TRAFFIC_RANDOM;
  endtask

  // Wait for a given phase after a pclk edge
  task automatic align_pclk(input longint offset);
    @(posedge pclk);
    #(offset);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [127:0] word;
    longint offset;
    bit error;
    int table_number;
    start_reset_traffic();
    for (int r = 0; r < 4; r++)
      write_word(8, 32 + r, random_word());
    configure_reset_table();
    repeat (300) @(posedge clk);

    // Reset for 40 cycles with a table enabled (R5), then expect no record until it is set up again
    align_pclk($urandom_range(9999, 0));
    note("core reset: 40 cycles with table 8 enabled");
    core_reset(40 * clk_period + $urandom_range(800, 0));
    write_register(ctrl_address(8), bench_ctrl[8]);
    check_register(ctrl_address(8));
    repeat (6) @(posedge pclk);
    check_register(ctrl_address(8));
    check_register(table_bus_address(8));
    check_register(slots_address(8));
    check_register(owner_address(8));
    check_register(SLOT_MAP0);
    check_register(cmd_address(8));
    repeat (400) @(posedge clk);
    note("core reset: no record after the reset, setting the table up again");
    configure_reset_table();
    repeat (300) @(posedge clk);
    for (int r = 0; r < 4; r++)
      read_word(8, 32 + r, word);

    // Pulse a minimum-width reset at several phases of a register write (R6)
    for (int i = 0; i < 9; i++) begin
      table_number = 12 + (i % 4);
      value = 32'($urandom_range(16'hFFFF, 1)) & 32'h0F0F;
      offset = (i - 2) * 9_000 + $urandom_range(4000, 0);
      @(posedge pclk);
      fork
        begin
          if (offset < 0)
            #(-offset);
          apb_access(1, slots_address(table_number), value, data, error);
        end
        begin
          if (offset > 0)
            #(offset);
          core_reset(4 * clk_period + 100);
        end
      join
      note($sformatf("core reset: pulse %0d ns into a write of TABLE_SLOTS[%0d], %s", offset / 1000,
                     table_number, error ? "PSLVERR" : "OKAY"));
      // Access right after the reset, then read the written register
      align_pclk(100);
      check_register(slots_address(table_number));
      repeat (5) @(posedge pclk);
      check_register(slots_address(table_number));
      configure_reset_table();
      repeat (60) @(posedge clk);
    end

    // Pulse it during an indirection command (R6)
    for (int i = 0; i < 6; i++) begin
      write_register(row_address(8), 40 + i);
      for (int part = 0; part < 4; part++)
        write_register(data_address(8, part), $urandom());
      offset = (i - 1) * 10_000 + $urandom_range(5000, 0);
      @(posedge pclk);
      fork
        begin
          if (offset < 0)
            #(-offset);
          apb_access(1, cmd_address(8), 1, data, error);
        end
        begin
          if (offset > 0)
            #(offset);
          core_reset(4 * clk_period + 100);
        end
      join
      note($sformatf("core reset: pulse %0d ns into an indirection write, %s", offset / 1000,
                     error ? "PSLVERR" : "OKAY"));
      align_pclk(50);
      check_register(cmd_address(8));
      repeat (5) @(posedge pclk);
      wait_access(8, 20);
      check_register(row_address(8));
      read_word(8, 40 + i, word);
      read_word(8, 0, word);
      configure_reset_table();
      repeat (40) @(posedge clk);
    end

    // Reset for 7 cycles, which pclk may miss, and raise a write just after it
    for (int i = 0; i < 6; i++) begin
      table_number = 12 + (i % 4);
      value = 32'($urandom_range(16'hFFFF, 1)) & 32'h0F0F;
      align_pclk(10_000 - 7 * clk_period - 300 - $urandom_range(2500, 0));
      core_reset(7 * clk_period);
      apb_access(1, slots_address(table_number), value, data, error);
      note($sformatf("core reset: write raised after a 7-cycle reset, %s", error ? "PSLVERR" : "OKAY"));
      check_register(slots_address(table_number));
      check_register(ctrl_address(8));
      configure_reset_table();
      repeat (30) @(posedge clk);
    end

    // Transfer while the pclk side surely sees a long core reset
    fork
      core_reset(200_000);
      begin
        #(40_000);
        repeat (3) begin
          apb_access(1, ctrl_address(8), 32'h31, data, error);
          apb_access(0, ctrl_address(8), 0, data, error);
        end
      end
    join
    repeat (6) @(posedge pclk);
    check_register(ctrl_address(8));

    // Raise a write just after the clk side has entered a reset that outlasts the
    // request's arrival, so the request is still high at reset exit and must be
    // refused (R8). The request rises at the second pclk edge after the setup phase.
    for (int i = 0; i < 4; i++) begin
      table_number = 12 + i;
      value = 32'($urandom_range(16'hFFFF, 1)) & 32'h0F0F;
      configure_reset_table();
      @(posedge pclk);
      fork
        apb_access(1, slots_address(table_number), value, data, error);
        begin
          #(2 * pclk_period - 2 * clk_period - i * 300);
          core_reset(10 * clk_period);
        end
      join
      note($sformatf("core reset: write raised %0d ps into a reset, %s", 2 * clk_period + i * 300,
                     error ? "PSLVERR" : "OKAY"));
      check_register(slots_address(table_number));
      repeat (30) @(posedge clk);
    end

    // Hold the reset with a write under way
    core_held_under_way(4);
    configure_reset_table();
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Run: APB reset
  // ---------------------------------------------------------------------

  task automatic run_apb_reset();
    logic [127:0] word;
    logic [31:0] data;
    bit error;
    int cycles;
    int refused;
    bit cut;
    start_reset_traffic();
    for (int r = 0; r < 4; r++)
      write_word(8, 32 + r, random_word());
    configure_reset_table();
    write_register(SENS_CTRL, 32'h51);
    repeat (80) @(posedge pclk);
    check_register(SENS_DATA);

    for (int i = 0; i < 4; i++) begin
      // Reset APB in the middle of a core write
      @(posedge pclk);
      fork
        write_register(slots_address(12 + i), 32'h0A03 + i);
        begin
          #(15_000 + i * 10_000 + $urandom_range(4000, 0));
          apb_reset(5 * pclk_period + $urandom_range(3000, 0));
        end
      join
      if (!last_aborted)
        note("apb reset: the write completed before the reset");

      // Start a transfer whose setup edge is k, the first edge that sees presetn high
      apb_access(0, i % 2 ? SENS_CTRL : slots_address(12 + i), 0, data, error);
      cycles = last_cycles;
      if (cycles < 4)
        fail($sformatf("apb reset: first transfer completed after %0d cycles, before edge k+3", cycles));
      if (i % 2 == 1 && (metastable ? last_end_time > last_answer_limit : cycles > 4))
        fail($sformatf("apb reset: first sensor transfer took %0d cycles", cycles));
      note($sformatf("apb reset %0d: first transfer completed %0d cycles after its setup edge", i, cycles - 1));

      // Check for a repeated or spurious request
      check_register(slots_address(12 + i));
      write_register(slots_address(12 + i), 32'h0E01);
      check_register(slots_address(12 + i));
      repeat (20) @(posedge pclk);
      check_register(slots_address(12 + i));
      check_register(ctrl_address(8));

      // Check that the sensor was turned off and cleared
      check_register(SENS_CTRL);
      read_register(SENS_DATA, data);
      if (data != 0)
        fail($sformatf("apb reset: SENS_DATA reads %08h after the reset", data));
      repeat (100) @(posedge pclk);
      read_register(SENS_DATA, data);
      if (data[31])
        fail("apb reset: the sensor still delivers samples after SENS_CTRL was cleared");
      write_register(SENS_CTRL, 32'h31 + (i << 4));
      repeat (60) @(posedge pclk);
      check_register(SENS_DATA);
    end

    // Reset APB during an indirection command
    write_register(row_address(8), 50);
    for (int part = 0; part < 4; part++)
      write_register(data_address(8, part), $urandom());
    @(posedge pclk);
    fork
      write_register(cmd_address(8), 1);
      begin
        #(25_000);
        apb_reset(4 * pclk_period);
      end
    join
    @(posedge pclk);
    check_register(cmd_address(8));
    wait_access(8, 20);
    read_word(8, 50, word);
    read_word(8, 0, word);

    // Reset APB after the edge that takes a core write's address and before the edge
    // that raises its request, and move the bus to a register of a disabled table. The
    // request must carry the held address, so that register keeps its value.
    for (int i = 0; i < 3; i++) begin
      read_register(base_address(9 + i, 1), data);
      @(posedge pclk);
      fork
        write_register(slots_address(12 + i), 32'h0B04 + i);
        begin
          #(pclk_period + 3_000 + i * 2_000);
          apb_reset_to(5 * pclk_period, base_address(9 + i, 1), ~data);
        end
      join
      if (!last_aborted)
        fail("apb reset: a core write completed across a reset in its access phase");
      repeat (4) @(posedge pclk);
      check_register(base_address(9 + i, 1));
      check_register(slots_address(12 + i));
      note($sformatf("apb reset: bus moved to FIELD_BASE[%0d][1] after a core write's setup edge", 9 + i));
    end

    // Cut core writes around their request's rise with a reset of the minimum width, and
    // start a transfer at edge k. A refusal is allowed and counted.
    refused = refusals;
    for (int i = 0; i < 8; i++) begin
      @(posedge pclk);
      fork
        write_register(slots_address(12 + i % 4), 32'h0C00 + i);
        begin
          #(pclk_period + i * 2_500 + $urandom_range(2000, 0));
          apb_reset(4 * pclk_period);
        end
      join
      cut = last_aborted;
      // A metastable run keeps the bound of the cut, and a write that completed leaves no request
      if (!metastable)
        refuse_until = $time + 8 * pclk_period;
      cycles = refusals;
      apb_access(0, i % 2 ? SENS_CTRL : slots_address(12 + i % 4), 0, data, error);
      note($sformatf("apb reset: minimum reset %0s the write, first transfer %0s after %0d cycles",
                     cut ? "cut" : "after", refusals > cycles ? "refused" : "completed", last_cycles - 1));
      check_register(slots_address(12 + i % 4));
    end
    note($sformatf("apb reset: %0d of 8 first transfers after a minimum reset refused", refusals - refused));
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Run: sensor reset
  // ---------------------------------------------------------------------

  task automatic run_sensor_reset();
    logic [31:0] data;
    bit error;
    start_reset_traffic();
    configure_reset_table();
    for (int i = 0; i < 5; i++) begin
      write_register(SENS_CTRL, 32'h51 - (i << 4));
      repeat (50 + $urandom_range(20, 0)) @(posedge pclk);
      check_register(SENS_DATA);
      repeat (25 + $urandom_range(10, 0)) @(posedge pclk);

      // Reset the sensor mid-conversion, reading while it lasts
      #($urandom_range(9999, 0));
      fork
        sens_reset(6 * sens_period + $urandom_range(3000, 0));
        begin
          repeat (4) begin
            apb_access(0, SENS_DATA, 0, data, error);
            apb_access(0, SENS_CTRL, 0, data, error);
          end
        end
      join

      // Access right after it, then check the cleared state
      @(posedge pclk);
      apb_access(0, SENS_DATA, 0, data, error);
      repeat (4) @(posedge pclk);
      check_register(SENS_CTRL);
      read_register(SENS_DATA, data);
      if (data != 0)
        fail($sformatf("sensor reset: SENS_DATA reads %08h after the reset", data));
      repeat (100) @(posedge pclk);
      read_register(SENS_DATA, data);
      if (data[31])
        fail("sensor reset: the monitor turned itself back on");
      check_register(SENS_CTRL);
      note($sformatf("sensor reset %0d: monitor stayed off", i));
    end
    write_register(SENS_CTRL, 32'h71);
    repeat (60) @(posedge pclk);
    read_register(SENS_DATA, data);
    if (!data[31])
      fail("sensor reset: no sample after enabling again");

    // Write SENS_CTRL at a sweep of pclk edges and phases after the end of a sensor reset
    for (int i = 0; i < 40; i++)
      write_after_sensor_reset(i);
    traffic = TRAFFIC_OFF;
  endtask

  // Reset the sensor with no control update under way, then write SENS_CTRL a number of
  // pclk edges after sens_rst_n rises. The handshake is idle, so the write waits for
  // nothing: it completes in its second access cycle, with PSLVERR while the pclk side
  // still sees the reset, and the monitor takes the controls of a write that is accepted.
  task automatic write_after_sensor_reset(input int attempt);
    logic [31:0] data;
    bit error;
    int channel;
    int polls;
    channel = (attempt * 3 + 1) % 8;

    // Let the previous update's handshake return to idle, at most 4 synchronizers of
    // 3 cycles after its write completed
    repeat (12) @(posedge pclk);
    sens_reset(4 * sens_period + (attempt % 4) * sens_period / 4 + $urandom_range(999, 0));
    repeat (attempt / 4) @(posedge pclk);
    apb_access(1, SENS_CTRL, 32'h1 | (channel << 4), data, error);
    if (last_cycles != 3)
      fail($sformatf("sensor reset: SENS_CTRL write %0d pclk edges after sens_rst_n rose took %0d cycles, expected 3",
                     attempt / 4, last_cycles));
    // A write that the pclk side took before it saw the reset is cleared with SENS_CTRL,
    // which the sensor model has recorded
    if (error || sensor.control != {3'(channel), 3'b000, 1'b1})
      return;

    // Poll for a sample of the new channel
    polls = 0;
    do begin
      repeat (3) @(posedge pclk);
      read_register(SENS_DATA, data);
      polls++;
    end while (!(data[31] && data[18:16] == 3'(channel)) && polls < 20);
    if (polls >= 20)
      fail($sformatf("sensor reset: no sample of channel %0d after a SENS_CTRL write %0d pclk edges after sens_rst_n rose",
                     channel, attempt / 4));
  endtask

  // ---------------------------------------------------------------------
  // Run: sensor channel changes
  // ---------------------------------------------------------------------

  task automatic run_sensor();
    logic [31:0] data;
    int pairs [8][2] = '{'{1, 6}, '{6, 1}, '{2, 5}, '{5, 2}, '{3, 4}, '{4, 3}, '{0, 7}, '{7, 0}};
    int first_cycles;
    int second_cycles;
    int polls;
    int missing;
    missing = 0;
    write_register(SENS_CTRL, 32'h11);
    repeat (40) @(posedge pclk);

    // Write controls back to back at a sweep of phases
    for (int i = 0; i < 40; i++) begin
      write_register(SENS_CTRL, 32'h1 | (pairs[i % 8][0] << 4));
      first_cycles = last_cycles;
      write_register(SENS_CTRL, 32'h1 | (pairs[i % 8][1] << 4));
      second_cycles = last_cycles;
      if (first_cycles != 3)
        fail($sformatf("sensor: control write after a quiet period took %0d cycles", first_cycles));
      if (second_cycles < 4)
        fail($sformatf("sensor: second control write did not wait (%0d cycles)", second_cycles));
      polls = 0;
      do begin
        repeat (3) @(posedge pclk);
        read_register(SENS_DATA, data);
        polls++;
      end while (!(data[31] && data[18:16] == 3'(pairs[i % 8][1])) && polls < 20);
      if (polls >= 20)
        missing++;
      repeat ($urandom_range(7, 0)) @(posedge pclk);
    end
    if (missing > 0)
      fail($sformatf("sensor: %0d channel changes gave no sample of the new channel", missing));
    note($sformatf("sensor: %0d channel changes swept, readings per channel %p", 40, sensor.channel_seen));

    // Place control writes between two samples, where they must clear VALID
    for (int i = 0; i < 3; i++)
      timed_clear(i);
  endtask

  // Place a control write in the middle of the gap between two samples
  task automatic timed_clear(input int attempt);
    logic [31:0] data;
    longint arrival [$];
    int counts [$];
    longint period;
    longint early;
    longint late;
    longint gap_middle;
    longint low;
    longint high;
    int steps;
    write_register(SENS_CTRL, 32'h21);
    repeat (40) @(posedge pclk);

    // Learn the sample phase by polling back to back
    early = 0;
    while (arrival.size() < 5) begin
      early = $time;
      read_register(SENS_DATA, data);
      if (data[31]) begin
        arrival.push_back($time);
        counts.push_back(data[8:0]);
      end
      if ($time > early + 4_000_000)
        break;
    end
    steps = counts[counts.size() - 1] - counts[0];
    period = (arrival[arrival.size() - 1] - arrival[0]) / (steps > 0 ? steps : 1);
    period = (period < 165 * sens_period / 10) ? 16 * sens_period : 17 * sens_period;
    low = -64'sd1_000_000_000;
    high = 64'sd1_000_000_000;
    foreach (arrival[i]) begin
      if (arrival[i] - (counts[i] - counts[0]) * period - 4 * pclk_period > low)
        low = arrival[i] - (counts[i] - counts[0]) * period - 4 * pclk_period;
      if (arrival[i] - (counts[i] - counts[0]) * period < high)
        high = arrival[i] - (counts[i] - counts[0]) * period;
    end
    gap_middle = high + period / 2;
    while (gap_middle < $time + 2 * period)
      gap_middle += period;
    #(gap_middle - 45_000 - $time);
    @(posedge pclk);
    write_register(SENS_CTRL, 32'h61);
    read_register(SENS_DATA, data);
    note($sformatf("sensor: timed write %0d, sample period %0d ps, phase window %0d ps", attempt, period, high - low));
    if (high - low > period / 3)
      note("sensor: phase window too wide for the timed check, skipped");
    else if (data[31])
      fail($sformatf("sensor: SENS_DATA %08h valid right after a control write between two samples", data));
  endtask

  // ---------------------------------------------------------------------
  // Run: test mode with scan shift off
  // ---------------------------------------------------------------------

  // Reset pins act without their synchronizers, and the rest runs as in functional mode
  task automatic run_test_mode();
    logic [31:0] data;
    logic [127:0] word;
    configure_access();
    block_rate[0] = 60;
    block_rate[1] = 60;
    block_rate[2] = 30;
    block_rate[3] = 30;
    traffic = TRAFFIC_RANDOM;
    write_register(SENS_CTRL, 32'h31);
    repeat (300) @(posedge clk);
    for (int m = 0; m < 4; m++)
      read_word(m, index_pool[m][0] >> 1, word);
    read_register(SENS_DATA, data);
    if (!data[31])
      fail("test mode: no sensor sample");

    // Reset the core with the tables enabled
    align_pclk($urandom_range(9999, 0));
    core_reset(10 * clk_period);
    repeat (6) @(posedge pclk);
    for (int t = 0; t < 4; t++)
      check_register(ctrl_address(t));
    repeat (100) @(posedge clk);
    for (int t = 0; t < 4; t++)
      enable_table(t, 1);
    write_register(owner_address(0), 32'h100);
    write_register(owner_address(1), 32'h101);
    write_register(owner_address(2), 32'h102);
    write_register(owner_address(3), 32'h103);
    for (int t = 0; t < 4; t++) begin
      write_register(table_bus_address(t), 32'h100 | t);
      bench_ctrl[t] = (t << 8) | (3 << 4) | 1;
      write_register(ctrl_address(t), bench_ctrl[t]);
      write_register(slots_address(t), (t << 8) | t);
    end
    repeat (300) @(posedge clk);

    // Reset the sensor, then APB
    sens_reset(5 * sens_period);
    repeat (5) @(posedge pclk);
    check_register(SENS_CTRL);
    apb_reset(5 * pclk_period);
    repeat (3) @(posedge pclk);
    check_register(ctrl_address(0));
    for (int i = 0; i < 3; i++)
      apb_reset_direct(i);
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
    note($sformatf("test mode: %0d valid records checked", model.valid_records));
  endtask

  // Pulse presetn with the sensor on and a core read waiting for its answer. The pin
  // resets the slave directly in test mode, so PREADY stays low from the next edge, the
  // sensor controls clear, and the first transfer after the pulse starts at edge k.
  task automatic apb_reset_direct(input int attempt);
    write_register(SENS_CTRL, 32'h21 + (attempt << 4));
    @(posedge pclk);
    fork
      check_register(ctrl_address(attempt));
      begin
        #(15_000 + attempt * 3_000);
        apb_reset(4 * pclk_period + attempt * 3_000);
      end
    join
    if (!last_aborted)
      fail("test mode: core read completed across the APB reset pulse");
    repeat (8) @(posedge pclk);
    check_register(SENS_CTRL);

    // Start a transfer at the first edge that samples presetn high
    repeat (2) @(posedge pclk);
    #(4_000);
    apb_reset(4 * pclk_period);
    check_register(SENS_CTRL);
    if (last_cycles != 3)
      fail($sformatf("test mode: first transfer after the APB reset took %0d cycles, expected 3", last_cycles));
    note($sformatf("test mode: APB reset pulse %0d acted without its synchronizer", attempt));
  endtask

  // ---------------------------------------------------------------------
  // Run: core clock slower than pclk
  // ---------------------------------------------------------------------

  // The handshakes carry held words and must work at any ratio of the clocks. With
  // clk slower than pclk, an acknowledge that rises before its response word is held
  // shows as wrong read data or a lost PSLVERR.
  task automatic run_slow_core();
    logic [31:0] data;
    logic [127:0] word;
    int t;
    note($sformatf("slow core: clk at %0d ps, core transfers allowed %0d pclk cycles", clk_period, core_cycles_limit));
    repeat (6) @(posedge clk);

    // Run lookups on group 0 while the other groups are accessed
    configure_access();
    for (int b = 0; b < 4; b++)
      block_rate[b] = 50;
    traffic = TRAFFIC_RANDOM;

    // Write and read back registers of every group, the running tables of group 0
    // only read, and refuse unmapped offsets
    for (int round = 0; round < 3; round++)
      for (int g = 0; g < NUM_GROUPS; g++) begin
        t = g * TABLES_PER_GROUP + (g + round + 1) % TABLES_PER_GROUP;
        if (g > 0) begin
          write_register(base_address(t, round), $urandom());
          write_register(pos_address(t, round + 2), $urandom());
        end
        check_register(base_address(t, round));
        check_register(pos_address(t, round + 2));
        check_register(owner_address(g * MACROS_PER_GROUP + round));
        check_register(table_address(t, 'h00C));
        write_expect(table_address(t, 'h02C), 32'hFFFF_FFFF, 1);
        check_register(16'((g + 1) << 12) + 16'h480);
      end
    note("slow core: every group answered reads and refused unmapped offsets");

    // Read back indirection words of every group
    for (int g = 1; g < NUM_GROUPS; g++) begin
      write_word(g * MACROS_PER_GROUP + g, 10 * g, random_word());
      wait_access(g * MACROS_PER_GROUP + g, 20);
      read_word(g * MACROS_PER_GROUP + g, 10 * g, word);
    end
    for (int m = 0; m < 4; m++)
      read_word(m, index_pool[m][0] >> 1, word);

    // Spine registers
    write_register(table_bus_address(5), 32'h103);
    check_register(table_bus_address(5));
    check_register(BLOCK_ID);
    check_register(SLOT_MAP0);
    read_register(BUS_COLLISION, data);
    if (data != 0)
      fail($sformatf("slow core: BUS_COLLISION %08h", data));
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
    note($sformatf("slow core: %0d valid records checked", model.valid_records));
  endtask

  // ---------------------------------------------------------------------
  // Run: APB reset with the core clock slower than pclk
  // ---------------------------------------------------------------------

  // Cut a core write with an APB reset at offsets that step through the whole
  // transfer. The master leaves another register's address and data on the bus
  // in reset, so a write that the clk side takes from the bus after the request
  // has fallen lands in that register, which no transfer ever writes.
  task automatic run_slow_apb_reset();
    logic [15:0] target;
    logic [15:0] decoy;
    logic [31:0] value;
    logic [31:0] decoy_value;
    logic [31:0] read_back;
    logic [31:0] data;
    longint offset;
    string outcome;
    bit cut;
    int steps;
    int cuts;
    int taken;
    int lost;
    int spurious;
    int misanswered;
    int refused;
    steps = 120;
    cuts = 0;
    taken = 0;
    lost = 0;
    spurious = 0;
    misanswered = 0;
    note($sformatf("slow apb reset: clk at %0d ps, %0d resets 2 ns apart", clk_period, steps));

    // Give the bus registers values other than zero, which is the read data that
    // the answer to a group write carries
    for (int t = 4; t < 12; t++) begin
      write_register(table_bus_address(t), 32'h100 | t);
      write_register(base_address(t, 0), $urandom_range(21'h1F_FFFF, 1));
    end

    for (int i = 0; i < steps; i++) begin
      // Pick the written register and the one left on the bus
      target = slots_address(12 + i % 4);
      decoy = (i % 2 == 1) ? table_bus_address(4 + i % 8) : base_address(4 + i % 8, 0);
      value = model.config_read(model.config_old, decode(target)) ^ 32'h0F0F;
      decoy_value = model.config_read(model.config_old, decode(decoy));

      // Start at a random clk phase and reset at the step's offset
      @(posedge clk);
      #($urandom_range(int'(clk_period) - 1, 0));
      @(posedge pclk);
      offset = i * 2_000 + $urandom_range(1999, 0);
      fork
        write_register(target, value);
        begin
          #(offset);
          apb_reset_to(4 * pclk_period + $urandom_range(3000, 0), decoy, ~decoy_value);
        end
      join
      cut = last_aborted;
      cuts += int'(cut);

      // Read the bus register back. Read it again after a wrong value, to tell a write
      // from the bus from a read answered by the cut transfer's acknowledge.
      read_after_cut(decoy, read_back);
      if (read_back != decoy_value) begin
        fail($sformatf("slow apb reset: %04h reads %08h, not %08h, after a reset %0d ps into a write of %04h",
                       decoy, read_back, decoy_value, offset, target));
        read_after_cut(decoy, read_back);
        if (read_back != decoy_value)
          spurious++;
        else
          misanswered++;
      end

      // Read the written register back
      read_register(target, data);
      if (cut && data == value)
        taken++;
      if (!cut && data != value) begin
        lost++;
        fail($sformatf("slow apb reset: completed write of %04h reads %08h, not %08h", target, data, value));
      end
      outcome = cut ? "cut" : "completed";
      if (data != value)
        outcome = {outcome, ", not performed"};
      note($sformatf("slow apb reset: reset %0d ps into the write, write %s", offset, outcome));

      // Restore a changed bus register, so that each step is judged on its own
      if (read_back != decoy_value)
        write_register(decoy, decoy_value);
    end
    note($sformatf("slow apb reset: %0d writes cut, %0d of them performed, %0d completed, %0d of them lost, %0d writes never started, %0d reads answered by a cut write, %0d transfers refused",
                   cuts, taken, steps - cuts, lost, spurious, misanswered, refusals));

    refused = refusals;
    cut_with_both_resets(48);
    note($sformatf("both resets: %0d transfers refused", refusals - refused));
    refused = refusals;
    cut_with_core_held(8);
    note($sformatf("core held in reset: %0d transfers refused", refusals - refused));
    refused = refusals;
    cut_with_clk_stopped(4);
    note($sformatf("clk stopped: %0d transfers refused", refusals - refused));
    refused = refusals;
    reset_after_write(16);
    note($sformatf("reset after a write: %0d transfers refused", refusals - refused));
    core_held_under_way(4);
  endtask

  // Reset APB after a core write has completed, while its acknowledge may still be
  // high, and start a transfer at the first edge that sees presetn high. That transfer
  // must not be answered by the old acknowledge. In the last two steps clk stops when
  // the write completes, and only a sensor transfer is made before it runs again.
  task automatic reset_after_write(input int steps);
    logic [15:0] target;
    logic [15:0] decoy;
    logic [31:0] value;
    logic [31:0] decoy_value;
    logic [31:0] data;
    bit error;
    bit stop;
    longint span;
    int wrong;
    wrong = 0;
    span = 4 * clk_period + 3 * pclk_period;
    note($sformatf("reset after a write: %0d resets within %0d ps of the write", steps, span));
    for (int i = 0; i < steps; i++) begin
      target = slots_address(12 + i % 4);
      decoy = (i % 2 == 1) ? table_bus_address(4 + i % 8) : base_address(4 + i % 8, 0);
      value = model.config_read(model.config_old, decode(target)) ^ 32'h0F0F;
      decoy_value = model.config_read(model.config_old, decode(decoy));
      stop = i >= steps - 2;

      // Complete the write and reset at the step's offset
      repeat (2) @(posedge pclk);
      write_register(target, value);
      if (stop)
        clk_stopped = 1;
      #((stop ? 0 : i * span / steps) + $urandom_range(999, 0));
      apb_reset_to(4 * pclk_period + $urandom_range(1000, 0), decoy, ~decoy_value);

      // Read a sensor register with clk stopped
      if (stop) begin
        apb_access(0, SENS_CTRL, 0, data, error);
        if (error || (metastable ? last_cycles < 4 || last_end_time > last_answer_limit : last_cycles != 4)) begin
          wrong++;
          fail($sformatf("reset after a write: sensor read with clk stopped took %0d cycles, PSLVERR %0d",
                         last_cycles, error));
        end
        restart_clk();
        read_register(target, data);
        if (data != value) begin
          wrong++;
          fail($sformatf("reset after a write: %04h reads %08h, not %08h", target, data, value));
        end
        continue;
      end

      // Read the other register, or write the same one again, from edge k
      if (i % 2 == 0) begin
        read_register(decoy, data);
        if (data != decoy_value) begin
          wrong++;
          fail($sformatf("reset after a write: first read of %04h returns %08h, not %08h", decoy, data,
                         decoy_value));
        end
      end else begin
        value ^= 32'h0101;
        write_register(target, value);
      end
      read_register(target, data);
      if (data != value) begin
        wrong++;
        fail($sformatf("reset after a write: %04h reads %08h, not %08h", target, data, value));
      end
    end
    note($sformatf("reset after a write: %0d transfers answered wrongly", wrong));
  endtask

  // Hold the core in reset from about the rise of a core write's request for 40 pclk
  // cycles. The write either completes before the clk side enters reset, or waits for
  // the reset to end and is answered within 4 clk plus 5 pclk cycles of rst_n rising.
  task automatic core_held_under_way(input int steps);
    logic [15:0] target;
    logic [31:0] value;
    longint fall;
    longint late;
    int waited;
    waited = 0;
    note($sformatf("core held under a write: %0d resets", steps));
    for (int i = 0; i < steps; i++) begin
      target = slots_address(12 + i % 4);
      value = 32'(16'h0A00 + i);

      // Let the last acknowledge fall. The request then rises at the second pclk edge
      // after this one.
      repeat (4) @(posedge clk);
      #($urandom_range(int'(clk_period) - 1, 0));
      repeat (4) @(posedge pclk);
      fall = 2 * pclk_period - clk_period + i * 3 * clk_period / steps;
      if (fall < 0)
        fall = 0;
      fork
        begin
          #(fall);
          core_reset(40 * pclk_period);
        end
        begin
          write_register(target, value);
          if (core_low) begin
            note($sformatf("core held under a write: rst_n %0d ps after the request, write completed before the reset",
                           fall - 2 * pclk_period));
          end else begin
            waited++;
            late = $time - core_rise;
            note($sformatf("core held under a write: rst_n %0d ps after the request, write completed %0d ps after the reset",
                           fall - 2 * pclk_period, late));
            if (late > 4 * clk_period + 5 * pclk_period)
              fail($sformatf("core held under a write: answered %0d ps after rst_n rose", late));
          end
        end
      join
      check_register(target);
    end
    note($sformatf("core held under a write: %0d of %0d writes waited for the reset to end", waited, steps));
  endtask

  // Read a register, repeating transfers that are refused for a cut core write
  // and letting a transfer wait for the acknowledge of the cut one to fall
  task automatic read_after_cut(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int limit;
    limit = core_cycles_limit;
    core_cycles_limit = 2 * limit;
    for (int attempt = 0; attempt < 24; attempt++) begin
      apb_access(0, address, 0, data, error);
      if (!error)
        break;
    end
    core_cycles_limit = limit;
    if (error)
      fail($sformatf("read %04h refused 24 times after a cut write", address));
  endtask

  // Cut core writes with both resets, which fall within 4 ns of each other in either
  // order, at offsets that step through the transfer. rst_n stays low for 4 pclk and
  // 4 clk cycles after the later fall. The core reset clears the written register and
  // the one left on the bus, so both must read zero afterwards.
  task automatic cut_with_both_resets(input int steps);
    logic [15:0] target;
    logic [15:0] decoy;
    logic [31:0] data;
    longint span;
    longint offset;
    longint apb_skew;
    longint core_skew;
    longint core_low_time;
    int spurious;
    int late;
    spurious = 0;
    late = 0;
    span = 6 * pclk_period + 10 * clk_period;
    note($sformatf("both resets: %0d cuts %0d ps apart", steps, span / steps));
    for (int i = 0; i < steps; i++) begin
      target = slots_address(12 + i % 4);
      decoy = (i % 2 == 1) ? table_bus_address(4 + i % 8) : base_address(4 + i % 8, 0);

      // Fall together at the step's offset
      @(posedge clk);
      #($urandom_range(int'(clk_period) - 1, 0));
      @(posedge pclk);
      offset = i * span / steps + $urandom_range(int'(span / steps) - 1, 0);
      apb_skew = $urandom_range(4000, 0);
      core_skew = $urandom_range(4000, 0);
      core_low_time = (apb_skew > core_skew ? apb_skew - core_skew : 0) + 4 * pclk_period + 4 * clk_period
                      + $urandom_range(2000, 0);
      fork
        write_register(target, 32'h0F0F);
        begin
          #(offset + apb_skew);
          apb_reset_to(4 * pclk_period + $urandom_range(3000, 0), decoy, 32'hFFFF_FFFF);
        end
        begin
          #(offset + core_skew);
          core_reset(core_low_time);
        end
      join

      // Read both registers, which the model now expects at zero. A request left up
      // through the core reset is answered at its end, so refusals are taken until then.
      model.open_valid = 0;
      cut_request_falls($time + 4 * clk_period + 4 * pclk_period);
      read_after_cut(decoy, data);
      if (data != 0)
        spurious++;
      read_after_cut(target, data);
      if (data != 0)
        late++;
    end
    note($sformatf("both resets: %0d writes never started, %0d cut writes performed after the reset", spurious,
                   late));
  endtask

  // Cut a core write just after its request rises, with rst_n falling from 1 clk cycle
  // before to 2 clk cycles after that and held low long after presetn rises. The clk side
  // can then be in reset before it takes the request, and the APB slave out of reset
  // before it sees the core reset. Transfers during the core reset must not wait for the
  // request.
  task automatic cut_with_core_held(input int steps);
    logic [15:0] target;
    logic [15:0] decoy;
    logic [31:0] data;
    bit error;
    longint fall;
    int waited;
    waited = 0;
    note($sformatf("core held in reset: %0d cuts", steps));
    for (int i = 0; i < steps; i++) begin
      target = slots_address(12 + i % 4);
      decoy = (i % 2 == 1) ? table_bus_address(4 + i % 8) : base_address(4 + i % 8, 0);

      // Let the last acknowledge fall. The request then rises at the second pclk edge
      // after this one.
      repeat (4) @(posedge clk);
      #($urandom_range(int'(clk_period) - 1, 0));
      repeat (4) @(posedge pclk);
      fall = 2 * pclk_period - clk_period + i * 3 * clk_period / steps;
      if (fall < 0)
        fall = 0;
      fork
        begin
          #(fall);
          core_reset(30 * pclk_period + 4 * clk_period);
        end
        begin
          fork
            write_register(target, 32'h0F0F);
            begin
              #(2 * pclk_period + 1_000);
              apb_reset_to(4 * pclk_period + 1_000, decoy, 32'hFFFF_FFFF);
            end
          join

          // Access a sensor and a core register while the core is still in reset
          refuse_until = 64'h7FFF_FFFF_FFFF_FFFF;
          repeat (2) @(posedge pclk);
          apb_access(0, SENS_CTRL, 0, data, error);
          if (last_cycles > 3)
            waited++;
          apb_access(0, BLOCK_ID, 0, data, error);
          if (last_cycles > 3)
            waited++;
          note($sformatf("core held in reset: rst_n %0d ps after the request, transfers done %0s core reset",
                         fall - 2 * pclk_period, core_low ? "in" : "after"));
        end
      join

      model.open_valid = 0;
      cut_request_falls($time + 4 * clk_period + 4 * pclk_period);
      read_after_cut(decoy, data);
      read_after_cut(target, data);
    end
    note($sformatf("core held in reset: %0d transfers waited for a cut write", waited));
  endtask

  // Stop clk before a core write's request rises and cut the write with an APB reset.
  // Transfers while clk is stopped must not wait for the request. When clk runs again
  // the clk side performs the cut write with its own address and data.
  task automatic cut_with_clk_stopped(input int steps);
    logic [15:0] target;
    logic [15:0] decoy;
    logic [31:0] value;
    logic [31:0] decoy_value;
    logic [31:0] data;
    bit error;
    longint stop_time;
    int waited;
    waited = 0;
    stop_time = 2 * pclk_period - clk_period - 1_000;
    if (stop_time < 0)
      stop_time = 0;
    note($sformatf("clk stopped: %0d cuts", steps));
    for (int i = 0; i < steps; i++) begin
      target = slots_address(12 + i % 4);
      decoy = (i % 2 == 1) ? table_bus_address(4 + i % 8) : base_address(4 + i % 8, 0);
      value = model.config_read(model.config_old, decode(target)) ^ 32'h0F0F;
      decoy_value = model.config_read(model.config_old, decode(decoy));

      // Let the last acknowledge fall, which needs clk
      repeat (4) @(posedge clk);
      #($urandom_range(int'(clk_period) - 1, 0));
      repeat (4) @(posedge pclk);
      fork
        write_register(target, value);
        begin
          #(stop_time);
          clk_stopped = 1;
        end
        begin
          #(2 * pclk_period + 1_000);
          apb_reset_to(4 * pclk_period + $urandom_range(3000, 0), decoy, ~decoy_value);
        end
      join

      // Access a sensor and a core register with clk stopped
      refuse_until = 64'h7FFF_FFFF_FFFF_FFFF;
      repeat (2) @(posedge pclk);
      apb_access(0, SENS_CTRL, 0, data, error);
      if (last_cycles > 3)
        waited++;
      apb_access(0, BLOCK_ID, 0, data, error);
      if (last_cycles > 3)
        waited++;

      // Run clk again and check both registers
      restart_clk();
      refuse_until = $time + 10 * clk_period + 5 * pclk_period;
      // The cut request falls at most 7 clk and 4 pclk cycles after clk runs again (request and
      // acknowledge synchronizers, 3 cycles each)
      if (metastable)
        cut_request_falls($time + 7 * clk_period + 4 * pclk_period);
      read_after_cut(decoy, data);
      if (data != decoy_value)
        fail($sformatf("clk stopped: %04h reads %08h, not %08h", decoy, data, decoy_value));
      read_after_cut(target, data);
      note($sformatf("clk stopped: cut write %0s", data == value ? "performed" : "not performed"));
    end
    note($sformatf("clk stopped: %0d transfers waited for a cut write", waited));
  endtask

  // ---------------------------------------------------------------------
  // Run: error responses
  // ---------------------------------------------------------------------

  task automatic run_errors();
    logic [31:0] data;
    logic [15:0] unmapped [$];
    bit error;
    start_reset_traffic();
    configure_reset_table();
    set_fields(8, 1);

    // Write and read each unmapped address
    unmapped = '{16'h0008, 16'h000C, 16'h0018, 16'h003C, 16'h0080, 16'h0FFC,
                 16'h100C, 16'h1024, 16'h102C, 16'h1044, 16'h107C, 16'h108C,
                 16'h1200, 16'h1280, 16'h1384, 16'h13FC, 16'h140C, 16'h142C, 16'h146C,
                 16'h1480, 16'h14A0, 16'h1FFC, 16'h2200, 16'h3300, 16'h4480,
                 16'h5000, 16'h6004, 16'h7000, 16'h8008, 16'h8FFC, 16'h9000,
                 16'hA000, 16'hF004};
    foreach (unmapped[i]) begin
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, data, error);
      apb_access(0, unmapped[i], 0, data, error);
    end
    note($sformatf("errors: %0d unmapped addresses refused", unmapped.size()));

    // Write the read-only registers
    write_expect(BLOCK_ID, 32'h1234_5678, 1);
    check_register(BLOCK_ID);

    // Check that refused sensor writes leave a waiting sample valid
    write_register(SENS_CTRL, 32'h41);
    for (int i = 0; i < 3; i++) begin
      repeat (45) @(posedge pclk);
      write_expect(i == 1 ? 16'h8008 : SENS_DATA, 32'h8000_0FFF, 1);
      read_register(SENS_DATA, data);
      if (!data[31])
        fail("errors: a refused sensor write cleared SENS_DATA.VALID");
    end
    check_register(SENS_CTRL);

    // Check that no write above had an effect
    for (int t = 0; t < NUM_TABLES; t++) begin
      check_register(ctrl_address(t));
      check_register(slots_address(t));
      check_register(pos_address(t, 0));
      check_register(table_bus_address(t));
    end
    for (int m = 0; m < NUM_MACROS; m++) begin
      check_register(owner_address(m));
      check_register(row_address(m));
    end
    check_register(SLOT_MAP0);
    check_register(SLOT_MAP0 + 4);

    // Check unlisted bits and the ignored address bits
    write_register(table_bus_address(3) + 1, 32'hFFFF_FFFF);
    check_register(table_bus_address(3) + 2);
    write_register(slots_address(5) + 3, 32'hFFFF_FFFF);
    check_register(slots_address(5));
    for (int t = 0; t < NUM_TABLES; t++) begin
      if (t == 8)
        continue;
      write_register(ctrl_address(t), 32'hFFFF_FFFE);
      check_register(ctrl_address(t));
      write_register(slots_address(t), 32'hFFFF_FFFF);
      check_register(slots_address(t));
      for (int f = 0; f < NUM_FIELDS; f++) begin
        write_register(pos_address(t, f), 32'hFFFF_FFFF);
        check_register(pos_address(t, f));
        write_register(base_address(t, f), 32'hFFFF_FFFF);
        check_register(base_address(t, f));
      end
    end
    write_register(owner_address(13), 32'hFFFF_FEFF);
    check_register(owner_address(13));
    write_register(row_address(13), 32'hFFFF_FFFF);
    check_register(row_address(13));
    write_register(SENS_CTRL, 32'hFFFF_FFFF);
    check_register(SENS_CTRL);
    write_register(SENS_CTRL, 32'h0);

    // Refuse writes to the access registers of a busy macro
    block_rate[8] = 100;
    repeat (20) @(posedge clk);
    write_word(8, 33, random_word());
    write_expect(row_address(8), 7, 1);
    write_expect(data_address(8, 2), 7, 1);
    write_expect(cmd_address(8), 0, 1);
    enable_table(8, 0);
    wait_access(8, 10);
    enable_table(8, 1);

    // Transfer while the pclk side sees a core reset
    fork
      core_reset(120_000);
      begin
        #(35_000);
        apb_access(1, slots_address(2), 32'h0302, data, error);
        apb_access(0, BLOCK_ID, 0, data, error);
        apb_access(0, SENS_CTRL, 0, data, error);
      end
    join
    repeat (5) @(posedge pclk);
    check_register(slots_address(2));

    // Transfer while the pclk side sees a sensor reset
    fork
      sens_reset(90_000);
      begin
        #(35_000);
        apb_access(1, SENS_CTRL, 32'h31, data, error);
        apb_access(0, SENS_DATA, 0, data, error);
        apb_access(0, SLOT_MAP0, 0, data, error);
      end
    join
    repeat (5) @(posedge pclk);
    check_register(SENS_CTRL);
    traffic = TRAFFIC_OFF;
    repeat (16) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    longint sens_ps;
    longint clk_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("sens_ps=%d", sens_ps))
      sens_ps = 10_000;
    void'($urandom(seed));
    clk_period = longint'(period_ns * 1000.0);
    if ($value$plusargs("clk_ps=%d", clk_ps))
      clk_period = clk_ps;
    pclk_period = 10_000;

    // Allow 8 pclk cycles for a core transfer, and about 10 clk cycles more if clk is slowed down
    core_cycles_limit = 7 + int'((10 * clk_period + pclk_period - 1) / pclk_period);
    sens_period = sens_ps;
    pclk_phase = $urandom_range(9999, 0);
    sens_phase = $urandom_range(9999, 0);
    clocks_drawn = 1;
    model = new();
    sensor = new();
    metastable = $test$plusargs("metastable");
    model.metastable = metastable;
    handshake_idle = -1;
    apb_running = -1;
    last_end_time = -1;
    last_answer_limit = -1;
    bench_errors = 0;
    transfers = 0;
    core_cycles_max = 0;
    core_rise = -1;
    apb_rise = -1;
    refuse_until = -1;
    refusals = 0;
    sens_rise = -1;
    $display("BENCH test %s seed %0d clk %0d ps pclk phase %0d ps sens_clk %0d ps phase %0d ps", test_name, seed,
             clk_period, pclk_phase, sens_period, sens_phase);
    if (metastable)
      note("synchronizer windows allow 3 cycles per synchronizer");
    start_up();

    // Leave the power runs as they were, so that their measured windows stay put
    if (test_name != "workload" && test_name != "stress")
      check_power_up_records();

    case (test_name)
      "workload": run_workload();
      "fields": run_fields();
      "ranges": run_ranges();
      "access": run_access();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "sensor_reset": run_sensor_reset();
      "sensor": run_sensor();
      "errors": run_errors();
      "test_mode": run_test_mode();
      "slow_core": run_slow_core();
      "stress": run_stress();
      "slow_apb_reset": run_slow_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = bench_errors + model.errors + sensor.errors;
    note($sformatf("%0d transfers, longest core transfer %0d pclk cycles, %0d result cycles checked",
                   transfers, core_cycles_max, model.checked_cycles));
    $display("FIGURE cycles %0d", clk_edge);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    $error("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
