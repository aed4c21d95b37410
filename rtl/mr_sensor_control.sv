// Sensor control and sample capture

module mr_sensor_control
  import match_resolve_pkg::*;
(
  input  logic                                              sens_clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // Handshakes with the pclk side
  input  logic                                              apb_reset_n,
  input  logic                                              control_request,
  input  logic                                              control_enable,
  input  logic [SENSOR_CHANNEL_BITS-1:0]                    control_channel,
  output logic                                              control_acknowledge,
  output logic                                              sample_request,
  output logic [SENSOR_CHANNEL_BITS+SENSOR_CODE_BITS-1:0]   sample_word,
  input  logic                                              sample_acknowledge,

  // Monitor
  output logic                                              monitor_enable,
  output logic [SENSOR_CHANNEL_BITS-1:0]                    monitor_channel,
  input  logic [SENSOR_CODE_BITS-1:0]                       monitor_code,
  input  logic                                              monitor_code_valid
);

  logic                                            apb_running;
  logic                                            control_request_seen;
  logic                                            sample_acknowledge_seen;
  logic                                            control_armed_q;
  logic                                            control_acknowledge_q;
  logic                                            control_load;
  logic                                            control_stale;
  logic                                            copy_clk;
  logic                                            monitor_enable_q;
  logic [SENSOR_CHANNEL_BITS-1:0]                  monitor_channel_q;
  logic [SENSOR_CHANNEL_BITS-1:0]                  converted_channel_q;
  logic                                            capture;
  logic                                            sample_request_q;
  logic                                            sample_clk;
  logic [SENSOR_CHANNEL_BITS+SENSOR_CODE_BITS-1:0] sample_word_q;

  // Synchronize the pclk side
  synchronizer #(.WIDTH(1)) u_apb_reset_sync (
    .clk (sens_clk),
    .d   (apb_reset_n),
    .q   (apb_running)
  );

  synchronizer #(.WIDTH(1)) u_control_request_sync (
    .clk (sens_clk),
    .d   (control_request),
    .q   (control_request_seen)
  );

  synchronizer #(.WIDTH(1)) u_sample_acknowledge_sync (
    .clk (sens_clk),
    .d   (sample_acknowledge),
    .q   (sample_acknowledge_seen)
  );

  // Accept controls once the request has been seen low since reset.
  // A request already high at reset exit is acknowledged without effect.
  assign control_load = control_armed_q & control_request_seen & !control_acknowledge_q & apb_running;
  assign control_stale = !control_armed_q & control_request_seen & !control_acknowledge_q;

  always_ff @(posedge sens_clk) begin
    if (!rst_n) begin
      control_armed_q <= 1'b0;
      control_acknowledge_q <= 1'b0;
    end else begin
      control_armed_q <= control_armed_q | !control_request_seen;

      if (control_load | control_stale) begin
        control_acknowledge_q <= 1'b1;
      end else if (!control_request_seen) begin
        control_acknowledge_q <= 1'b0;
      end
    end
  end

  // Hold the copy that drives the monitor.
  // Turn the monitor off while the APB reset is seen, so that it agrees with the cleared SENS_CTRL.
  clock_gate u_copy_gate (
    .clk         (sens_clk),
    .enable      (control_load | !rst_n | !apb_running),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n || !apb_running) begin
      monitor_enable_q <= 1'b0;
      monitor_channel_q <= '0;
    end else begin
      monitor_enable_q <= control_enable;
      monitor_channel_q <= control_channel;
    end
  end

  // Track the channel of the code on the monitor's outputs.
  // The monitor pulses code_valid after the edge at which it sampled its
  // channel, so a code captured one edge later belongs to the channel that
  // was applied one cycle earlier, not to the copy as it is now.
  always_ff @(posedge sens_clk) begin
    converted_channel_q <= monitor_channel_q;
  end

  // Capture a sample when the handshake is idle, else drop it
  assign capture = monitor_code_valid & !sample_request_q & !sample_acknowledge_seen & apb_running;

  always_ff @(posedge sens_clk) begin
    if (!rst_n || !apb_running) begin
      sample_request_q <= 1'b0;
    end else if (capture) begin
      sample_request_q <= 1'b1;
    end else if (sample_acknowledge_seen) begin
      sample_request_q <= 1'b0;
    end
  end

  clock_gate u_sample_gate (
    .clk         (sens_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_word_q <= {converted_channel_q, monitor_code};
  end

  assign control_acknowledge = control_acknowledge_q;
  assign sample_request = sample_request_q;
  assign sample_word = sample_word_q;
  assign monitor_enable = monitor_enable_q;
  assign monitor_channel = monitor_channel_q;

endmodule
