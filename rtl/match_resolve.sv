// Match resolve top level

module match_resolve
  import match_resolve_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_BLOCKS-1:0]               hit_flag,
  input  logic [NUM_BLOCKS*INDEX_BITS-1:0]    hit_index,
  output logic [NUM_BUSES-1:0]                result_valid,
  output logic [NUM_BUSES*ACTION_BITS-1:0]    result_action,
  output logic [NUM_BUSES*INSTR_BITS-1:0]     result_instr,
  output logic [NUM_BUSES*METER_BITS-1:0]     result_meter,
  output logic [NUM_BUSES*STATEFUL_BITS-1:0]  result_stateful,
  output logic [NUM_BUSES*NEXT_BITS-1:0]      result_next,
  input  logic                                pclk,
  input  logic                                presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                         apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                apb_pwrite,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  input  logic                                sens_clk,
  input  logic                                sens_rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int GROUP_SCAN_BITS = NUM_GROUPS * GROUP_CHAINS;

  // Reset per domain
  logic core_reset_n;
  logic apb_reset_n;
  logic sensor_reset_n;

  // Lookup path
  logic [NUM_SLOTS*SLOT_BITS-1:0]      slot_map;
  logic [NUM_SLOTS-1:0]                slot_flag;
  logic [NUM_SLOTS*INDEX_BITS-1:0]     slot_index;
  logic [NUM_TABLES-1:0]               record_valid;
  logic [NUM_TABLES*ACTION_BITS-1:0]   record_action;
  logic [NUM_TABLES*INSTR_BITS-1:0]    record_instr;
  logic [NUM_TABLES*METER_BITS-1:0]    record_meter;
  logic [NUM_TABLES*STATEFUL_BITS-1:0] record_stateful;
  logic [NUM_TABLES*NEXT_BITS-1:0]     record_next;
  logic [NUM_TABLES-1:0]               table_bus_enable;
  logic [NUM_TABLES*BUS_BITS-1:0]      table_bus_select;
  logic [NUM_BUSES-1:0]                collision;

  // Configuration path
  logic                                transfer_write;
  logic [3:0]                          transfer_region;
  logic [CFG_ADDR_BITS-1:0]            transfer_word;
  logic [CFG_DATA_BITS-1:0]            transfer_write_data;
  logic                                core_request;
  logic                                core_acknowledge;
  logic                                core_error;
  logic [CFG_DATA_BITS-1:0]            core_read_data;
  logic                                spine_access;
  logic                                spine_error;
  logic [CFG_DATA_BITS-1:0]            spine_read_data;
  logic [NUM_GROUPS-1:0]               cfg_req;
  logic [NUM_GROUPS-1:0]               cfg_write;
  logic [NUM_GROUPS*CFG_ADDR_BITS-1:0] cfg_addr;
  logic [NUM_GROUPS*CFG_DATA_BITS-1:0] cfg_wdata;
  logic [NUM_GROUPS-1:0]               cfg_ack;
  logic [NUM_GROUPS-1:0]               cfg_err;
  logic [NUM_GROUPS*CFG_DATA_BITS-1:0] cfg_rdata;

  // Sensor path
  logic                                                sensor_select;
  logic                                                sensor_wait;
  logic                                                sensor_error;
  logic [CFG_DATA_BITS-1:0]                            sensor_read_data;
  logic                                                control_request;
  logic                                                control_enable;
  logic [SENSOR_CHANNEL_BITS-1:0]                      control_channel;
  logic                                                control_acknowledge;
  logic                                                sample_request;
  logic [SENSOR_CHANNEL_BITS+SENSOR_CODE_BITS-1:0]     sample_word;
  logic                                                sample_acknowledge;
  logic                                                monitor_enable;
  logic [SENSOR_CHANNEL_BITS-1:0]                      monitor_channel;
  logic [SENSOR_CODE_BITS-1:0]                         monitor_code;
  logic                                                monitor_code_valid;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  reset_sync u_sensor_reset (
    .clk       (sens_clk),
    .rst_in_n  (sens_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sensor_reset_n)
  );

  // Distribute hits to the slots
  mr_slot_crossbar u_slot_crossbar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .hit_flag   (hit_flag),
    .hit_index  (hit_index),
    .slot_map   (slot_map),
    .slot_flag  (slot_flag),
    .slot_index (slot_index)
  );

  // Resolve four tables per group
  table_group u_group0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .slot_flag       (slot_flag),
    .slot_index      (slot_index),
    .record_valid    (record_valid[0*TABLES_PER_GROUP +: TABLES_PER_GROUP]),
    .record_action   (record_action[0*TABLES_PER_GROUP*ACTION_BITS +: TABLES_PER_GROUP*ACTION_BITS]),
    .record_instr    (record_instr[0*TABLES_PER_GROUP*INSTR_BITS +: TABLES_PER_GROUP*INSTR_BITS]),
    .record_meter    (record_meter[0*TABLES_PER_GROUP*METER_BITS +: TABLES_PER_GROUP*METER_BITS]),
    .record_stateful (record_stateful[0*TABLES_PER_GROUP*STATEFUL_BITS +: TABLES_PER_GROUP*STATEFUL_BITS]),
    .record_next     (record_next[0*TABLES_PER_GROUP*NEXT_BITS +: TABLES_PER_GROUP*NEXT_BITS]),
    .cfg_req         (cfg_req[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata       (cfg_wdata[0*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_err         (cfg_err[0]),
    .cfg_rdata       (cfg_rdata[0*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out        (scan_out[0*GROUP_CHAINS +: GROUP_CHAINS])
  );

  table_group u_group1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .slot_flag       (slot_flag),
    .slot_index      (slot_index),
    .record_valid    (record_valid[1*TABLES_PER_GROUP +: TABLES_PER_GROUP]),
    .record_action   (record_action[1*TABLES_PER_GROUP*ACTION_BITS +: TABLES_PER_GROUP*ACTION_BITS]),
    .record_instr    (record_instr[1*TABLES_PER_GROUP*INSTR_BITS +: TABLES_PER_GROUP*INSTR_BITS]),
    .record_meter    (record_meter[1*TABLES_PER_GROUP*METER_BITS +: TABLES_PER_GROUP*METER_BITS]),
    .record_stateful (record_stateful[1*TABLES_PER_GROUP*STATEFUL_BITS +: TABLES_PER_GROUP*STATEFUL_BITS]),
    .record_next     (record_next[1*TABLES_PER_GROUP*NEXT_BITS +: TABLES_PER_GROUP*NEXT_BITS]),
    .cfg_req         (cfg_req[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata       (cfg_wdata[1*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_err         (cfg_err[1]),
    .cfg_rdata       (cfg_rdata[1*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out        (scan_out[1*GROUP_CHAINS +: GROUP_CHAINS])
  );

  table_group u_group2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .slot_flag       (slot_flag),
    .slot_index      (slot_index),
    .record_valid    (record_valid[2*TABLES_PER_GROUP +: TABLES_PER_GROUP]),
    .record_action   (record_action[2*TABLES_PER_GROUP*ACTION_BITS +: TABLES_PER_GROUP*ACTION_BITS]),
    .record_instr    (record_instr[2*TABLES_PER_GROUP*INSTR_BITS +: TABLES_PER_GROUP*INSTR_BITS]),
    .record_meter    (record_meter[2*TABLES_PER_GROUP*METER_BITS +: TABLES_PER_GROUP*METER_BITS]),
    .record_stateful (record_stateful[2*TABLES_PER_GROUP*STATEFUL_BITS +: TABLES_PER_GROUP*STATEFUL_BITS]),
    .record_next     (record_next[2*TABLES_PER_GROUP*NEXT_BITS +: TABLES_PER_GROUP*NEXT_BITS]),
    .cfg_req         (cfg_req[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata       (cfg_wdata[2*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_err         (cfg_err[2]),
    .cfg_rdata       (cfg_rdata[2*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out        (scan_out[2*GROUP_CHAINS +: GROUP_CHAINS])
  );

  table_group u_group3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .slot_flag       (slot_flag),
    .slot_index      (slot_index),
    .record_valid    (record_valid[3*TABLES_PER_GROUP +: TABLES_PER_GROUP]),
    .record_action   (record_action[3*TABLES_PER_GROUP*ACTION_BITS +: TABLES_PER_GROUP*ACTION_BITS]),
    .record_instr    (record_instr[3*TABLES_PER_GROUP*INSTR_BITS +: TABLES_PER_GROUP*INSTR_BITS]),
    .record_meter    (record_meter[3*TABLES_PER_GROUP*METER_BITS +: TABLES_PER_GROUP*METER_BITS]),
    .record_stateful (record_stateful[3*TABLES_PER_GROUP*STATEFUL_BITS +: TABLES_PER_GROUP*STATEFUL_BITS]),
    .record_next     (record_next[3*TABLES_PER_GROUP*NEXT_BITS +: TABLES_PER_GROUP*NEXT_BITS]),
    .cfg_req         (cfg_req[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata       (cfg_wdata[3*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_err         (cfg_err[3]),
    .cfg_rdata       (cfg_rdata[3*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out        (scan_out[3*GROUP_CHAINS +: GROUP_CHAINS])
  );

  // Merge the records onto the result buses
  mr_merge u_merge (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .table_bus_enable (table_bus_enable),
    .table_bus_select (table_bus_select),
    .record_valid     (record_valid),
    .record_action    (record_action),
    .record_instr     (record_instr),
    .record_meter     (record_meter),
    .record_stateful  (record_stateful),
    .record_next      (record_next),
    .result_valid     (result_valid),
    .result_action    (result_action),
    .result_instr     (result_instr),
    .result_meter     (result_meter),
    .result_stateful  (result_stateful),
    .result_next      (result_next),
    .collision        (collision)
  );

  // Terminate the APB port
  mr_apb_slave u_apb_slave (
    .pclk                (pclk),
    .rst_n               (apb_reset_n),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr[15:2]),
    .apb_psel            (apb_psel),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .transfer_write      (transfer_write),
    .transfer_region     (transfer_region),
    .transfer_word       (transfer_word),
    .transfer_write_data (transfer_write_data),
    .core_reset_n        (core_reset_n),
    .core_request        (core_request),
    .core_acknowledge    (core_acknowledge),
    .core_error          (core_error),
    .core_read_data      (core_read_data),
    .sensor_select       (sensor_select),
    .sensor_wait         (sensor_wait),
    .sensor_error        (sensor_error),
    .sensor_read_data    (sensor_read_data)
  );

  // Carry core transfers into the clk domain
  mr_config_master u_config_master (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (core_request),
    .request_write      (transfer_write),
    .request_region     (transfer_region),
    .request_word       (transfer_word),
    .request_write_data (transfer_write_data),
    .acknowledge        (core_acknowledge),
    .response_error     (core_error),
    .response_read_data (core_read_data),
    .spine_access       (spine_access),
    .spine_error        (spine_error),
    .spine_read_data    (spine_read_data),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_err            (cfg_err),
    .cfg_rdata          (cfg_rdata)
  );

  // Hold the spine registers
  mr_spine_registers u_spine_registers (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .access           (spine_access),
    .write            (transfer_write),
    .word             (transfer_word),
    .write_data       (transfer_write_data),
    .collision        (collision),
    .read_data        (spine_read_data),
    .error            (spine_error),
    .slot_map         (slot_map),
    .table_bus_enable (table_bus_enable),
    .table_bus_select (table_bus_select)
  );

  // Hold the sensor registers in the pclk domain
  mr_sensor_registers u_sensor_registers (
    .pclk                (pclk),
    .rst_n               (apb_reset_n),
    .scan_en             (scan_en),
    .select              (sensor_select),
    .write               (transfer_write),
    .word                (transfer_word),
    .write_enable        (transfer_write_data[0]),
    .write_channel       (transfer_write_data[4 +: SENSOR_CHANNEL_BITS]),
    .wait_request        (sensor_wait),
    .error               (sensor_error),
    .read_data           (sensor_read_data),
    .sensor_reset_n      (sensor_reset_n),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_channel     (control_channel),
    .control_acknowledge (control_acknowledge),
    .sample_request      (sample_request),
    .sample_word         (sample_word),
    .sample_acknowledge  (sample_acknowledge)
  );

  // Drive the monitor from the sens_clk domain
  mr_sensor_control u_sensor_control (
    .sens_clk            (sens_clk),
    .rst_n               (sensor_reset_n),
    .scan_en             (scan_en),
    .apb_reset_n         (apb_reset_n),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_channel     (control_channel),
    .control_acknowledge (control_acknowledge),
    .sample_request      (sample_request),
    .sample_word         (sample_word),
    .sample_acknowledge  (sample_acknowledge),
    .monitor_enable      (monitor_enable),
    .monitor_channel     (monitor_channel),
    .monitor_code        (monitor_code),
    .monitor_code_valid  (monitor_code_valid)
  );

  vt_monitor u_monitor (
    .ref_clk    (sens_clk),
    .enable     (monitor_enable),
    .channel    (monitor_channel),
    .code       (monitor_code),
    .code_valid (monitor_code_valid)
  );

  // Leave the spine chains to the scan stitching step
  assign scan_out[SCAN_CHAINS-1:GROUP_SCAN_BITS] = '0;

endmodule
