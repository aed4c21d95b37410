// Sensor registers

module mr_sensor_registers
  import match_resolve_pkg::*;
(
  input  logic                                              pclk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // Register access from the APB slave
  input  logic                                              select,
  input  logic                                              write,
  input  logic [CFG_ADDR_BITS-1:0]                          word,
  input  logic                                              write_enable,
  input  logic [SENSOR_CHANNEL_BITS-1:0]                    write_channel,
  output logic                                              wait_request,
  output logic                                              error,
  output logic [CFG_DATA_BITS-1:0]                          read_data,

  // Sensor side
  input  logic                                              sensor_reset_n,
  output logic                                              control_request,
  output logic                                              control_enable,
  output logic [SENSOR_CHANNEL_BITS-1:0]                    control_channel,
  input  logic                                              control_acknowledge,
  input  logic                                              sample_request,
  input  logic [SENSOR_CHANNEL_BITS+SENSOR_CODE_BITS-1:0]   sample_word,
  output logic                                              sample_acknowledge
);

  localparam logic [CFG_ADDR_BITS-1:0] SENS_CTRL_WORD = 10'h000;
  localparam logic [CFG_ADDR_BITS-1:0] SENS_DATA_WORD = 10'h001;

  logic                                            sensor_running;
  logic                                            control_acknowledge_seen;
  logic                                            sample_request_seen;
  logic                                            select_control;
  logic                                            select_data;
  logic                                            control_idle;
  logic                                            perform;
  logic                                            control_write;
  logic                                            data_read;
  logic                                            control_clk;
  logic                                            control_enable_q;
  logic [SENSOR_CHANNEL_BITS-1:0]                  control_channel_q;
  logic                                            control_request_q;
  logic                                            sample_armed_q;
  logic                                            sample_acknowledge_q;
  logic                                            sample_load;
  logic                                            data_clk;
  logic                                            data_valid_q;
  logic [SENSOR_CHANNEL_BITS+SENSOR_CODE_BITS-1:0] data_word_q;

  // Synchronize the sensor side
  synchronizer #(.WIDTH(1)) u_sensor_reset_sync (
    .clk (pclk),
    .d   (sensor_reset_n),
    .q   (sensor_running)
  );

  synchronizer #(.WIDTH(1)) u_control_acknowledge_sync (
    .clk (pclk),
    .d   (control_acknowledge),
    .q   (control_acknowledge_seen)
  );

  synchronizer #(.WIDTH(1)) u_sample_request_sync (
    .clk (pclk),
    .d   (sample_request),
    .q   (sample_request_seen)
  );

  // Decode the access
  assign select_control = word == SENS_CTRL_WORD;
  assign select_data = word == SENS_DATA_WORD;

  assign error = !sensor_running
               | !(select_control | select_data)
               | (write & select_data);

  // Hold a control write until the previous update has completed its handshake
  assign control_idle = !control_request_q & !control_acknowledge_seen;
  assign wait_request = select_control & write & !control_idle & !error;

  assign perform = select & !wait_request & !error;
  assign control_write = perform & write & select_control;
  assign data_read = perform & !write & select_data;

  // Hold SENS_CTRL, which is also the word sent to the sensor side.
  // A sensor reset clears it while a request may be up, but the sensor side then acknowledges that request without loading.
  clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (control_write | !rst_n | !sensor_running),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n || !sensor_running) begin
      control_enable_q <= 1'b0;
      control_channel_q <= '0;
    end else begin
      control_enable_q <= write_enable;
      control_channel_q <= write_channel;
    end
  end

  // Send the controls, keeping the request up until acknowledged
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      control_request_q <= 1'b0;
    end else if (control_write) begin
      control_request_q <= 1'b1;
    end else if (control_acknowledge_seen) begin
      control_request_q <= 1'b0;
    end
  end

  // Receive samples once the request has been seen low since reset
  assign sample_load = sample_armed_q & sample_request_seen & !sample_acknowledge_q & sensor_running;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sample_armed_q <= 1'b0;
    end else begin
      sample_armed_q <= sample_armed_q | !sample_request_seen;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || !sensor_running) begin
      sample_acknowledge_q <= 1'b0;
    end else if (sample_load) begin
      sample_acknowledge_q <= 1'b1;
    end else if (!sample_request_seen) begin
      sample_acknowledge_q <= 1'b0;
    end
  end

  // Hold SENS_DATA. A new sample wins over a clear in the same cycle.
  always_ff @(posedge pclk) begin
    if (!rst_n || !sensor_running) begin
      data_valid_q <= 1'b0;
    end else if (sample_load) begin
      data_valid_q <= 1'b1;
    end else if (data_read | control_write) begin
      data_valid_q <= 1'b0;
    end
  end

  clock_gate u_data_gate (
    .clk         (pclk),
    .enable      (sample_load | !rst_n | !sensor_running),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n || !sensor_running) begin
      data_word_q <= '0;
    end else begin
      data_word_q <= sample_word;
    end
  end

  // Read back
  assign read_data = ({CFG_DATA_BITS{select_control}} & CFG_DATA_BITS'({control_channel_q, 3'b000, control_enable_q}))
                   | ({CFG_DATA_BITS{select_data}} & {data_valid_q, 12'h000,
                                                       data_word_q[SENSOR_CODE_BITS +: SENSOR_CHANNEL_BITS],
                                                       4'h0,
                                                       data_word_q[SENSOR_CODE_BITS-1:0]});

  assign control_request = control_request_q;
  assign control_enable = control_enable_q;
  assign control_channel = control_channel_q;
  assign sample_acknowledge = sample_acknowledge_q;

endmodule
