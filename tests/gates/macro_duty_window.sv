// Macro duty window: first core reset end to end of run
module macro_duty_window (
  input logic clk,
  input logic rst
);

  longint cycles = 0;
  longint reset_cycles = 0;
  int resets = 0;
  realtime first_edge_ns = 0.0;
  realtime last_edge_ns = 0.0;
  logic rst_previous = 1'b1;

  // open once, in cycle 0 after the first core reset
  always @(negedge clk) begin
    if (!rst) macro_duty_state::window_open = 1'b1;
  end

  // count the rising edges inside the window
  always @(posedge clk) begin
    if (macro_duty_state::window_open) begin
      if (cycles == 0) first_edge_ns = $realtime;
      last_edge_ns = $realtime;
      cycles++;
      if (rst) reset_cycles++;
      if (rst && !rst_previous) resets++;
    end
    rst_previous = rst;
  end

  final begin
    $display("DUTY-WINDOW %m first_edge_ns=%0.3f last_edge_ns=%0.3f cycles=%0d reset_cycles=%0d resets=%0d",
             first_edge_ns, last_edge_ns, cycles, reset_cycles, resets);
  end

endmodule
