// Measurement window of the macro duty monitors
package macro_duty_state;

  // Set on the falling core_clk edge of cycle 0 after the first core reset,
  // so every monitor sees it before the next rising edge.
  bit window_open = 1'b0;

endpackage
