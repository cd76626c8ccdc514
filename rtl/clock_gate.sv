// Memory clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The kit's x8 gate drives a macro clock pin within the macro's slew limit;
  // the x1 that synthesis infers does not. The test enable stays low, so a
  // gated macro gets no clock in scan shift, where every enable is 0.
  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

endmodule
