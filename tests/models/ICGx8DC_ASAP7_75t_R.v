// Behavioural model of the kit's x8 integrated clock gate
module ICGx8DC_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The kit's own model uses a sequential primitive that the simulator does
  // not take; this one keeps its function.
  reg latched;

  // latch, open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
