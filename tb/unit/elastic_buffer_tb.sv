// Elastic buffer unit testbench
`timescale 1ps / 1fs

module elastic_buffer_tb;

  localparam realtime CORE_PERIOD = 801.282;
  localparam realtime HALF = CORE_PERIOD / 2.0;
  localparam realtime RESET_TIME = 30000.0;
  localparam int START_ENTRIES = 4;
  localparam realtime LATENCY_LIMIT = 6.0 * CORE_PERIOD;

  // clocks and reset
  logic core_clk = 1'b0;
  logic adc_fclk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_enable = 1'b0;
  realtime adc_phase = 100.0;
  realtime adc_half = CORE_PERIOD;

  always #(HALF) core_clk = ~core_clk;

  // ADC pins and the record of what each edge captured
  logic [15:0] pin_value = 16'd1;
  realtime     capture_time [int];
  int          pair_first_value [int];
  int          write_count = 0;

  // Each edge captures pin_value, which then changes midway to the next edge.
  // Edges move by up to adc_jitter, so at a phase near 0 the synchroniser takes a change
  // at one core_clk edge or the next, as a metastable first stage would.
  realtime adc_jitter = 0.0;
  realtime nominal;

  function automatic realtime jitter();
    return adc_jitter * (real'($urandom_range(2000)) - 1000.0) / 1000.0;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  initial begin
    forever begin
      wait (adc_enable);
      @(posedge core_clk);
      #(adc_phase);
      nominal = $realtime;
      while (adc_enable) begin
        wait_until(nominal + jitter());
        adc_fclk = 1'b1;
        capture_time[pin_value] = $realtime;
        wait_until(nominal + adc_half / 2.0);
        pin_value = pin_value + 1'b1;
        wait_until(nominal + adc_half + jitter());
        adc_fclk = 1'b0;
        capture_time[pin_value] = $realtime;
        wait_until(nominal + adc_half * 1.5);
        pin_value = pin_value + 1'b1;
        nominal = nominal + 2.0 * adc_half;
      end
    end
  end

  // units under test
  logic        adc_rst;
  logic        core_rst;
  logic [31:0] pair;
  logic        pair_valid;
  logic        recentre = 1'b0;
  logic [15:0] sample;
  logic        running;
  logic        overflow;
  logic        underflow;
  logic        stall;

  reset_sync adc_reset (
    .clk      (adc_fclk),
    .rst_n_in (rst_n),
    .rst      (adc_rst)
  );

  reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  adc_lane lane (
    .clk        (adc_fclk),
    .rst        (adc_rst),
    .adc_i      (pin_value[15:8]),
    .adc_q      (pin_value[7:0]),
    .pair       (pair),
    .pair_valid (pair_valid)
  );

  elastic_buffer dut (
    .wclk       (adc_fclk),
    .wrst       (adc_rst),
    .pair       (pair),
    .pair_valid (pair_valid),
    .rclk       (core_clk),
    .rrst       (core_rst),
    .recentre   (recentre),
    .sample     (sample),
    .running    (running),
    .overflow   (overflow),
    .underflow  (underflow),
    .stall      (stall)
  );

  // pairs written, numbered from 1; a rising edge writes one pair and captures the first sample of the next
  always @(posedge adc_fclk) begin
    if (pair_valid)
      write_count <= write_count + 1;
    pair_first_value[write_count + 1 + int'(pair_valid)] = pin_value;
  end

  // model of the pointer synchroniser, in pairs written
  int visible_stage1 = 0;
  int visible = 0;

  always @(posedge core_clk) begin
    visible_stage1 <= write_count;
    visible <= visible_stage1;
  end

  // checker, in the middle of each core cycle
  int      failures = 0;
  int      overflows = 0;
  int      underflows = 0;
  int      stalls = 0;
  int      starts = 0;
  int      samples_checked = 0;
  int      base = 0;
  int      previous_visible = 0;
  logic    previous_recentre = 1'b0;
  logic    previous_rst = 1'b1;
  int      previous_sample = 0;
  realtime latency;
  logic    measuring = 1'b1;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;
  realtime phase_latency_min;
  realtime phase_latency_max;

  task automatic fail(input string what);
    failures++;
    $display("  FAIL at %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  always @(negedge core_clk) begin
    // count flag pulses
    overflows += int'(overflow);
    underflows += int'(underflow);
    stalls += int'(stall);

    // take the start reference where the read side went idle
    if (core_rst || previous_recentre || overflow || underflow || stall)
      base = core_rst ? visible : previous_visible;

    // idle output
    if (!core_rst && !running && sample != 16'd0)
      fail($sformatf("sample %0d while idle", sample));

    // first sample after a start, then contiguous samples
    if (!core_rst && sample != 16'd0) begin
      if (previous_sample == 0) begin
        starts++;
        if (int'(sample) != pair_first_value[base + START_ENTRIES])
          fail($sformatf("started at sample %0d, expected %0d (4 entries after %0d)",
                         sample, pair_first_value[base + START_ENTRIES], base));
      end else if (int'(sample) != previous_sample + 1) begin
        fail($sformatf("sample %0d follows %0d", sample, previous_sample));
      end
      latency = ($realtime - HALF) - capture_time[sample];
      if (measuring && latency < latency_min)
        latency_min = latency;
      if (measuring && latency > latency_max)
        latency_max = latency;
      if (latency < phase_latency_min)
        phase_latency_min = latency;
      if (latency > phase_latency_max)
        phase_latency_max = latency;
      samples_checked++;
    end

    previous_sample = int'(sample);
    previous_visible = visible;
    previous_recentre = recentre;
    previous_rst = core_rst;
  end

  // stimulus helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    #(RESET_TIME);
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic stop_adc();
    adc_enable = 1'b0;
    wait (!adc_fclk);
    cycles(4);
  endtask

  task automatic start_adc(input realtime phase);
    adc_phase = phase;
    adc_enable = 1'b1;
  endtask

  task automatic pulse_recentre();
    @(negedge core_clk);
    recentre = 1'b1;
    @(negedge core_clk);
    recentre = 1'b0;
  endtask

  task automatic expect_counts(input string step, input int want_overflows, input int want_underflows,
                               input int want_stalls, input int want_starts);
    if (overflows != want_overflows || underflows != want_underflows || stalls != want_stalls || starts != want_starts)
      fail($sformatf("%s: overflow %0d underflow %0d stall %0d starts %0d, expected %0d %0d %0d %0d", step,
                     overflows, underflows, stalls, starts, want_overflows, want_underflows, want_stalls, want_starts));
  endtask

  task automatic clear_counts();
    overflows = 0;
    underflows = 0;
    stalls = 0;
    starts = 0;
  endtask

  // watchdog
  initial begin
    #(5.0e7);
    $display("elastic_buffer_tb: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

  // test sequence
  realtime phase;

  initial begin
    $display("elastic_buffer_tb: start");

    // start after 4 entries, over the phases of adc_fclk against core_clk
    for (int k = 0; k <= 16; k++) begin
      phase = (k == 16) ? 0.0 : 25.0 + k * CORE_PERIOD / 16.0;
      stop_adc();
      start_adc(phase);
      apply_reset();
      clear_counts();
      phase_latency_min = 1.0e9;
      phase_latency_max = 0.0;
      cycles(400);
      expect_counts($sformatf("phase %0.1f ps", phase), 0, 0, 0, 1);
      if (!running)
        fail("not running after 400 cycles");
      if (phase_latency_max - phase_latency_min > 1.0)
        fail("latency moved in operation");
      $display("  phase %7.1f ps: latency %0.1f to %0.1f ps (%0.3f to %0.3f cycles)", phase,
               phase_latency_min, phase_latency_max, phase_latency_min / CORE_PERIOD, phase_latency_max / CORE_PERIOD);
    end

    // edges that coincide, resolved at random by the synchroniser
    $display("  phase 0 ps with 5 ps of edge jitter");
    measuring = 1'b0;
    adc_jitter = 5.0;
    stop_adc();
    start_adc(0.0);
    apply_reset();
    clear_counts();
    phase_latency_min = 1.0e9;
    phase_latency_max = 0.0;
    cycles(3000);
    expect_counts("phase 0 ps with jitter", 0, 0, 0, 1);
    $display("  phase 0 ps with jitter: latency %0.1f to %0.1f ps (%0.3f to %0.3f cycles)",
             phase_latency_min, phase_latency_max, phase_latency_min / CORE_PERIOD, phase_latency_max / CORE_PERIOD);
    stop_adc();
    cycles(20);
    adc_jitter = 0.0;
    measuring = 1'b1;

    // adc_fclk starting late after reset: one stall, no restart loop
    $display("  adc_fclk late after reset");
    stop_adc();
    apply_reset();
    clear_counts();
    cycles(200);
    expect_counts("waiting for adc_fclk", 0, 0, 1, 0);
    start_adc(310.0);
    cycles(200);
    expect_counts("adc_fclk started late", 0, 0, 1, 1);

    // adc_fclk stopped in operation: one underflow, one stall, then it waits
    $display("  adc_fclk stopped in operation");
    clear_counts();
    stop_adc();
    cycles(300);
    expect_counts("adc_fclk stopped", 0, 1, 1, 0);
    if (running)
      fail("running with adc_fclk stopped");
    start_adc(640.0);
    cycles(200);
    expect_counts("adc_fclk restarted", 0, 1, 1, 1);

    // recentre in operation
    $display("  recentre");
    clear_counts();
    pulse_recentre();
    cycles(200);
    expect_counts("recentre", 0, 0, 0, 1);

    // adc_fclk fast by 0.5%: overflow and restart
    // The latency drifts with the clock, so these runs are left out of the figure.
    $display("  adc_fclk fast");
    measuring = 1'b0;
    clear_counts();
    stop_adc();
    adc_half = CORE_PERIOD * 0.995;
    start_adc(200.0);
    cycles(3000);
    if (overflows == 0 || underflows != 1 || starts != overflows + 1)
      fail($sformatf("fast adc_fclk: %0d overflows, %0d underflows, %0d starts", overflows, underflows, starts));

    // adc_fclk slow by 0.5%: underflow and restart
    $display("  adc_fclk slow");
    clear_counts();
    stop_adc();
    adc_half = CORE_PERIOD * 1.005;
    start_adc(200.0);
    cycles(3000);
    if (underflows < 2 || overflows != 0 || starts != underflows)
      fail($sformatf("slow adc_fclk: %0d overflows, %0d underflows, %0d starts", overflows, underflows, starts));
    adc_half = CORE_PERIOD;

    // latency figure over the phases
    $display("  latency at fixed phases: %0.1f to %0.1f ps (%0.3f to %0.3f core_clk cycles), %0d samples checked",
             latency_min, latency_max, latency_min / CORE_PERIOD, latency_max / CORE_PERIOD, samples_checked);
    if (latency_max > LATENCY_LIMIT + 0.001)
      fail("latency over 6 cycles");

    if (failures == 0) begin
      $display("elastic_buffer_tb: PASS");
      $finish;
    end else begin
      $display("elastic_buffer_tb: FAIL, %0d failures", failures);
      $fatal(1, "failures");
    end
  end

endmodule
