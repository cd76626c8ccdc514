// Memory clock gate, bad copy: enable one cycle late
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The fault under test: the enable passes a flop first, so an enable that
  // rises after edge N lets edge N + 2 through instead of edge N + 1.
  logic enable_late;

  always_ff @(posedge clk) begin
    enable_late <= enable;
  end

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable_late),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

endmodule
