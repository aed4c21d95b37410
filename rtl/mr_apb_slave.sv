// APB slave

module mr_apb_slave
  import match_resolve_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // APB port
  input  logic [15:2]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Transfer held for the register targets
  output logic                     transfer_write,
  output logic [3:0]               transfer_region,
  output logic [CFG_ADDR_BITS-1:0] transfer_word,
  output logic [CFG_DATA_BITS-1:0] transfer_write_data,

  // Core handshake
  input  logic                     core_reset_n,
  output logic                     core_request,
  input  logic                     core_acknowledge,
  input  logic                     core_error,
  input  logic [CFG_DATA_BITS-1:0] core_read_data,

  // Sensor registers
  output logic                     sensor_select,
  input  logic                     sensor_wait,
  input  logic                     sensor_error,
  input  logic [CFG_DATA_BITS-1:0] sensor_read_data
);

  localparam logic [3:0] SENSOR_REGION = 4'h8;

  logic                     psel_q;
  logic                     pin_clk;
  logic                     write_q;
  logic [15:2]              address_q;
  logic [CFG_DATA_BITS-1:0] write_data_q;
  logic                     core_running;
  logic                     core_acknowledge_seen;
  logic                     pending;
  logic                     core_target;
  logic                     sensor_target;
  logic                     core_cut;
  logic                     core_launch;
  logic                     core_done;
  logic                     core_reject;
  logic                     sensor_done;
  logic                     unmapped;
  logic                     respond;
  logic                     error;
  logic                     read_ok;
  logic                     core_request_q;
  logic                     core_launched_q;
  logic                     done_q;
  logic                     pready_q;
  logic                     pslverr_q;
  logic                     prdata_clk;
  logic [CFG_DATA_BITS-1:0] prdata_q;

  // Register the select at the pin
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
  end

  // Register the address, direction and data at the pins.
  // They are frozen from the launch of a core request until it falls, so the clk side reads held values.
  clock_gate u_pin_gate (
    .clk         (pclk),
    .enable      (!(core_request_q | core_launch)),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    write_q <= apb_pwrite;
    address_q <= apb_paddr;
    write_data_q <= apb_pwdata;
  end

  assign transfer_write = write_q;
  assign transfer_region = address_q[15:12];
  assign transfer_word = address_q[11:2];
  assign transfer_write_data = write_data_q;

  // Synchronize the core reset and acknowledge
  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  synchronizer #(.WIDTH(1)) u_core_acknowledge_sync (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_seen)
  );

  // Find a transfer that is not yet answered.
  // Acting on the registered select alone lets a sensor transfer complete in its second access cycle, so PENABLE is not used.
  // The registered inputs still show the finished transfer in the cycle after PREADY, so skip that cycle.
  assign pending = psel_q & !pready_q & !done_q;

  assign core_target = transfer_region <= 4'(NUM_GROUPS);
  assign sensor_target = transfer_region == SENSOR_REGION;

  // Carry core transfers over the handshake.
  // Outside an APB reset a raised request is never withdrawn, not even while the core is in reset.
  // Only a request launched since the last APB reset completes a transfer. Refuse every transfer that meets one left up by
  // that reset, because it holds the pin registers and its acknowledge never comes while clk is stopped or the core is in reset.
  // A refusal in core reset waits for the acknowledge to fall, because the pin registers hold the last address until then.
  assign core_cut = core_request_q & !core_launched_q;
  assign core_launch = pending & core_target & !core_request_q & core_running & !core_acknowledge_seen;
  assign core_done = pending & core_target & core_launched_q & core_acknowledge_seen;
  assign core_reject = pending & core_target & ((!core_request_q & !core_acknowledge_seen & !core_running) | core_cut);

  // Answer sensor transfers locally
  assign sensor_select = pending & sensor_target;
  assign sensor_done = sensor_select & !sensor_wait;

  assign unmapped = pending & !core_target & !sensor_target;

  // Complete the transfer
  assign respond = core_done | core_reject | sensor_done | unmapped;
  assign error = (core_done & core_error) | core_reject | (sensor_done & sensor_error) | unmapped;
  assign read_ok = respond & !error & !write_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      // Keep a raised request until it is acknowledged, because a slow clk side may load the held word long after the request rose.
      // Drop it only while the core is seen in reset as well, which gives it a known value at power-up.
      if (core_acknowledge_seen | !core_running) begin
        core_request_q <= 1'b0;
      end
      core_launched_q <= 1'b0;
      done_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (core_launch) begin
        core_request_q <= 1'b1;
        core_launched_q <= 1'b1;
      end else if (core_acknowledge_seen) begin
        core_request_q <= 1'b0;
        core_launched_q <= 1'b0;
      end

      done_q <= pready_q;
      pready_q <= respond;
      pslverr_q <= respond & error;
    end
  end

  // Drive read data in the completing cycle only
  clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (respond | pready_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!rst_n) begin
      prdata_q <= '0;
    end else if (read_ok) begin
      prdata_q <= core_done ? core_read_data : sensor_read_data;
    end else begin
      prdata_q <= '0;
    end
  end

  assign core_request = core_request_q;
  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
