// Two-stage multiplier
module pipelined_multiplier #(
  parameter int UNSIGNED_WIDTH = 12,
  parameter int MULTIPLIER_WIDTH = 12,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter int SLICE_WIDTH = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [UNSIGNED_WIDTH-1:0]                multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]              multiplier,
  output logic [UNSIGNED_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  localparam int SLICES = (MULTIPLIER_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int TOP_SHIFT = (SLICES - 1) * SLICE_WIDTH;
  localparam int TOP_WIDTH = MULTIPLIER_WIDTH - TOP_SHIFT;
  localparam int PRODUCT_WIDTH = UNSIGNED_WIDTH + MULTIPLIER_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = UNSIGNED_WIDTH + SLICE_WIDTH;
  localparam int TOP_PRODUCT_WIDTH = UNSIGNED_WIDTH + TOP_WIDTH + (MULTIPLIER_SIGNED ? 1 : 0);

  // stage 1: one partial product per slice of the multiplier
  logic [LOW_PRODUCT_WIDTH-1:0] partial [SLICES-1];
  logic [TOP_PRODUCT_WIDTH-1:0] partial_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SLICES - 1; i++) begin
        partial[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLICES - 1; i++) begin
        partial[i] <= multiplicand * multiplier[i*SLICE_WIDTH +: SLICE_WIDTH];
      end
    end
  end

  // The top slice carries the sign of a signed multiplier.
  if (MULTIPLIER_SIGNED) begin : g_signed_top
    always_ff @(posedge clk) begin
      if (rst) begin
        partial_top <= '0;
      end else begin
        partial_top <= $signed({1'b0, multiplicand}) * $signed(multiplier[MULTIPLIER_WIDTH-1:TOP_SHIFT]);
      end
    end
  end else begin : g_unsigned_top
    always_ff @(posedge clk) begin
      if (rst) begin
        partial_top <= '0;
      end else begin
        partial_top <= multiplicand * multiplier[MULTIPLIER_WIDTH-1:TOP_SHIFT];
      end
    end
  end

  // stage 2: add the weighted partial products
  logic [PRODUCT_WIDTH-1:0] top_extended;
  logic [PRODUCT_WIDTH-1:0] sum;

  if (MULTIPLIER_SIGNED) begin : g_signed_extend
    assign top_extended = PRODUCT_WIDTH'($signed(partial_top));
  end else begin : g_unsigned_extend
    assign top_extended = PRODUCT_WIDTH'(partial_top);
  end

  always_comb begin
    sum = top_extended << TOP_SHIFT;
    for (int i = 0; i < SLICES - 1; i++) begin
      sum = sum + (PRODUCT_WIDTH'(partial[i]) << (i * SLICE_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= sum;
    end
  end

endmodule
