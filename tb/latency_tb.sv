// Turaco-RTE pin-to-pin latency bench

`timescale 1ns / 1ps

// part size; the design description passes 6 for turaco_rte6
`ifndef N_SCAT
`define N_SCAT 4
`endif

// part of each size; any other size has no part and stops the build
`define LATENCY_PART_4 turaco_rte
`define LATENCY_PART_6 turaco_rte6
`define LATENCY_PART(size) `LATENCY_PART_``size

module latency_tb;

  // clocks and limits
  localparam real CORE_PERIOD_NS = 0.801282;
  localparam real ADC_PERIOD_NS = 2.0 * CORE_PERIOD_NS;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam real LATENCY_LIMIT_NS = 16.0;
  localparam int RESET_REG_CYCLES = 4;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam int FRAME_CYCLES = 64;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_SCAT_EN = 16'h0003;
  localparam logic [15:0] ADDR_SHIFT = 16'h0004;
  localparam logic [15:0] ADDR_START = 16'h0010;
  localparam logic [15:0] ADDR_STAGE = 16'h0030;
  localparam logic [15:0] ADDR_BANK_B = 16'h1400;
  localparam logic [15:0] ADDR_OSCILLATOR = 16'h1800;
  localparam logic [15:0] ADDR_TABLE = 16'h1C00;
  // part name and ID of each size
  localparam int N_SCAT = `N_SCAT;
  localparam string PART = (N_SCAT == 6) ? "turaco_rte6" : "turaco_rte";
  localparam logic [31:0] ID_VALUE = (N_SCAT == 6) ? 32'h5254_3601 : 32'h5254_4503;

  // STATUS bits
  localparam int TAP_MISS = 6;
  localparam int EB_RUNNING = 8;
  localparam int ACTIVE_BANK = 9;
  localparam int SWAP_PENDING = 10;

  // echo segment: delay 0, gain 4, angle 0, next itself
  localparam int SEGMENT = 7;
  localparam logic [63:0] SEGMENT_WORD = (64'(SEGMENT) << 46) | (64'd4 << 18);

  // samples: every bit of the marker differs from the background, also sign-extended
  localparam logic [15:0] BACKGROUND = 16'hA53C;
  localparam logic [15:0] MARKER = ~BACKGROUND;
  localparam int MARKERS = 4;
  localparam int MARKER_SPACING = 41;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic adc_fclk = 1'b0;
  logic [7:0] adc_i = BACKGROUND[15:8];
  logic [7:0] adc_q = BACKGROUND[7:0];
  wire [9:0] dac0_i;
  wire [9:0] dac0_q;
  wire [9:0] dac1_i;
  wire [9:0] dac1_q;
  wire [9:0] dac2_i;
  wire [9:0] dac2_q;
  wire [2:0] dac_fclk;
  logic reg_clk = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h0000_0000;
  wire reg_ack;
  wire [31:0] reg_rdata;

  `LATENCY_PART(`N_SCAT) dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_fclk(adc_fclk),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .dac0_i(dac0_i),
    .dac0_q(dac0_q),
    .dac1_i(dac1_i),
    .dac1_q(dac1_q),
    .dac2_i(dac2_i),
    .dac2_q(dac2_q),
    .dac_fclk(dac_fclk),
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings
  real adc_phase_ps = 0.0;
  real adc_phase_ns = 0.0;
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("latency-tb: ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) $display("latency-tb: PASS");
    else $display("latency-tb: FAIL, %0d errors", error_count);
    $finish;
  endtask

  // core_clk: rising edges at (k + 0.5) periods
  initial begin : core_clock
    longint edge_index;
    edge_index = 0;
    forever begin
      edge_index++;
      #(edge_index * CORE_PERIOD_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // reg_clk
  initial begin : reg_clock
    longint edge_index;
    edge_index = 0;
    forever begin
      #(REG_PHASE_NS + edge_index * REG_PERIOD_NS / 2.0 - $realtime);
      reg_clk = ~reg_clk;
      edge_index++;
    end
  end

  // ADC lane: rising edges at the phase after a core_clk rising edge, data change midway
  longint pin_count = 0;
  real pin_time [MARKERS];
  int markers_sent = 0;
  bit marker_due = 1'b0;
  bit marker_rising = 1'b0;

  initial begin : adc_clock
    longint edge_index;
    real edge_time;
    logic [15:0] sample;
    if (!$value$plusargs("adc_phase_ps=%f", adc_phase_ps)) begin
      $display("latency-tb: ERROR: no +adc_phase_ps= given");
      $finish;
    end
    if (adc_phase_ps < 0.0 || adc_phase_ps >= ADC_PERIOD_NS * 1000.0) begin
      $display("latency-tb: ERROR: +adc_phase_ps=%0.3f lies outside 0 to %0.3f", adc_phase_ps, ADC_PERIOD_NS * 1000.0);
      $finish;
    end
    adc_phase_ns = adc_phase_ps / 1000.0;
    $display("latency-tb: adc_fclk rising edges %0.3f ps after core_clk rising edges, modulo %0.3f ps", adc_phase_ps,
             ADC_PERIOD_NS * 1000.0);
    // even edges rise
    edge_index = 2;
    forever begin
      edge_time = CORE_PERIOD_NS / 2.0 + adc_phase_ns + edge_index * CORE_PERIOD_NS;
      #(edge_time - CORE_PERIOD_NS / 2.0 - $realtime);
      sample = BACKGROUND;
      // a due marker goes on the next edge of its kind
      if (marker_due && (edge_index % 2 == 0) == marker_rising) begin
        sample = MARKER;
        marker_due = 1'b0;
        pin_time[markers_sent] = edge_time;
        markers_sent++;
      end
      adc_i = sample[15:8];
      adc_q = sample[7:0];
      #(edge_time - $realtime);
      adc_fclk = (edge_index % 2 == 0);
      pin_count++;
      edge_index++;
    end
  end

  // DAC lanes: time of the first bit change and of the settled marker
  wire [19:0] lane_bus [3];
  assign lane_bus[0] = {dac0_i, dac0_q};
  assign lane_bus[1] = {dac1_i, dac1_q};
  assign lane_bus[2] = {dac2_i, dac2_q};

  function automatic logic [19:0] extend(input logic [15:0] sample);
    return {{2{sample[15]}}, sample[15:8], {2{sample[7]}}, sample[7:0]};
  endfunction

  localparam logic [19:0] LANE_BACKGROUND = extend(BACKGROUND);
  localparam logic [19:0] LANE_MARKER = extend(MARKER);

  bit watching = 1'b0;
  real first_change [3];
  real settled [3];
  int settle_count [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    always @(lane_bus[lane]) begin
      if (watching) begin
        if (first_change[lane] < 0.0) first_change[lane] = $realtime;
        if (lane_bus[lane] === LANE_MARKER) begin
          settled[lane] = $realtime;
          settle_count[lane]++;
        end
      end
    end
  end

  // register port: inputs change 1 ns after a reg_clk rising edge, reg_ack sampled on falling edges
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for access to 0x%04h in %0d reg_clk cycles", address, ACK_TIMEOUT_CYCLES));
        finish_run();
      end
    end
    read_data = reg_rdata;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // wait for all lanes to carry the background for a whole frame
  task automatic wait_background();
    int steady;
    int cycles;
    steady = 0;
    cycles = 0;
    while (steady < FRAME_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      if (lane_bus[0] === LANE_BACKGROUND && lane_bus[1] === LANE_BACKGROUND &&
          lane_bus[2] === LANE_BACKGROUND) steady++;
      else steady = 0;
      if (cycles > 16 * FRAME_CYCLES) begin
        fail($sformatf("DAC lanes %h %h %h, not the background echo %h after %0d cycles", lane_bus[0],
                       lane_bus[1], lane_bus[2], LANE_BACKGROUND, cycles));
        finish_run();
      end
    end
    $display("latency-tb: background echo steady on all lanes after %0d cycles", cycles);
  endtask

  // one marker on an edge of the given kind, timed at every lane
  task automatic measure(input int index, input bit rising);
    real latency_ns;
    int cycles;
    for (int lane = 0; lane < 3; lane++) begin
      first_change[lane] = -1.0;
      settled[lane] = -1.0;
      settle_count[lane] = 0;
    end
    watching = 1'b1;
    marker_rising = rising;
    marker_due = 1'b1;
    wait (markers_sent == index + 1);
    repeat (MARKER_SPACING) @(posedge core_clk);
    watching = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      if (settle_count[lane] != 1) begin
        fail($sformatf("marker %0d: lane %0d carried the marker %0d times, not once", index, lane, settle_count[lane]));
        continue;
      end
      // round to the printed ps, so that the cycles follow from the printed figure
      latency_ns = $floor((settled[lane] - pin_time[index]) * 1000.0 + 0.5) / 1000.0;
      cycles = int'($ceil(latency_ns / CORE_PERIOD_NS - 1.0e-6));
      $display("latency-tb: latency phase %0.3f ps marker %0d edge %s adc %0.3f ns lane %0d first %0.3f ns settled %0.3f ns latency %0.3f ns cycles %0d",
               adc_phase_ps, index, rising ? "rising" : "falling", pin_time[index], lane, first_change[lane],
               settled[lane], latency_ns, cycles);
      if (latency_ns > LATENCY_LIMIT_NS) begin
        fail($sformatf("marker %0d lane %0d: latency %0.3f ns exceeds %0.1f ns", index, lane, latency_ns,
                       LATENCY_LIMIT_NS));
      end
    end
  endtask

  // sequence
  initial begin : sequence_run
    logic [31:0] data;
    logic [31:0] status;
    int polls;

    // reset of the specification's minimum length and more, all clocks running
    rst_n = 1'b0;
    #(RESET_REG_CYCLES * REG_PERIOD_NS + 2.3);
    rst_n = 1'b1;
    $display("latency-tb: reset released at %0.3f ns", $realtime);

    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    $display("latency-tb: part %s, %0d scatterers, ID 0x%08h", PART, N_SCAT, data);

    // configuration, as the top-level bench's identity echo
    reg_write(ADDR_SCAT_EN, 32'h0);
    // The macros power up unknown; the sweep reads every oscillator entry.
    reg_write(ADDR_STAGE, 32'h0);
    for (int k = 0; k < 64; k++) reg_write(ADDR_OSCILLATOR + 16'(k), 32'h0);
    $display("latency-tb: 64 oscillator entries cleared");
    for (int a = 0; a < 3; a++) reg_write(ADDR_TABLE + 16'(a * 256), 32'h0800_0000);
    reg_write(ADDR_STAGE, SEGMENT_WORD[63:32]);
    reg_write(ADDR_BANK_B + 16'(SEGMENT), SEGMENT_WORD[31:0]);
    reg_write(ADDR_CTRL, 32'h2);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20) begin
        fail($sformatf("bank swap not done, STATUS 0x%08h", status));
        finish_run();
      end
    end while (status[SWAP_PENDING] !== 1'b0 || status[ACTIVE_BANK] !== 1'b1);
    reg_write(ADDR_START, SEGMENT);
    reg_write(ADDR_SHIFT, 32'h0);
    reg_write(ADDR_SCAT_EN, 32'h1);
    reg_write(ADDR_STATUS, 32'h0000_007F);
    $display("latency-tb: segment %0d in bank B, delay 0, phasor (1, 0), shift 0, at %0.3f ns", SEGMENT, $realtime);

    // markers on rising and falling edges
    wait_background();
    for (int index = 0; index < MARKERS; index++) measure(index, index % 2 == 0);

    // the buffer ran throughout
    reg_read(ADDR_STATUS, status);
    $display("latency-tb: STATUS 0x%08h", status);
    if (status[EB_RUNNING] !== 1'b1 || status[2:0] !== 3'b000 || status[TAP_MISS] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h, expected eb_running and no buffer or tap flag", status));
    end
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    #(40000.0);
    fail("watchdog: run still going after 40 us");
    finish_run();
  end

endmodule
