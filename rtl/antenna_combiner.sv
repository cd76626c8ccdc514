// Antenna combiner
module antenna_combiner #(
  parameter int N_SCAT = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 frame_start,
  input  logic [3:0]           next_shift,
  input  logic                 next_param_valid,

  // scatterer s at [s*42 +: 42] as {re[20:0], im[20:0]}
  input  logic [N_SCAT*42-1:0] product,
  input  logic                 product_first,

  // to the DAC lane's flops
  output logic [9:0]           data_i,
  output logic [9:0]           data_q,
  output logic                 sat_event
);

  localparam int PAIRS = (N_SCAT + 1) / 2;

  // output shift: pending until the frame starts, armed for its first sample, active once that sample passes
  logic [3:0] shift_pending;
  logic [3:0] shift_armed;
  logic [3:0] shift_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_pending <= '0;
      shift_armed <= '0;
    end else begin
      if (next_param_valid)
        shift_pending <= next_shift;
      if (frame_start)
        shift_armed <= shift_pending;
    end
  end

  // The rounding constant enters the first stage, with the shift of the sample it goes with.
  logic [3:0]         shift_now;
  logic signed [21:0] round_constant;

  assign shift_now = product_first ? shift_armed : shift_active;
  assign round_constant = (shift_now == 4'd0) ? 22'sd0 : (22'sd1 <<< (shift_now - 4'd1));

  // first adder stage: pairs of products
  logic signed [PAIRS-1:0][21:0] pair_re;
  logic signed [PAIRS-1:0][21:0] pair_im;
  logic [3:0]                    pair_shift;
  logic signed [PAIRS-1:0][21:0] pair_sum_re;
  logic signed [PAIRS-1:0][21:0] pair_sum_im;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_sum_re[k] = 22'($signed(product[(2*k)*42+21 +: 21]));
      pair_sum_im[k] = 22'($signed(product[(2*k)*42 +: 21]));
      if (2 * k + 1 < N_SCAT) begin
        pair_sum_re[k] = pair_sum_re[k] + 22'($signed(product[(2*k+1)*42+21 +: 21]));
        pair_sum_im[k] = pair_sum_im[k] + 22'($signed(product[(2*k+1)*42 +: 21]));
      end
      if (k == 0) begin
        pair_sum_re[k] = pair_sum_re[k] + round_constant;
        pair_sum_im[k] = pair_sum_im[k] + round_constant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_re <= '0;
      pair_im <= '0;
      pair_shift <= '0;
      shift_active <= '0;
    end else begin
      pair_re <= pair_sum_re;
      pair_im <= pair_sum_im;
      pair_shift <= shift_now;
      shift_active <= shift_now;
    end
  end

  // second adder stage
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic [3:0]         sum_shift;
  logic signed [23:0] total_re;
  logic signed [23:0] total_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int k = 0; k < PAIRS; k++) begin
      total_re = total_re + 24'($signed(pair_re[k]));
      total_im = total_im + 24'($signed(pair_im[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_shift <= '0;
    end else begin
      sum_re <= total_re;
      sum_im <= total_im;
      sum_shift <= pair_shift;
    end
  end

  // shift and saturate
  logic signed [23:0] rounded_re;
  logic signed [23:0] rounded_im;
  logic               over_re;
  logic               over_im;

  assign rounded_re = sum_re >>> sum_shift;
  assign rounded_im = sum_im >>> sum_shift;
  assign over_re = (rounded_re > 24'sd511) | (rounded_re < -24'sd512);
  assign over_im = (rounded_im > 24'sd511) | (rounded_im < -24'sd512);
  assign data_i = over_re ? {rounded_re[23], {9{~rounded_re[23]}}} : rounded_re[9:0];
  assign data_q = over_im ? {rounded_im[23], {9{~rounded_im[23]}}} : rounded_im[9:0];

  always_ff @(posedge clk) begin
    if (rst)
      sat_event <= 1'b0;
    else
      sat_event <= over_re | over_im;
  end

endmodule
