// Control outputs after reset, four-state
`timescale 1ns/1ps

// part size; 6 takes turaco_rte6
`ifndef N_SCAT
`define N_SCAT 4
`endif

// part of each size; any other size has no part and stops the build
`define FOURSTATE_PART_4 turaco_rte
`define FOURSTATE_PART_6 turaco_rte6
`define FOURSTATE_PART(size) `FOURSTATE_PART_``size

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 0.801282;
  localparam real ADC_PERIOD_NS = 1.602564;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 3 * REG_PERIOD_NS;
  localparam real WATCH_NS = 2000.0;
  localparam int N_SCAT = `N_SCAT;
  localparam logic [31:0] ID_VALUE = (N_SCAT == 6) ? 32'h5254_3601 : 32'h5254_4503;

  logic core_clk = 1'b0;
  logic adc_fclk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  wire [9:0] dac_i [3];
  wire [9:0] dac_q [3];
  wire [2:0] dac_fclk;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // clocks at their own rates; adc_fclk at an arbitrary phase
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #0.31;
    forever #(ADC_PERIOD_NS / 2) adc_fclk = ~adc_fclk;
  end
  initial begin
    #1.7;
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  `FOURSTATE_PART(`N_SCAT) dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .adc_fclk  (adc_fclk),
    .adc_i     (8'h35),
    .adc_q     (8'hCA),
    .dac0_i    (dac_i[0]),
    .dac0_q    (dac_q[0]),
    .dac1_i    (dac_i[1]),
    .dac1_q    (dac_q[1]),
    .dac2_i    (dac_i[2]),
    .dac2_q    (dac_q[2]),
    .dac_fclk  (dac_fclk),
    .reg_clk   (reg_clk),
    .reg_req   (reg_req),
    .reg_we    (1'b0),
    .reg_addr  (reg_addr),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Every control output is checked at every core_clk edge once the shortest
  // reset has ended, while the ID register is read.
  int unknown = 0;
  int samples = 0;
  bit watching = 1'b0;

  always @(core_clk) begin
    if (watching) begin
      samples++;
      for (int lane = 0; lane < 3; lane++) begin
        if ($isunknown({dac_i[lane], dac_q[lane], dac_fclk[lane]})) begin
          unknown++;
          if (unknown <= 5)
            $display("fourstate: %0.3f ns: DAC lane %0d unknown: i %b q %b clock %b", $realtime, lane,
                     dac_i[lane], dac_q[lane], dac_fclk[lane]);
        end
      end
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 5) $display("fourstate: %0.3f ns: reg_ack unknown", $realtime);
      end
    end
  end

  initial begin
    int waited;
    logic [31:0] id_read;
    $display("fourstate: reset for %0.1f ns", RESET_NS);
    @(posedge reg_clk);
    #(RESET_NS);
    @(negedge reg_clk);
    rst_n = 1'b1;
    watching = 1'b1;

    // one read of the ID register, once the core is out of reset
    repeat (8) @(posedge reg_clk);
    #1 reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(posedge reg_clk);
      waited++;
    end
    id_read = reg_rdata;
    #1 reg_req = 1'b0;
    $display("fourstate: reg_ack after %0d reg_clk cycles, reg_rdata %h", waited, reg_rdata);
    $display("fourstate: N_SCAT %0d, ID %h, expected %h", N_SCAT, id_read, ID_VALUE);
    #(WATCH_NS - $realtime);

    $display("fourstate: %0d samples of 64 control outputs, %0d unknown", samples, unknown);
    // the part of this size answers
    if (unknown != 0 || samples == 0 || waited >= 64 || id_read !== ID_VALUE) begin
      $display("fourstate: FAIL");
      $fatal(1);
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
