// Scan chain flush bench
`timescale 1ns/1ps

// part size; the design description passes 6 for turaco_rte6
`ifndef N_SCAT
`define N_SCAT 4
`endif

// part of each size; any other size has no part and stops the build
`define SCAN_FLUSH_PART_4 turaco_rte
`define SCAN_FLUSH_PART_6 turaco_rte6
`define SCAN_FLUSH_PART(size) `SCAN_FLUSH_PART_``size

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  // every clock at the shift rate, in phase
  logic clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `SCAN_FLUSH_PART(`N_SCAT) dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_fclk  (clock),
    .adc_i     (8'd0),
    .adc_q     (8'd0),
    .dac0_i    (),
    .dac0_q    (),
    .dac1_i    (),
    .dac1_q    (),
    .dac2_i    (),
    .dac2_q    (),
    .dac_fclk  (),
    .reg_clk   (clock),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata ()
  );

  // expected delay in cycles and polarity of each chain, from its netlist trace
  int delay [CHAINS];
  bit invert [CHAINS];
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit driven [CHAINS][$];
  logic [15:0] pattern [CHAINS];
  int cycles;

  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), value)) missing(chain);
      delay[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) missing(chain);
      invert[chain] = value[0];
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) missing(chain);
      length[chain] = value;
      pattern[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (delay[chain] > longest) longest = delay[chain];
    end

    // Shift twice the longest chain, so that every flop carries both values.
    cycles = 2 * longest + 64;
    $display("scan-flush: shifting %0d cycles", cycles);
  end

  // new bits just after each rising edge
  always @(posedge clock) begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
      scan_in[chain] = pattern[chain][0];
      driven[chain].push_back(pattern[chain][0]);
    end
  end

  // A bit driven in cycle n shows at scan_out just before the edge that ends
  // cycle n + delay - 1.
  int cycle = 0;
  always @(negedge clock) begin
    #(PERIOD / 2 - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      source = cycle - delay[chain] + 1;
      if (source >= 0 && source < driven[chain].size()) begin
        compared[chain]++;
        if (scan_out[chain] !== (driven[chain][source] ^ invert[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan-flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     driven[chain][source] ^ invert[chain]);
        end
      end
    end
    cycle++;
    if (cycles > 0 && cycle == cycles) conclude();
  end

  task automatic missing(int chain);
    $display("scan-flush: no plusargs for chain %0d", chain);
    $fatal(1);
  endtask

  task automatic conclude();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-flush: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) failed++;
    end
    if (failed != 0) begin
      $display("scan-flush: FAIL, %0d chains", failed);
      $fatal(1);
    end
    $display("scan-flush: PASS");
    $finish;
  endtask

endmodule
