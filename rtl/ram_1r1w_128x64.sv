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

  // Both ports run on the one core clock. Every write is a whole word.
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (write_enable),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
