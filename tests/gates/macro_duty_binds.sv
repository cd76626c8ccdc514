// Duty monitors bound into the top and the RAM wrappers

// window from the core reset
bind turaco_rte macro_duty_window u_duty_window (
  .clk(core_clk),
  .rst(core_rst)
);

// trajectory macros
bind ram_1rw_256x64 macro_duty_monitor #(.PINS(1), .WRAPPER("ram_1rw_256x64")) u_duty (
  .clk      (clk),
  .enable   (chip_enable),
  .pin_clock(u_macro.clk)
);

// antenna tables
bind ram_1rw_256x32 macro_duty_monitor #(.PINS(1), .WRAPPER("ram_1rw_256x32")) u_duty (
  .clk      (clk),
  .enable   (chip_enable),
  .pin_clock(u_macro.clk)
);

// capture files
bind ram_1r1w_128x64 macro_duty_monitor #(.PINS(2), .WRAPPER("ram_1r1w_128x64")) u_duty (
  .clk      (clk),
  .enable   ({write_enable, read_enable}),
  .pin_clock({u_macro.wclk, u_macro.rclk})
);

// oscillator file
bind ram_1r1w_64x64 macro_duty_monitor #(.PINS(2), .WRAPPER("ram_1r1w_64x64")) u_duty (
  .clk      (clk),
  .enable   ({write_enable, read_enable}),
  .pin_clock({u_macro.wclk, u_macro.rclk})
);
