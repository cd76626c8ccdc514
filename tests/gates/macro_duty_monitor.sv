// Macro clock-pin duty monitor
module macro_duty_monitor #(
  parameter int PINS = 1,           // 1: one clock pin (1RW); 2: read and write pins (1R1W)
  parameter string WRAPPER = "ram"  // wrapper module bound to
) (
  input logic            clk,
  input logic [PINS-1:0] enable,     // each pin's enable at the macro: ce; ren, wen
  input logic [PINS-1:0] pin_clock   // the macro's clock pins: clk; rclk, wclk
);

  longint cycles = 0;
  longint enable_cycles [PINS];
  longint gate_cycles = 0;
  longint pulses [PINS];
  string path;

  initial begin
    path = $sformatf("%m");
    for (int p = 0; p < PINS; p++) begin
      enable_cycles[p] = 0;
      pulses[p] = 0;
    end
  end

  // enables as the rising edge samples them
  always @(posedge clk) begin
    if (macro_duty_state::window_open) begin
      cycles++;
      for (int p = 0; p < PINS; p++) begin
        if (enable[p]) enable_cycles[p]++;
      end
      // a 1R1W gate opens for either port
      if (|enable) gate_cycles++;
    end
  end

  // clock pulses at the macro pins
  for (genvar p = 0; p < PINS; p++) begin : g_pin
    always @(posedge pin_clock[p]) begin
      if (macro_duty_state::window_open) pulses[p]++;
    end
  end

  final begin
    for (int p = 0; p < PINS; p++) begin
      $display("DUTY-PIN %s wrapper=%s pin=%0d of=%0d cycles=%0d enable=%0d pulses=%0d", path, WRAPPER, p, PINS,
               cycles, enable_cycles[p], pulses[p]);
    end
    if (PINS > 1) $display("DUTY-GATE %s wrapper=%s cycles=%0d enable=%0d", path, WRAPPER, cycles, gate_cycles);
  end

endmodule
