// DAC lane output
module dac_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [9:0] data_i,
  input  logic [9:0] data_q,
  input  logic       test_enable,
  output logic [9:0] dac_i,
  output logic [9:0] dac_q,
  output logic       dac_fclk
);

  localparam logic [9:0] PATTERN_EVEN = 10'h333;
  localparam logic [9:0] PATTERN_ODD = 10'h0CC;

  logic divider;
  logic phase;
  logic pattern_on;
  logic pattern_select;
  logic [9:0] pattern;

  // cycle parity: 1 in odd cycles, which compute the data of an even cycle
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // The test enable is taken only for an even cycle's data, so the pattern starts
  // and stops on an even cycle and never shifts its phase.
  assign pattern_select = phase ? test_enable : pattern_on;
  assign pattern = phase ? PATTERN_EVEN : PATTERN_ODD;

  always_ff @(posedge clk) begin
    if (rst)
      pattern_on <= 1'b0;
    else
      pattern_on <= pattern_select;
  end

  // data flops
  always_ff @(posedge clk) begin
    if (rst) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (pattern_select) begin
      dac_i <= pattern;
      dac_q <= pattern;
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
