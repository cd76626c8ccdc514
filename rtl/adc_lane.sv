// ADC lane capture
module adc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  output logic [31:0] pair,
  output logic        pair_valid
);

  logic [15:0] first_sample;
  logic [15:0] second_sample;

  // first sample on the rising edge
  always_ff @(posedge clk) begin
    first_sample <= {adc_i, adc_q};
  end

  // second sample on the falling edge
  always_ff @(negedge clk) begin
    second_sample <= {adc_i, adc_q};
  end

  // valid from the first rising edge out of reset
  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= 1'b1;
  end

  // The buffer writes the pair on the next rising edge, which still sees the old first_sample.
  assign pair = {second_sample, first_sample};

endmodule
