// Capture register file wrapper
module ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // hold the macro idle during scan shift
  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  // One gate serves both ports, so a read and a write of one row at one edge
  // still see one clock edge and the read returns the old word.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (read_enable | write_enable),
    .gated_clk(macro_clk)
  );

  // Every write is a whole word.
  fakeregfile_128x64 u_macro (
    .rclk     (macro_clk),
    .wclk     (macro_clk),
    .ren_in   (read_enable),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (write_enable),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
