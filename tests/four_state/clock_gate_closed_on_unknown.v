// Clock gate closed on an unknown enable

// The kit's model passes CLK & X while its latched enable is unknown, and a
// register takes each 0-to-X step of that clock as a rising edge. It then
// loads its reset value through a gate that the reset never opens. This
// model passes the clock only while the latched enable is a known 1.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latch === 1'b1);
endmodule
