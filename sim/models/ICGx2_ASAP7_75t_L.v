// Behavioural model of the clock-gate cell for simulation
module ICGx2_ASAP7_75t_L (
  ENA,
  SE,
  CLK,
  GCLK
);

  input  ENA;
  input  SE;
  input  CLK;
  output GCLK;

  reg latched;

  // Latch is transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
