// Trajectory RAM wrapper
module ram_1rw_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // hold the macro idle during scan shift
  logic chip_enable;
  logic write_enable;

  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  // clock the macro only in cycles with an access
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (chip_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
