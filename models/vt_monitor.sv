// Voltage and thermal monitor model

module vt_monitor (
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [2:0]  channel,
  output logic [11:0] code,
  output logic        code_valid
);

  logic       enable_seen;
  logic [2:0] channel_seen;
  logic [3:0] cycles;
  logic [8:0] conversions;
  logic       steady;
  logic       done;

  // Detect a finished conversion
  assign steady = enable && enable_seen && channel == channel_seen;
  assign done = steady && cycles == 4'd15;

  // Keep last controls
  always_ff @(posedge ref_clk) begin
    enable_seen <= enable;
    channel_seen <= channel;
  end

  // Count steady cycles
  // The count wraps from 15 to 0 on the cycle that finishes a conversion, which starts the next one.
  always_ff @(posedge ref_clk) begin
    if (steady) begin
      cycles <= cycles + 4'd1;
    end else begin
      cycles <= '0;
    end
  end

  // Count conversions
  always_ff @(posedge ref_clk) begin
    if (!enable) begin
      conversions <= '0;
    end else if (done) begin
      conversions <= conversions + 9'd1;
    end
  end

  // Drive outputs
  // Every register is cleared or reloaded while enable is low, so the model leaves any start state after one ref_clk edge.
  always_ff @(posedge ref_clk) begin
    code_valid <= done;
    if (!enable) begin
      code <= '0;
    end else if (done) begin
      code <= {channel, conversions + 9'd1};
    end
  end

endmodule
