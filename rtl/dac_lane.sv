// DAC lane output
module dac_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [9:0] data_i,
  input  logic [9:0] data_q,
  output logic [9:0] dac_i,
  output logic [9:0] dac_q,
  output logic       dac_fclk
);

  logic divider;

  // data flops
  always_ff @(posedge clk) begin
    if (rst) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= data_i;
      dac_q <= data_q;
    end
  end

  // The divider toggles on the falling edge, so each forwarded clock edge falls midway between data changes.
  always_ff @(negedge clk) begin
    if (rst)
      divider <= 1'b0;
    else
      divider <= ~divider;
  end

  assign dac_fclk = divider;

endmodule
