// DAC lane output
module dac_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [9:0] data_i,
  input  logic [9:0] data_q,
  input  logic       test_enable,
  input  logic       mark,
  output logic [9:0] dac_i,
  output logic [9:0] dac_q,
  output logic       dac_fclk
);

  localparam logic [9:0] PATTERN_EVEN = 10'h333;
  localparam logic [9:0] PATTERN_ODD = 10'h0CC;
  // Marked codes: I and Q differ, and neither equals its own or the other's bit
  // reversal, so an I/Q swap or a reversed bus changes the captured pair. Each
  // clears one bit that 0x333 sets, so odd cycles carry their complements.
  localparam logic [9:0] MARKED_I = 10'h332;
  localparam logic [9:0] MARKED_Q = 10'h331;

  logic divider;
  logic phase;
  logic pattern_on;
  logic pattern_select;
  logic mark_on;
  logic mark_select;
  logic [9:0] pattern_i;
  logic [9:0] pattern_q;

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
  // The mark takes the same parity select, so it too changes only for an even
  // cycle's data and a dac_fclk period never carries half of each code.
  assign mark_select = phase ? mark : mark_on;
  assign pattern_i = mark_select ? (phase ? MARKED_I : ~MARKED_I) : (phase ? PATTERN_EVEN : PATTERN_ODD);
  assign pattern_q = mark_select ? (phase ? MARKED_Q : ~MARKED_Q) : (phase ? PATTERN_EVEN : PATTERN_ODD);

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_on <= 1'b0;
      mark_on <= 1'b0;
    end else begin
      pattern_on <= pattern_select;
      mark_on <= mark_select;
    end
  end

  // data flops
  always_ff @(posedge clk) begin
    if (rst) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (pattern_select) begin
      dac_i <= pattern_i;
      dac_q <= pattern_q;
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
