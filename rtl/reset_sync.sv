// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic released;

  // rst_n passes the synchroniser untouched, so only its first stage sees the raw pin
  sync_2ff #(
    .WIDTH (1)
  ) release_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  assign rst = ~released;

endmodule
