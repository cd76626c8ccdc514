// Turaco-RTE top-level testbench

// part size; the design description passes 6 for turaco_rte6
`ifndef N_SCAT
`define N_SCAT 4
`endif

// part of each size; any other size has no part and stops the build
`define BENCH_PART_4 turaco_rte
`define BENCH_PART_6 turaco_rte6
`define BENCH_PART(size) `BENCH_PART_``size

module turaco_rte_tb;

  // specification figures
  localparam int FRAME_CYCLES = 64;
  localparam int N_SCAT = `N_SCAT;
  localparam logic [31:0] SCAT_MASK = (32'h1 << N_SCAT) - 1;
  localparam int D_MAX = 1005;
  localparam int LATENCY_LIMIT_CYCLES = 20;
  localparam int RESET_REG_CYCLES = 3;
  localparam real REG_PERIOD_NS = 10.0;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_SCAT_EN = 16'h0003;
  localparam logic [15:0] ADDR_SHIFT = 16'h0004;
  localparam logic [15:0] ADDR_FRAME = 16'h0005;
  localparam logic [15:0] ADDR_LANE_TEST = 16'h0006;
  localparam logic [15:0] ADDR_SAT_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_START = 16'h0010;
  localparam logic [15:0] ADDR_STAGE = 16'h0030;
  localparam logic [15:0] ADDR_BANK_A = 16'h1000;
  localparam logic [15:0] ADDR_BANK_B = 16'h1400;
  localparam logic [15:0] ADDR_OSCILLATOR = 16'h1800;
  localparam logic [15:0] ADDR_TABLE = 16'h1C00;
  localparam logic [15:0] ADDR_CAPTURE = 16'h2000;
  // ID and vector folder of each part
  localparam logic [31:0] ID_VALUE = (N_SCAT == 6) ? 32'h5254_3601 : 32'h5254_4503;
  localparam string VECTOR_DIR = (N_SCAT == 6) ? "tb/vectors6" : "tb/vectors";

  // lane test pattern: words of even and odd cycles, cycles from a write to its earliest boundary
  localparam logic [9:0] PATTERN_EVEN = 10'h333;
  localparam logic [9:0] PATTERN_ODD = 10'h0CC;
  // marked codes of even cycles (release 1.2); odd cycles carry their complements
  localparam logic [9:0] MARKED_I = 10'h332;
  localparam logic [9:0] MARKED_Q = 10'h331;
  localparam int MARK_BIT = 3;
  localparam int LANE_TEST_DELAY = 2;
  localparam int LANE_TEST_WRITES = 64;

  // STATUS bits
  localparam int EB_OVERFLOW = 0;
  localparam int EB_UNDERFLOW = 1;
  localparam int EB_STALL = 2;
  localparam int UNMAPPED = 3;
  localparam int DELAY_CLAMPED = 4;
  localparam int ACTIVE_WRITE = 5;
  localparam int TAP_MISS = 6;
  localparam int EB_RUNNING = 8;
  localparam int ACTIVE_BANK = 9;
  localparam int SWAP_PENDING = 10;

  // alignment search bounds: pin-to-DAC offset, frame offset, first stored sample
  localparam int OFFSET_MIN = 4;
  localparam int OFFSET_COUNT = 37;
  localparam int FRAME_OFFSET_COUNT = 32;
  localparam int START_MIN = -8;
  localparam int SELECT_TO_DAC_STAGES = 7;

  // vector file sizes
  localparam int HOST_LINES = 16384;
  localparam int PARAM_LINES = 7 * 8192;
  localparam int ADC_LINES = 1 << 20;
  localparam int PIN_RING = 1 << 20;
  localparam int PIN_TIME_RING = 1 << 16;
  localparam int ACK_TIMEOUT_CYCLES = 400;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic adc_fclk = 1'b0;
  logic [7:0] adc_i = 8'h00;
  logic [7:0] adc_q = 8'h00;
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

  `BENCH_PART(`N_SCAT) dut (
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
  string test_name = "";
  string inject = "";
  real period_ns = 0.801282;
  real reg_phase_ns = 3.217;
  real watchdog_us = 400.0;
  bit configured = 1'b0;
  int error_count = 0;

  // tap_miss check
  bit enabled_since_reset = 1'b0;
  string status_context = "";
  int status_checks = 0;
  int status_misses = 0;

  // failure report; repeated kinds print their first few
  int printed = 0;
  int repeats [4] = '{0, 0, 0, 0};

  task automatic fail(input string message);
    error_count++;
    printed++;
    if (printed <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic fail_repeated(input int kind, input string message);
    repeats[kind]++;
    if (repeats[kind] <= 4) fail(message);
    else error_count++;
  endtask

  task automatic finish_run();
    report_ack_edges();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // watchdog
  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    abort_run($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
  end

  // core_clk
  initial begin : core_clock
    longint edge_index;
    wait (configured);
    edge_index = 0;
    forever begin
      edge_index++;
      #(edge_index * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // reg_clk
  initial begin : reg_clock
    longint edge_index;
    wait (configured);
    edge_index = 0;
    forever begin
      #(reg_phase_ns + edge_index * REG_PERIOD_NS / 2.0 - $realtime);
      reg_clk = ~reg_clk;
      edge_index++;
    end
  end

  // ADC lane source
  real adc_base_ns = 0.2;
  bit adc_run = 1'b1;
  bit adc_edge_due = 1'b0;
  bit adc_rebase = 1'b0;
  real adc_new_base_ns = 0.0;
  int adc_source = 0;
  bit adc_vector_go = 1'b0;
  bit adc_vector_on = 1'b0;
  int adc_vector_index = 0;
  int adc_vector_count = 0;
  longint pin_count = 0;
  logic [15:0] pin_value [PIN_RING];
  real pin_time [PIN_TIME_RING];
  logic [15:0] adc_mem [ADC_LINES];

  // core reset and cycle count
  bit core_running = 1'b0;
  longint cycle = 0;
  int reset_edges = 0;
  int release_edges = 0;
  int reset_count = 0;
  real e0_time = 0.0;
  longint pin_at_e0 = 0;
  real last_core_posedge = -1.0;
  real last_core_negedge = -1.0;

  // lane test writes since the core reset, by the cycle in which each is performed
  longint lane_write_cycle [LANE_TEST_WRITES];
  logic [3:0] lane_write_value [LANE_TEST_WRITES];
  int lane_writes = 0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    release_edges = 0;
    core_running = 1'b0;
    enabled_since_reset = 1'b0;
    lane_writes = 0;
  end

  always @(posedge rst_n) begin
    release_edges = 0;
  end

  always @(posedge core_clk) begin
    last_core_posedge = $realtime;
    if (rst_n !== 1'b1) begin
      if (reset_edges < 1000) reset_edges++;
    end else if (!core_running && reset_edges >= 2) begin
      release_edges++;
      if (release_edges == 2) begin
        core_running = 1'b1;
        cycle = 0;
        e0_time = $realtime;
        pin_at_e0 = pin_count;
        reset_count++;
      end
    end else begin
      cycle++;
    end
  end

  // constant sample for the host timing cases: I = 64, Q = 0, so each DAC word gives its phasor
  localparam logic [15:0] ADC_CONSTANT = 16'h4000;

  // pattern whose value gives its own edge index
  function automatic logic [15:0] pattern_sample(input longint p);
    longint k;
    logic [7:0] high;
    logic [7:0] low;
    k = p % 65280;
    high = 8'(1 + k / 256);
    low = 8'(k % 256);
    return {high, low};
  endfunction

  function automatic logic [15:0] next_adc_sample(input longint p, input bit rising);
    logic [15:0] sample;
    sample = 16'h0000;
    if (adc_source == 1) begin
      if (!adc_vector_on && adc_vector_go && rising) adc_vector_on = 1'b1;
      if (adc_vector_on && adc_vector_index < adc_vector_count) begin
        sample = adc_mem[adc_vector_index];
        adc_vector_index++;
      end
    end else if (adc_source == 2) begin
      sample = pattern_sample(p);
    end else if (adc_source == 3) begin
      sample = ADC_CONSTANT;
    end
    return sample;
  endfunction

  function automatic longint first_adc_edge_after(input real base, input real now);
    longint k;
    k = longint'($floor((now - base) / period_ns)) + 1;
    if (k < 0) k = 0;
    while (base + k * period_ns - period_ns / 2.0 <= now + 0.001) k++;
    if (k % 2 != 0) k++;
    return k;
  endfunction

  // adc_fclk and data: data change midway between edges, 400 ps from each edge
  initial begin : adc_clock
    longint edge_k;
    bit make_edge;
    bit rising;
    logic [15:0] sample;
    wait (configured);
    edge_k = first_adc_edge_after(adc_base_ns, $realtime);
    forever begin
      #(adc_base_ns + edge_k * period_ns - period_ns / 2.0 - $realtime);
      rising = (adc_fclk == 1'b0);
      make_edge = !rising || adc_run;
      if (!rising || edge_k % 2 == 0) begin
        if (make_edge) begin
          adc_edge_due = 1'b1;
          sample = next_adc_sample(pin_count, rising);
          adc_i = sample[15:8];
          adc_q = sample[7:0];
          #(adc_base_ns + edge_k * period_ns - $realtime);
          adc_fclk = ~adc_fclk;
          pin_value[pin_count % PIN_RING] = sample;
          pin_time[pin_count % PIN_TIME_RING] = $realtime;
          pin_count++;
          adc_edge_due = 1'b0;
        end
      end
      edge_k++;
      if (adc_rebase && adc_fclk == 1'b0) begin
        adc_base_ns = adc_new_base_ns;
        adc_rebase = 1'b0;
        edge_k = first_adc_edge_after(adc_base_ns, $realtime);
      end
    end
  end

  // stop adc_fclk after a falling edge and restart it at a new phase
  // A rising edge decided before adc_run fell still comes, with its falling edge: wait for both.
  task automatic adc_stop();
    adc_run = 1'b0;
    wait (adc_fclk == 1'b0 && !adc_edge_due);
  endtask

  task automatic adc_start(input real base_ns);
    adc_new_base_ns = base_ns;
    adc_rebase = 1'b1;
    wait (adc_rebase == 1'b0);
    adc_run = 1'b1;
  endtask

  task automatic set_adc_phase(input real base_ns);
    adc_stop();
    adc_start(base_ns);
  endtask

  // keep asynchronous edges of the bench apart from clock edges
  task automatic avoid_clock_edges();
    real half;
    real phase;
    int tries;
    half = period_ns / 2.0;
    for (tries = 0; tries < 8; tries++) begin
      phase = $realtime - $floor($realtime / half) * half;
      if (phase < 0.04 || phase > half - 0.04) begin
        #(0.09);
        continue;
      end
      phase = $realtime - adc_base_ns;
      phase = phase - $floor(phase / period_ns) * period_ns;
      if (phase < 0.04 || phase > period_ns - 0.04) begin
        #(0.09);
        continue;
      end
      break;
    end
  endtask

  // reset pulse of at least the given reg_clk cycles, all clocks running
  task automatic pulse_reset(input int reg_cycles);
    real fall_time;
    check_before_reset("before a reset");
    @(posedge reg_clk);
    #(2.0);
    avoid_clock_edges();
    rst_n = 1'b0;
    fall_time = $realtime;
    #(reg_cycles * REG_PERIOD_NS);
    avoid_clock_edges();
    rst_n = 1'b1;
    wait (core_running);
    $display("reset: %0.3f ns low, core cycle 0 at %0.3f ns", $realtime - fall_time, e0_time);
  endtask

  // lanes in test pattern (bits 2:0) and mark state (bit 3) in cycle k: the value in effect at the odd
  // cycle before k's even cycle decides
  function automatic logic [3:0] lane_test_expected(input longint k);
    longint decide;
    logic [3:0] value;
    decide = (k % 2 == 0) ? k - 1 : k - 2;
    value = 4'b0000;
    for (int i = 0; i < lane_writes; i++) begin
      if (lane_write_cycle[i] + 1 <= decide) value = lane_write_value[i];
    end
    return value;
  endfunction

  // lanes in test pattern in cycle k
  function automatic logic [2:0] lanes_expected(input longint k);
    logic [3:0] state;
    state = lane_test_expected(k);
    return state[2:0];
  endfunction

  // first even cycle at or after c + N
  function automatic longint lane_test_boundary(input longint c);
    longint e;
    e = c + LANE_TEST_DELAY;
    if (e % 2 != 0) e++;
    return e;
  endfunction

  // DAC words at each dac_fclk edge
  logic [19:0] edge_word [3];
  longint edge_cycle [3] = '{-1, -1, -1};
  logic [2:0] edge_mask_last = 3'b000;
  logic [2:0] edge_mark_last = 3'b000;
  longint pattern_edges [3] = '{0, 0, 0};
  longint marked_edges [3] = '{0, 0, 0};
  int mark_boundaries [3] = '{0, 0, 0};
  longint echo_edges [3] = '{0, 0, 0};
  int lane_entries = 0;
  int lane_exits = 0;

  function automatic logic [19:0] lane_word(input int a);
    case (a)
      0: return {dac0_i, dac0_q};
      1: return {dac1_i, dac1_q};
      default: return {dac2_i, dac2_q};
    endcase
  endfunction

  // check one lane at one forwarded clock edge
  task automatic lane_edge(input int a, input logic level);
    logic [19:0] word;
    logic [3:0] mask;
    logic [9:0] want_i;
    logic [9:0] want_q;
    logic marked;
    string change;
    string edge_kind;
    if (!core_running) return;
    edge_kind = level ? "rising" : "falling";
    word = lane_word(a);
    edge_word[a] = word;
    edge_cycle[a] = cycle;
    if (level !== ~cycle[0]) begin
      fail_repeated(1, $sformatf("dac_fclk[%0d] %s edge in cycle %0d", a, edge_kind, cycle));
    end
    mask = lane_test_expected(cycle);
    if (mask[a]) begin
      marked = mask[MARK_BIT];
      want_i = marked ? MARKED_I : PATTERN_EVEN;
      want_q = marked ? MARKED_Q : PATTERN_EVEN;
      // odd cycles carry the complements
      if (cycle[0]) begin
        want_i = ~want_i;
        want_q = ~want_q;
      end
      pattern_edges[a]++;
      if (marked) marked_edges[a]++;
      if (word !== {want_i, want_q}) begin
        if (marked) begin
          fail_repeated(0, $sformatf("lane %0d, cycle %0d, %s dac_fclk edge: expected marked word I 0x%03h Q 0x%03h, seen I 0x%03h Q 0x%03h",
                                     a, cycle, edge_kind, want_i, want_q, word[19:10], word[9:0]));
        end else begin
          fail_repeated(0, $sformatf("lane %0d, cycle %0d, %s dac_fclk edge: expected test word 0x%03h on I and Q, seen I 0x%03h Q 0x%03h",
                                     a, cycle, edge_kind, want_i, word[19:10], word[9:0]));
        end
      end
      // mark boundary of a lane that stays in the pattern
      if (edge_mask_last[a] && marked != edge_mark_last[a]) begin
        mark_boundaries[a]++;
        change = marked ? "set" : "cleared";
        $display("lane %0d: mark %s in cycle %0d (%s dac_fclk edge)", a, change, cycle, edge_kind);
      end
      edge_mark_last[a] = marked;
    end else begin
      echo_edges[a]++;
    end
    if (mask[a] != edge_mask_last[a]) begin
      if (mask[a]) lane_entries++;
      else lane_exits++;
      change = mask[a] ? "enters" : "leaves";
      $display("lane %0d: %s test pattern in cycle %0d (%s dac_fclk edge)", a, change, cycle, edge_kind);
      edge_mask_last[a] = mask[a];
    end
  endtask

  always @(dac_fclk[0]) lane_edge(0, dac_fclk[0]);
  always @(dac_fclk[1]) lane_edge(1, dac_fclk[1]);
  always @(dac_fclk[2]) lane_edge(2, dac_fclk[2]);

  always @(posedge rst_n) begin
    edge_mask_last = 3'b000;
    edge_mark_last = 3'b000;
  end

  // saturated words seen at each lane's pins
  bit saturation_counting = 1'b0;
  longint pin_saturations [3] = '{0, 0, 0};

  function automatic bit saturated_word(input logic [19:0] word);
    return word[19:10] == 10'h1FF || word[19:10] == 10'h200 || word[9:0] == 10'h1FF || word[9:0] == 10'h200;
  endfunction

  // DAC lanes: sample between clock edges, as the DAC does
  bit recording = 1'b0;
  longint record_length = 0;
  logic [59:0] observed [];
  bit echo_enabled = 1'b0;
  // lanes left out of the echo check while their antenna's table differs
  logic [2:0] echo_skip_lanes = 3'b000;
  // antenna 0 against antenna 1 while the table timing case runs
  bit table_watch = 1'b0;
  int table_lane_state = 0;
  longint table_off_from = -1;
  longint table_on_from = -1;
  bit dac_unknown_allowed = 1'b0;
  // antenna 0's word while the host timing cases run, every lane equal
  bit phasor_watch = 1'b0;
  logic [19:0] watch_word = 20'h0;
  int watch_changes = 0;
  longint watch_change_cycle = -1;

  function automatic logic [59:0] dac_lanes();
    return {dac2_i, dac2_q, dac1_i, dac1_q, dac0_i, dac0_q};
  endfunction

  always @(negedge core_clk) begin
    last_core_negedge = $realtime;
    #(period_ns / 4.0);
    sample_dac();
  end

  task automatic sample_dac();
    logic [59:0] lanes;
    logic [59:0] edges;
    logic [2:0] expected_fclk;
    lanes = dac_lanes();
    if (core_running) begin
      if (($isunknown(lanes) && !dac_unknown_allowed) || $isunknown(dac_fclk)) begin
        fail_repeated(0, $sformatf("DAC output unknown in cycle %0d: %h fclk %b", cycle, lanes, dac_fclk));
      end
      expected_fclk = cycle[0] ? 3'b000 : 3'b111;
      if (dac_fclk !== expected_fclk) begin
        fail_repeated(1, $sformatf("dac_fclk %b in cycle %0d, expected %b", dac_fclk, cycle, expected_fclk));
      end
      if (recording && cycle < record_length) observed[cycle] = lanes;
      edges = {edge_word[2], edge_word[1], edge_word[0]};
      for (int a = 0; a < 3; a++) begin
        if (edge_cycle[a] != cycle) begin
          fail_repeated(1, $sformatf("no dac_fclk[%0d] edge in cycle %0d", a, cycle));
        end else if (edges[20 * a +: 20] !== lanes[20 * a +: 20]) begin
          fail_repeated(0, $sformatf("lane %0d changed between the dac_fclk edge and mid-cycle in cycle %0d", a, cycle));
        end
      end
      if (saturation_counting) begin
        for (int a = 0; a < 3; a++) if (saturated_word(edges[20 * a +: 20])) pin_saturations[a]++;
      end
      if (echo_enabled) echo_step(cycle, edges, lanes_expected(cycle) | echo_skip_lanes);
      if (table_watch) table_lane_step(cycle, edges);
      if (phasor_watch) phasor_lane_step(cycle, edges);
    end else if (reset_edges >= 3) begin
      if (lanes !== 60'd0 || dac_fclk !== 3'b000) begin
        fail_repeated(2, $sformatf("in reset the DAC lanes carry %h, dac_fclk %b", lanes, dac_fclk));
      end
    end
  endtask

  // DAC data change only on core_clk rising edges, forwarded clocks only on falling edges
  always @(dac0_i or dac0_q or dac1_i or dac1_q or dac2_i or dac2_q) begin
    if (core_running && $realtime != last_core_posedge) begin
      fail($sformatf("DAC data changed %0.3f ns after a core_clk rising edge", $realtime - last_core_posedge));
    end
  end

  always @(dac_fclk) begin
    if (core_running && $realtime != last_core_negedge) begin
      fail($sformatf("dac_fclk changed %0.3f ns after a core_clk falling edge", $realtime - last_core_negedge));
    end
  end

  // register port monitor
  int ack_count = 0;
  logic [31:0] ack_rdata = 32'h0;
  bit access_open = 1'b0;
  bit ack_previous = 1'b0;
  int reg_reset_edges = 0;
  int reg_release_edges = 0;
  bit reg_reset_done = 1'b0;
  real last_reg_posedge = -1.0;
  real last_ack_ns = 0.0;

  always @(negedge rst_n) begin
    reg_reset_edges = 0;
    reg_release_edges = 0;
  end

  always @(posedge reg_clk) begin
    last_reg_posedge = $realtime;
    if (rst_n !== 1'b1) begin
      if (reg_reset_edges < 1000) reg_reset_edges++;
      if (reg_reset_edges >= 3) reg_reset_done = 1'b1;
    end else if (reg_reset_done && reg_release_edges < 1000) begin
      reg_release_edges++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && reg_reset_done) begin
      ack_count++;
      last_ack_ns = $realtime;
      ack_rdata = reg_rdata;
      if (rst_n !== 1'b1 && reg_reset_edges >= 3) fail("reg_ack while the register port is in reset");
      else if (rst_n === 1'b1 && reg_release_edges < 3) fail("reg_ack before the register port left reset");
      else if (!access_open) fail("reg_ack with no access outstanding");
      if (ack_previous) fail("reg_ack high for more than one reg_clk cycle");
      if ($isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack");
    end
    if (rst_n === 1'b1 && reg_release_edges >= 3 && $isunknown(reg_ack)) fail("reg_ack unknown after reset");
    ack_previous = (reg_ack === 1'b1);
  end

  // register port driver: inputs change 1 ns after a reg_clk rising edge
  task automatic reg_align();
    if ($realtime != last_reg_posedge) @(posedge reg_clk);
    #(1.0);
  endtask

  // one driver process performs every access; tests hand it requests
  bit driver_request = 1'b0;
  bit driver_write = 1'b0;
  logic [15:0] driver_address = 16'h0;
  logic [31:0] driver_wdata = 32'h0;
  logic [31:0] driver_rdata = 32'h0;
  int driver_hold = 0;

  // host kinds: HOST_HOLD holds reg_req until it sees reg_ack, then for driver_hold edges; HOST_DROP drops reg_req
  // after the starting edge; HOST_RAISE drops it after the starting edge, raises it again at the edge at which it
  // sees reg_ack with the fields still driven, and holds it there for driver_hold edges
  localparam int HOST_HOLD = 0;
  localparam int HOST_DROP = 1;
  localparam int HOST_RAISE = 2;
  int driver_host = HOST_HOLD;
  // a chained access starts at the edge after the one at which the access before it ended
  bit driver_chain = 1'b0;
  real driver_end_time = -1.0;
  // edge at which the host saw reg_ack, counted from the starting edge as edge 0
  int driver_ack_edge = -1;

  // acknowledge edge classes (register port rules): every register access other than CTRL with swap = 1 exactly
  // at edge 4; CTRL with swap = 1 at edges 4 to 9; a trajectory access by edge 5, an antenna-table access by edge
  // 6, a capture-buffer read by edge 10, an oscillator access by edge 15
  localparam int ACK_CLASSES = 6;
  localparam int CLASS_REGISTER = 0;
  localparam int CLASS_SWAP = 1;
  localparam int CLASS_TRAJECTORY = 2;
  localparam int CLASS_TABLE = 3;
  localparam int CLASS_CAPTURE = 4;
  localparam int CLASS_OSCILLATOR = 5;
  localparam int ACK_EDGE_EARLIEST [ACK_CLASSES] = '{4, 4, 1, 1, 1, 1};
  localparam int ACK_EDGE_LATEST [ACK_CLASSES] = '{4, 9, 5, 6, 10, 15};
  // The register port takes accesses from about the fourth reg_clk edge after rst_n rises, so an access that
  // starts earlier waits for it; accesses that start this many edges or more after the rise are measured.
  localparam int ACK_EDGE_SETTLE = 6;
  int ack_edge_largest [ACK_CLASSES] = '{-1, -1, -1, -1, -1, -1};
  int ack_edge_accesses [ACK_CLASSES] = '{0, 0, 0, 0, 0, 0};
  int ack_edge_outside [ACK_CLASSES] = '{0, 0, 0, 0, 0, 0};

  function automatic string ack_class_name(input int kind);
    case (kind)
      CLASS_REGISTER: return "register";
      CLASS_SWAP: return "CTRL.swap";
      CLASS_TRAJECTORY: return "trajectory";
      CLASS_TABLE: return "antenna table";
      CLASS_CAPTURE: return "capture buffer";
      default: return "oscillator";
    endcase
  endfunction

  // class of an access by the address decode of the register map
  function automatic int ack_class(input bit write, input logic [15:0] address, input logic [31:0] data);
    if (write && address == ADDR_CTRL && data[1]) return CLASS_SWAP;
    if (address >= ADDR_BANK_A && address < ADDR_OSCILLATOR) return CLASS_TRAJECTORY;
    if (address >= ADDR_OSCILLATOR && address < ADDR_OSCILLATOR + 64) return CLASS_OSCILLATOR;
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h0300) return CLASS_TABLE;
    if (!write && address >= ADDR_CAPTURE && address < ADDR_CAPTURE + 256) return CLASS_CAPTURE;
    return CLASS_REGISTER;
  endfunction

  function automatic string ack_bound_text(input int kind);
    if (ACK_EDGE_EARLIEST[kind] == ACK_EDGE_LATEST[kind]) return $sformatf("exactly edge %0d", ACK_EDGE_LATEST[kind]);
    if (ACK_EDGE_EARLIEST[kind] > 1) return $sformatf("edges %0d to %0d", ACK_EDGE_EARLIEST[kind], ACK_EDGE_LATEST[kind]);
    return $sformatf("by edge %0d", ACK_EDGE_LATEST[kind]);
  endfunction

  // hold one measured acknowledge edge to its class's bounds; the first three misses of each class are printed
  task automatic check_ack_edge(input bit write, input logic [15:0] address, input logic [31:0] data, input int edge_index);
    int kind;
    string access;
    kind = ack_class(write, address, data);
    ack_edge_accesses[kind]++;
    if (edge_index > ack_edge_largest[kind]) ack_edge_largest[kind] = edge_index;
    if (edge_index < ACK_EDGE_EARLIEST[kind] || edge_index > ACK_EDGE_LATEST[kind]) begin
      ack_edge_outside[kind]++;
      if (write) access = "write";
      else access = "read";
      if (ack_edge_outside[kind] <= 3) begin
        fail($sformatf("%s of 0x%04h (%s): reg_ack seen at edge %0d of the access, bound %s", access, address,
                       ack_class_name(kind), edge_index, ack_bound_text(kind)));
      end else begin
        error_count++;
      end
    end
  endtask

  // largest acknowledge edge of each class in this run
  task automatic report_ack_edges();
    string line;
    line = "ack edges, largest per class:";
    for (int k = 0; k < ACK_CLASSES; k++) begin
      line = {line, $sformatf(" %s ", ack_class_name(k))};
      if (ack_edge_accesses[k] == 0) line = {line, "none"};
      else line = {line, $sformatf("%0d", ack_edge_largest[k])};
      line = {line, $sformatf(" (bound %s; %0d accesses, %0d outside);", ack_bound_text(k), ack_edge_accesses[k],
                              ack_edge_outside[k])};
    end
    $display("%s", line);
  endtask

  // time in which an access must end, from the vector format
  function automatic int access_budget(input logic [15:0] address);
    if (address >= ADDR_OSCILLATOR && address < ADDR_OSCILLATOR + 64) return 4 * FRAME_CYCLES;
    if (address >= ADDR_TABLE && address < ADDR_CAPTURE + 256) return 3 * FRAME_CYCLES;
    return 2 * FRAME_CYCLES;
  endfunction

  longint longest_access = 0;

  // perform cycle of an access: launch cycle plus an offset that FRAME reads measure
  int access_offset = -1;
  int offset_low = 0;
  int offset_high = 63;
  int launch_want = -1;
  // frame cycle in which the next access must be performed, for launch_want 3
  int perform_want = 0;
  // launch_want 4: the access after this one, pair_edges reg_clk edges later, is performed in frame cycle pair_want
  int pair_edges = 6;
  int pair_want = 0;
  // launch_want 6: a frame cycle whose bit is set in perform_set, with the edge SPAN_EDGES reg_clk cycles after the
  // launch edge as few whole cycles after it as those edges allow (edge_span 0)
  localparam int SPAN_EDGES = 5;
  logic [FRAME_CYCLES-1:0] perform_set = '0;
  real driver_launch_time = 0.0;
  longint driver_launch_cycle = -1;
  longint last_lane_write_cycle = -1;
  longint lane_write_spacing = -1;
  int lane_parities [2][2] = '{'{0, 0}, '{0, 0}};
  // mark changes while a lane stays in the pattern, by parity of c and new mark
  int mark_parities [2][2] = '{'{0, 0}, '{0, 0}};

  // core cycle at a time after cycle 0
  function automatic longint cycle_at(input real t);
    return longint'($floor((t - e0_time) / period_ns + 1.0e-9));
  endfunction

  // launch edge choice: -1 any, 0 or 1 the parity of the perform cycle, 2 an edge that narrows the offset,
  // 3 the frame cycle perform_want, 4 the pair of pair_fits, 5 any edge clear of core_clk edges, 6 a frame cycle of
  // perform_set at edge_span 0
  function automatic bit launch_fits(input real t);
    longint launch;
    real phase;
    int span;
    int j;
    if (launch_want < 0 || !core_running) return 1'b1;
    launch = cycle_at(t);
    phase = t - e0_time - launch * period_ns;
    if (phase < 0.05 || phase > period_ns - 0.05) return 1'b0;
    if (launch_want == 3) return int'((launch + access_offset) % FRAME_CYCLES) == perform_want;
    if (launch_want == 4) return pair_fits(t);
    if (launch_want == 5) return 1'b1;
    if (launch_want == 6) begin
      return edge_span(t) == 0 && perform_set[(launch + access_offset) % FRAME_CYCLES];
    end
    if (launch_want == 2) begin
      j = 64 - int'(launch % 64);
      span = offset_high - offset_low;
      if (span >= 4) return j > offset_low + span / 4 && j <= offset_high - span / 4;
      return j > offset_low && j <= offset_high;
    end
    return int'((launch + access_offset) % 2) == launch_want;
  endfunction

  // cycles from a launch edge to the edge SPAN_EDGES reg_clk cycles later, less the whole cycles in that time: 0 or 1
  // for a later edge clear of core_clk edges, else -1
  function automatic int edge_span(input real t);
    real t_later;
    real phase;
    longint later;
    longint cycles;
    t_later = t + SPAN_EDGES * REG_PERIOD_NS;
    later = cycle_at(t_later);
    phase = t_later - e0_time - later * period_ns;
    if (phase < 0.05 || phase > period_ns - 0.05) return -1;
    cycles = later - cycle_at(t) - longint'($floor(SPAN_EDGES * REG_PERIOD_NS / period_ns));
    if (cycles < 0 || cycles > 1) return -1;
    return int'(cycles);
  endfunction

  // second access of a pair: its launch edge clear of core_clk edges, its perform cycle as asked
  function automatic bit pair_fits(input real t);
    real t_second;
    real phase;
    longint second;
    longint second_perform;
    t_second = t + pair_edges * REG_PERIOD_NS;
    second = cycle_at(t_second);
    phase = t_second - e0_time - second * period_ns;
    if (phase < 0.05 || phase > period_ns - 0.05) return 1'b0;
    second_perform = second + access_offset;
    return int'(second_perform % FRAME_CYCLES) == pair_want;
  endfunction

  // record a LANE_TEST write at its launch, before its entry can show
  task automatic record_lane_write(input longint launch, input logic [31:0] data);
    longint c;
    logic [3:0] previous;
    string parity;
    if (access_offset < 0) begin
      fail("LANE_TEST written before the bench has measured the access offset");
      return;
    end
    if (lane_writes >= LANE_TEST_WRITES) begin
      fail($sformatf("more than %0d LANE_TEST writes since the reset", LANE_TEST_WRITES));
      return;
    end
    c = launch + access_offset;
    if (last_lane_write_cycle >= 0 && (lane_write_spacing < 0 || c - last_lane_write_cycle < lane_write_spacing)) begin
      lane_write_spacing = c - last_lane_write_cycle;
    end
    last_lane_write_cycle = c;
    previous = (lane_writes > 0) ? lane_write_value[lane_writes - 1] : 4'b0000;
    lane_write_cycle[lane_writes] = c;
    lane_write_value[lane_writes] = data[3:0];
    lane_writes++;
    lane_parities[c % 2][data[2:0] != 3'b000]++;
    if ((previous[2:0] & data[2:0]) != 3'b000 && previous[MARK_BIT] != data[MARK_BIT]) begin
      mark_parities[c % 2][data[MARK_BIT]]++;
    end
    parity = (c % 2 == 0) ? "even" : "odd";
    $display("LANE_TEST 0x%08h performed in cycle %0d (%s): lanes change from cycle %0d", data, c, parity,
             lane_test_boundary(c));
  endtask

  initial begin : register_driver
    int acks_before;
    int waited;
    longint start_cycle;
    int start_resets;
    bit start_running;
    int start_release_edges;
    real launch_phase;
    wait (configured);
    forever begin
      wait (driver_request);
      if (driver_chain) begin
        // start at the edge after the one at which the access before ended
        if ($realtime != driver_end_time) begin
          abort_run($sformatf("chained access to 0x%04h asked for %0.3f ns after the access before ended",
                              driver_address, $realtime - driver_end_time));
        end
        #(1.0);
      end else begin
        reg_align();
        waited = 0;
        while (!launch_fits(last_reg_posedge + REG_PERIOD_NS)) begin
          @(posedge reg_clk);
          #(1.0);
          waited++;
          if (waited > 4000) abort_run("no reg_clk edge gives the launch that the test asks for");
        end
      end
      reg_we = driver_write;
      reg_addr = driver_address;
      reg_wdata = driver_wdata;
      // A miss stays in STATUS until a read shows it: no write of the bench or a host list clears tap_miss.
      if (driver_write && driver_address == ADDR_STATUS) reg_wdata[TAP_MISS] = 1'b0;
      if (driver_write && driver_address == ADDR_SCAT_EN && (driver_wdata & SCAT_MASK) != 32'h0) begin
        enabled_since_reset = 1'b1;
      end
      reg_req = 1'b1;
      access_open = 1'b1;
      acks_before = ack_count;
      waited = 0;
      while (ack_count == acks_before) begin
        @(posedge reg_clk);
        waited++;
        if (waited == 1) begin
          // count the access time from the starting edge
          start_cycle = cycle;
          start_resets = reset_count;
          start_running = core_running && rst_n === 1'b1;
          start_release_edges = reg_release_edges;
          driver_launch_cycle = core_running ? cycle_at($realtime) : -1;
          driver_launch_time = $realtime;
          // an edge within 50 ps of a core_clk edge has no sure launch cycle
          if (driver_launch_cycle >= 0) begin
            launch_phase = $realtime - e0_time - driver_launch_cycle * period_ns;
            if (launch_phase < 0.05 || launch_phase > period_ns - 0.05) driver_launch_cycle = -1;
            else if (driver_launch_cycle != cycle) begin
              fail($sformatf("launch cycle %0d by time, %0d by count", driver_launch_cycle, cycle));
            end
          end
          if (driver_write && driver_address == ADDR_LANE_TEST && core_running) begin
            if (driver_launch_cycle < 0) fail("LANE_TEST write launched within 50 ps of a core_clk edge");
            else record_lane_write(driver_launch_cycle, driver_wdata);
          end
          // drop reg_req after the starting edge; the fields stay driven until reg_ack is seen
          if (driver_host != HOST_HOLD) begin
            #(1.0);
            reg_req = 1'b0;
          end
        end else if (driver_host == HOST_RAISE) begin
          // raise reg_req as reg_ack rises, so that it is 1 at the edge at which the host sees reg_ack
          #(1.0);
          if (reg_ack === 1'b1) reg_req = 1'b1;
        end
        if (waited > ACK_TIMEOUT_CYCLES) begin
          abort_run($sformatf("no reg_ack for %s of 0x%04h in %0d reg_clk cycles", driver_write ? "write" : "read",
                              driver_address, ACK_TIMEOUT_CYCLES));
        end
      end
      // take this edge, at which the host sees reg_ack, as the acknowledge edge
      driver_ack_edge = waited - 1;
      driver_rdata = ack_rdata;
      if (!driver_write && driver_address == ADDR_STATUS) check_status_word(driver_rdata);
      // hold the time from the starting edge to this edge to the budget (section Register port)
      if (start_running && core_running && reset_count == start_resets) begin
        if (cycle - start_cycle > longest_access) longest_access = cycle - start_cycle;
        if (cycle - start_cycle > access_budget(driver_address)) begin
          fail($sformatf("access to 0x%04h took %0d cycles from its starting edge to reg_ack, more than %0d",
                         driver_address, cycle - start_cycle, access_budget(driver_address)));
        end
        // measure the acknowledge edge of an access that starts after the port has left reset
        if (start_release_edges >= ACK_EDGE_SETTLE) check_ack_edge(driver_write, driver_address, driver_wdata, driver_ack_edge);
      end
      if (driver_host == HOST_HOLD) begin
        repeat (driver_hold) @(posedge reg_clk);
        #(1.0);
        reg_req = 1'b0;
        @(posedge reg_clk);
        access_open = 1'b0;
      end else begin
        // close the access at the edge at which reg_ack is seen
        access_open = 1'b0;
        if (driver_host == HOST_RAISE) begin
          if (reg_req !== 1'b1) fail($sformatf("access to 0x%04h: reg_req not raised at the edge of reg_ack", driver_address));
          repeat (driver_hold) @(posedge reg_clk);
          if (ack_count != acks_before + 1) begin
            fail($sformatf("access to 0x%04h: the rise of reg_req at the edge of its reg_ack started an access, %0d further reg_ack in %0d reg_clk cycles",
                           driver_address, ack_count - acks_before - 1, driver_hold));
          end
          #(1.0);
          reg_req = 1'b0;
          @(posedge reg_clk);
        end
      end
      if (ack_count != acks_before + 1) begin
        fail($sformatf("access to 0x%04h acknowledged %0d times", driver_address, ack_count - acks_before));
      end
      driver_end_time = $realtime;
      driver_request = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int hold_cycles);
    driver_write = write;
    driver_address = address;
    driver_wdata = data;
    driver_hold = hold_cycles;
    driver_request = 1'b1;
    wait (!driver_request);
    read_data = driver_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, 0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data, 0);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [63:0] word);
    reg_write(ADDR_STAGE, word[63:32]);
    reg_write(address, word[31:0]);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(ADDR_STAGE, high);
    word = {high, low};
  endtask

  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_frame(input longint frame);
    wait (core_running && cycle >= frame * FRAME_CYCLES);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h0000_007F);
  endtask

  // fail on tap_miss in every STATUS read
  task automatic check_status_word(input logic [31:0] status);
    status_checks++;
    if (status[TAP_MISS] !== 1'b0) begin
      status_misses++;
      fail($sformatf("STATUS 0x%08h read in cycle %0d%s: tap_miss set", status, cycle,
                     (status_context == "") ? "" : {", ", status_context}));
    end
  endtask

  // one STATUS read
  task automatic check_tap_miss(input string what);
    logic [31:0] status;
    status_context = what;
    read_status(status);
    status_context = "";
  endtask

  // read STATUS before a reset, which clears tap_miss; a tap streams only after an enable since the reset
  task automatic check_before_reset(input string what);
    if (enabled_since_reset) check_tap_miss(what);
  endtask

  // end of every run
  task automatic check_end_of_run();
    if (!core_running || rst_n !== 1'b1) begin
      fail("end of run: the core is in reset, so STATUS cannot be read for tap_miss");
      return;
    end
    check_tap_miss("at the end of the run");
    $display("tap_miss: set in %0d of %0d STATUS reads", status_misses, status_checks);
  endtask

  // round and saturate one part of an antenna sum
  function automatic logic [9:0] round_saturate(input int sum, input int shift);
    int rounded;
    if (shift == 0) rounded = sum;
    else rounded = (sum + (1 << (shift - 1))) >>> shift;
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return 10'(rounded);
  endfunction

  // test case vectors
  logic [31:0] case_mem [8];
  logic [67:0] host_mem [HOST_LINES];
  logic [87:0] param_mem [PARAM_LINES];
  int case_scatterers = 0;
  int case_param_frames = 0;
  int case_start_frame = 0;
  int case_adc_count = 0;
  int case_frames = 0;
  longint case_pin_base = 0;
  real case_edge_time = 0.0;
  real case_e0_time = 0.0;
  bit host_stop = 1'b0;
  bit host_busy = 1'b0;
  bit host_done = 1'b0;
  int host_accesses = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string folder;
    folder = {VECTOR_DIR, "/", name, "/"};
    if (!file_exists({folder, "case.mem"}) || !file_exists({folder, "params.mem"}) ||
        !file_exists({folder, "host.mem"}) || !file_exists({folder, "adc.mem"})) begin
      return 1'b0;
    end
    foreach (case_mem[i]) case_mem[i] = 32'h0;
    $readmemh({folder, "case.mem"}, case_mem);
    $readmemh({folder, "params.mem"}, param_mem);
    $readmemh({folder, "host.mem"}, host_mem);
    $readmemh({folder, "adc.mem"}, adc_mem);
    case_scatterers = case_mem[0];
    case_param_frames = case_mem[1];
    case_start_frame = case_mem[2];
    case_adc_count = case_mem[3];
    case_frames = case_mem[4];
    return 1'b1;
  endfunction

  // host list: each access starts at cycle 0 of its frame or after the one earlier
  task automatic play_host();
    int index;
    logic [67:0] line;
    logic [15:0] frame;
    logic [3:0] kind;
    logic [31:0] data;
    index = 0;
    host_done = 1'b0;
    host_accesses = 0;
    forever begin
      line = host_mem[index];
      frame = line[67:52];
      if (frame == 16'hFFFF || $isunknown(line) || index >= HOST_LINES) break;
      wait_frame(frame);
      if (host_stop) break;
      host_busy = 1'b1;
      kind = line[51:48];
      reg_access(kind == 4'd1, line[47:32], line[31:0], data, 0);
      if (kind == 4'd0 && data !== line[31:0]) begin
        fail($sformatf("host line %0d, frame %0d: read 0x%04h gave 0x%08h, expected 0x%08h", index, frame,
                       line[47:32], data, line[31:0]));
      end
      host_busy = 1'b0;
      host_accesses++;
      index++;
    end
    host_done = 1'b1;
  endtask

  // output function of the specification for one DAC cycle
  function automatic logic [15:0] case_pin(input longint q);
    longint p;
    p = case_pin_base + q;
    if (p < 0 || p >= pin_count) return 16'h0000;
    return pin_value[p % PIN_RING];
  endfunction

  function automatic logic [59:0] expected_output(input longint t, input int offset, input longint frame,
                                                  input int first_stored);
    int sum_i [3];
    int sum_q [3];
    int s;
    int a;
    int line_index;
    longint q;
    logic [87:0] line;
    logic [15:0] x;
    logic [23:0] phasor;
    int x_i;
    int x_q;
    int p_i;
    int p_q;
    logic [59:0] result;
    if (frame < 0) return 60'd0;
    for (a = 0; a < 3; a++) begin
      sum_i[a] = 0;
      sum_q[a] = 0;
    end
    for (s = 0; s < case_scatterers; s++) begin
      line_index = int'(frame) * (case_scatterers + 1) + 1 + s;
      line = param_mem[line_index];
      if (line[87:84] == 4'd0) continue;
      q = t - offset - line[83:72];
      if (q < first_stored) continue;
      x = case_pin(q);
      if (x == 16'h0000) continue;
      x_i = $signed(x[15:8]);
      x_q = $signed(x[7:0]);
      for (a = 0; a < 3; a++) begin
        phasor = line[71 - 24 * a -: 24];
        p_i = $signed(phasor[23:12]);
        p_q = $signed(phasor[11:0]);
        sum_i[a] += x_i * p_i - x_q * p_q;
        sum_q[a] += x_i * p_q + x_q * p_i;
      end
    end
    line = param_mem[int'(frame) * (case_scatterers + 1)];
    for (a = 0; a < 3; a++) begin
      result[20 * a + 10 +: 10] = round_saturate(sum_i[a], int'(line[4 * a +: 4]));
      result[20 * a +: 10] = round_saturate(sum_q[a], int'(line[4 * a +: 4]));
    end
    return result;
  endfunction

  // first stored sample matters only when an enabled tap reaches a nonzero pin inside its range
  function automatic bit start_matters(input longint t, input int offset, input longint frame);
    int s;
    longint q;
    logic [87:0] line;
    if (frame < 0) return 1'b0;
    for (s = 0; s < case_scatterers; s++) begin
      line = param_mem[int'(frame) * (case_scatterers + 1) + 1 + s];
      if (line[87:84] == 4'd0) continue;
      q = t - offset - line[83:72];
      if (q > START_MIN && q < START_MIN + 64 && case_pin(q) != 16'h0000) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint floor_frame(input longint t);
    return (t + 64 * FRAME_CYCLES) / FRAME_CYCLES - 64;
  endfunction

  function automatic string lanes_text(input logic [59:0] lanes);
    return $sformatf("(%0d,%0d) (%0d,%0d) (%0d,%0d)",
                     $signed(lanes[19:10]), $signed(lanes[9:0]), $signed(lanes[39:30]), $signed(lanes[29:20]),
                     $signed(lanes[59:50]), $signed(lanes[49:40]));
  endfunction

  // scoreboard: keep every alignment that explains all samples so far
  // variable bounds keep the simulator from unrolling the search loops
  bit [63:0] alive [OFFSET_COUNT][FRAME_OFFSET_COUNT];
  int offset_count = OFFSET_COUNT;
  int frame_offset_count = FRAME_OFFSET_COUNT;
  int start_count = 64;
  int case_offset = 0;
  int case_latency_cycles = 0;
  real case_latency_ns = 0.0;
  int case_throughput_pct = 0;
  longint inject_cycle = -1;

  function automatic logic [59:0] checked_expected(input longint t, input int offset, input longint frame,
                                                   input int first_stored);
    logic [59:0] value;
    value = expected_output(t, offset, frame, first_stored);
    if (t == inject_cycle) value[10] = ~value[10];
    return value;
  endfunction

  // frames in which every scatterer is disabled give 0 under every alignment
  bit frame_quiet [];
  bit offset_dead [OFFSET_COUNT];

  function automatic bit quiet(input longint frame);
    if (frame < 0 || frame >= case_param_frames) return 1'b1;
    return frame_quiet[frame];
  endfunction

  task automatic find_quiet_frames();
    frame_quiet = new[case_param_frames];
    foreach (frame_quiet[f]) begin
      frame_quiet[f] = 1'b1;
      for (int s = 0; s < case_scatterers; s++) begin
        if (param_mem[f * (case_scatterers + 1) + 1 + s][87:84] != 4'd0) frame_quiet[f] = 1'b0;
      end
    end
  endtask

  task automatic find_candidate(output int offset_index, output int frame_offset, output int start_index);
    offset_index = -1;
    frame_offset = -1;
    start_index = -1;
    for (int g = 0; g < offset_count; g++) begin
      if (offset_dead[g]) continue;
      for (int f = 0; f < frame_offset_count; f++) begin
        if (alive[g][f] != 64'd0) begin
          offset_index = g;
          frame_offset = f;
          for (int b = 0; b < start_count; b++) begin
            if (alive[g][f][b]) begin
              start_index = b;
              break;
            end
          end
          return;
        end
      end
    end
  endtask

  task automatic score_case(input string name, output bit passed);
    longint total;
    longint t;
    longint frame_high;
    longint frame;
    longint boundary;
    int g;
    int offset;
    int side;
    int row_low;
    int row_high;
    int row;
    int b;
    int offsets_alive;
    longint unique_from;
    bit [63:0] union_rows;
    bit [63:0] agreeing;
    logic [59:0] seen;
    logic [59:0] expected;
    int rep_g;
    int rep_f;
    int rep_b;
    longint nonzero [3];
    longint correct [3];
    longint window_start;
    int lane;
    int least;
    int frame_offsets;
    passed = 1'b0;
    total = longint'(case_frames) * FRAME_CYCLES;
    for (g = 0; g < offset_count; g++) begin
      for (row = 0; row < frame_offset_count; row++) alive[g][row] = {64{1'b1}};
      offset_dead[g] = 1'b0;
    end
    find_quiet_frames();
    unique_from = -1;
    offsets_alive = offset_count;
    for (t = 0; t < total; t++) begin
      seen = observed[t];
      // a zero sample in quiet frames agrees with every alignment and changes none
      frame_high = floor_frame(t);
      if (seen == 60'd0 && t != inject_cycle && quiet(frame_high) && quiet(frame_high - 1)) continue;
      find_candidate(rep_g, rep_f, rep_b);
      offsets_alive = 0;
      for (g = 0; g < offset_count; g++) begin
        if (offset_dead[g]) continue;
        offset = OFFSET_MIN + g;
        union_rows = 64'd0;
        for (row = 0; row < frame_offset_count; row++) union_rows |= alive[g][row];
        if (union_rows == 64'd0) continue;
        frame_high = floor_frame(t);
        boundary = t - frame_high * FRAME_CYCLES;
        for (side = 0; side < 2; side++) begin
          if (side == 0) begin
            frame = frame_high;
            row_low = 0;
            row_high = (boundary < frame_offset_count - 1) ? int'(boundary) : frame_offset_count - 1;
          end else begin
            frame = frame_high - 1;
            row_low = int'(boundary) + 1;
            row_high = frame_offset_count - 1;
          end
          if (row_low > row_high || frame >= case_param_frames) continue;
          union_rows = 64'd0;
          for (row = row_low; row <= row_high; row++) union_rows |= alive[g][row];
          if (union_rows == 64'd0) continue;
          if (!start_matters(t, offset, frame)) begin
            expected = checked_expected(t, offset, frame, START_MIN);
            agreeing = (expected == seen) ? {64{1'b1}} : 64'd0;
          end else begin
            agreeing = 64'd0;
            for (b = 0; b < start_count; b++) begin
              if (union_rows[b]) begin
                expected = checked_expected(t, offset, frame, START_MIN + b);
                agreeing[b] = (expected == seen);
              end
            end
          end
          for (row = row_low; row <= row_high; row++) alive[g][row] &= agreeing;
        end
        union_rows = 64'd0;
        for (row = 0; row < frame_offset_count; row++) union_rows |= alive[g][row];
        if (union_rows != 64'd0) offsets_alive++;
        else offset_dead[g] = 1'b1;
      end
      if (offsets_alive == 0) begin
        if (rep_g >= 0) begin
          expected = checked_expected(t, OFFSET_MIN + rep_g, floor_frame(t - rep_f), START_MIN + rep_b);
          fail($sformatf("case %s, DAC cycle %0d (frame %0d): seen %s, expected %s", name, t,
                         floor_frame(t - rep_f), lanes_text(seen), lanes_text(expected)));
        end
        return;
      end
      if (offsets_alive == 1 && unique_from < 0) unique_from = t;
      if (offsets_alive > 1) unique_from = -1;
    end
    find_candidate(rep_g, rep_f, rep_b);
    if (unique_from < 0) begin
      fail($sformatf("case %s: %0d pin-to-DAC offsets explain the samples; the case cannot align the stream", name,
                     offsets_alive));
      return;
    end
    case_offset = OFFSET_MIN + rep_g;
    for (lane = 0; lane < 3; lane++) begin
      nonzero[lane] = 0;
      correct[lane] = 0;
    end
    window_start = -1;
    for (t = 0; t < total; t++) begin
      frame = floor_frame(t - rep_f);
      if (frame >= case_param_frames) continue;
      expected = checked_expected(t, case_offset, frame, START_MIN + rep_b);
      if (expected != 60'd0 && window_start < 0 && t >= unique_from) window_start = t;
      if (window_start < 0) continue;
      for (lane = 0; lane < 3; lane++) begin
        if (expected[20 * lane +: 20] != 20'd0) nonzero[lane]++;
        if (expected[20 * lane +: 20] == observed[t][20 * lane +: 20]) correct[lane]++;
      end
    end
    least = 100;
    for (lane = 0; lane < 3; lane++) begin
      if (window_start >= 0 && total > window_start) begin
        if (int'(correct[lane] * 100 / (total - window_start)) < least) least = int'(correct[lane] * 100 / (total - window_start));
      end
      if (nonzero[lane] < 64) begin
        fail($sformatf("case %s: antenna %0d has %0d nonzero expected samples; too few to check", name, lane,
                       nonzero[lane]));
        return;
      end
    end
    case_throughput_pct = least;
    case_latency_ns = case_e0_time + case_offset * period_ns - case_edge_time;
    case_latency_cycles = int'($ceil(case_latency_ns / period_ns - 0.001));
    frame_offsets = 0;
    for (row = 0; row < frame_offset_count; row++) begin
      if (alive[rep_g][row] != 64'd0) frame_offsets++;
    end
    if (alive[rep_g][SELECT_TO_DAC_STAGES] == 64'd0) begin
      fail($sformatf("case %s: frame boundaries reach the DAC pins %0d cycles after the select, not %0d", name, rep_f,
                     SELECT_TO_DAC_STAGES));
    end
    $display("case %s: one pin-to-DAC offset, %0d, from DAC cycle %0d; frame offset %0d (%0d left), first stored sample %0d",
             name, case_offset, unique_from, rep_f, frame_offsets, START_MIN + rep_b);
    $display("case %s: DAC cycles 0 to %0d equal the output function; from cycle %0d, nonzero samples %0d %0d %0d",
             name, total - 1, window_start, nonzero[0], nonzero[1], nonzero[2]);
    $display("case %s: zero-delay latency %0.3f ns, %0d cycles", name, case_latency_ns, case_latency_cycles);
    if (case_latency_cycles > LATENCY_LIMIT_CYCLES) begin
      fail($sformatf("case %s: zero-delay latency %0d cycles exceeds %0d", name, case_latency_cycles,
                     LATENCY_LIMIT_CYCLES));
    end
    passed = 1'b1;
  endtask

  // one vector case from reset: host list, ADC samples, scoreboard
  task automatic run_case(input string name, input real adc_phase_ns, output bit passed);
    logic [31:0] status;
    int frames;
    passed = 1'b0;
    if (!load_case(name)) begin
      fail($sformatf("case %s: vectors missing in %s/%s", name, VECTOR_DIR, name));
      return;
    end
    if (case_scatterers != N_SCAT) begin
      fail($sformatf("case %s: written for %0d scatterers, the block has %0d", name, case_scatterers, N_SCAT));
      return;
    end
    if (inject == "expected") inject_cycle = longint'(case_start_frame + 8) * FRAME_CYCLES + 17;
    frames = case_frames;
    if (frames > case_param_frames) frames = case_param_frames;
    $display("case %s: %0d frames, ADC from frame %0d, %0d samples, adc_fclk phase %0.3f ns", name, frames,
             case_start_frame, case_adc_count, adc_phase_ns);
    adc_source = 0;
    adc_vector_go = 1'b0;
    adc_vector_on = 1'b0;
    adc_vector_index = 0;
    adc_vector_count = case_adc_count;
    set_adc_phase(adc_phase_ns);
    pulse_reset(RESET_REG_CYCLES + 1);
    case_frames = frames;
    case_pin_base = pin_at_e0;
    case_e0_time = e0_time;
    record_length = longint'(frames) * FRAME_CYCLES;
    observed = new[record_length];
    foreach (observed[i]) observed[i] = 60'd0;
    recording = 1'b1;
    adc_source = 1;
    host_stop = 1'b0;
    fork
      play_host();
    join_none
    wait (pin_count > case_pin_base);
    case_edge_time = pin_time[case_pin_base % PIN_TIME_RING];
    wait_frame(case_start_frame);
    adc_vector_go = 1'b1;
    for (int f = 16; f < frames; f += 16) begin
      wait_frame(f);
      $display("case %s: frame %0d, %0d host accesses", name, f, host_accesses);
    end
    wait (cycle >= record_length);
    recording = 1'b0;
    if (inject == "observed") observed[FRAME_CYCLES + 17][10] = ~observed[FRAME_CYCLES + 17][10];
    host_stop = 1'b1;
    wait (!host_busy);
    if (!host_done) fail($sformatf("case %s: host list not finished in %0d frames", name, frames));
    read_status(status);
    $display("case %s: STATUS 0x%08h, longest access %0d cycles", name, status, longest_access);
    if (status[TAP_MISS]) fail($sformatf("case %s: tap_miss set", name));
    if (status[EB_OVERFLOW] || status[EB_UNDERFLOW] || status[EB_STALL]) begin
      fail($sformatf("case %s: elastic buffer flags set in STATUS 0x%08h", name, status));
    end
    if (!status[EB_RUNNING]) fail($sformatf("case %s: eb_running is 0", name));
    score_case(name, passed);
  endtask

  // clear every oscillator entry once; reset leaves the macros as they are
  task automatic clear_oscillators();
    reg_write(ADDR_STAGE, 32'h0);
    for (int k = 0; k < 64; k++) reg_write(ADDR_OSCILLATOR + 16'(k), 32'h0);
    $display("setup: 64 oscillator entries cleared");
  endtask

  // cases named by +cases=a,b,c, each from reset
  task automatic run_vector_list();
    string list;
    string name;
    int start;
    bit passed;
    if (!$value$plusargs("cases=%s", list)) begin
      fail("+cases= names no case");
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() == 0) continue;
        run_case(name, adc_base_ns, passed);
      end
    end
  endtask

  // identity echo: scatterer 0 returns the ADC samples unchanged on every antenna
  localparam int ECHO_SEGMENT = 7;
  int echo_delay = 0;
  bit echo_active = 1'b0;
  longint echo_last_pin = -1;
  longint echo_last_cycle = -1;
  longint echo_floor_pin = 0;
  int echo_segments = 0;
  longint segment_first_pin = 0;
  longint segment_start_cycle = 0;
  int segment_latency_cycles = 0;
  real segment_latency_ns = 0.0;
  longint echo_samples = 0;
  int latency_min_seen = 1000;
  int latency_max_seen = 0;

  task automatic echo_fail(input string message);
    fail_repeated(3, message);
  endtask

  task automatic echo_step(input longint t, input logic [59:0] lanes, input logic [2:0] test_lanes);
    logic [19:0] lane0;
    logic [7:0] high;
    logic [7:0] low;
    longint k;
    longint p;
    int reference;
    // lanes in test pattern carry no echo; with all three in it, the stream resumes later
    reference = -1;
    for (int a = 2; a >= 0; a--) if (!test_lanes[a]) reference = a;
    if (reference < 0) return;
    lane0 = lanes[20 * reference +: 20];
    if ($isunknown(lane0)) begin
      echo_fail($sformatf("cycle %0d: DAC sample unknown", t));
      echo_active = 1'b0;
      return;
    end
    for (int a = 0; a < 3; a++) begin
      if (!test_lanes[a] && lanes[20 * a +: 20] !== lane0) begin
        echo_fail($sformatf("cycle %0d: antennas differ under equal phasors: %s (lanes in test pattern %b)", t,
                            lanes_text(lanes), test_lanes));
      end
    end
    if (lane0 == 20'd0) begin
      echo_active = 1'b0;
      return;
    end
    high = lane0[17:10];
    low = lane0[7:0];
    if (lane0[19:18] != {2{lane0[17]}} || lane0[9:8] != {2{lane0[7]}} || high == 8'd0) begin
      echo_fail($sformatf("cycle %0d: DAC sample %s is no ADC sample", t, lanes_text(lanes)));
      return;
    end
    k = (longint'(high) - 1) * 256 + low;
    p = pin_count - 1 - ((pin_count - 1 - k) % 65280 + 65280) % 65280;
    if (pin_value[p % PIN_RING] != {high, low}) begin
      echo_fail($sformatf("cycle %0d: DAC sample %s was never driven", t, lanes_text(lanes)));
      return;
    end
    if (p < echo_floor_pin) begin
      echo_fail($sformatf("cycle %0d: sample of ADC edge %0d is older than the reset (edge %0d)", t, p,
                          echo_floor_pin));
    end
    if (echo_active) begin
      if (p != echo_last_pin + (t - echo_last_cycle)) begin
        echo_fail($sformatf("cycle %0d: ADC edge %0d follows edge %0d of cycle %0d", t, p, echo_last_pin,
                            echo_last_cycle));
      end
    end else begin
      if (p <= echo_last_pin) begin
        echo_fail($sformatf("cycle %0d: segment starts on ADC edge %0d, at or before edge %0d already sent", t, p,
                            echo_last_pin));
      end
      echo_segments++;
      segment_first_pin = p;
      segment_start_cycle = t;
      segment_latency_ns = e0_time + (t - echo_delay) * period_ns - pin_time[p % PIN_TIME_RING];
      segment_latency_cycles = int'($ceil(segment_latency_ns / period_ns - 0.001));
      if (segment_latency_cycles < latency_min_seen) latency_min_seen = segment_latency_cycles;
      if (segment_latency_cycles > latency_max_seen) latency_max_seen = segment_latency_cycles;
      $display("echo: segment %0d from cycle %0d, ADC edge %0d (%s), zero-delay latency %0.3f ns, %0d cycles",
               echo_segments, t, p, (p % 2 == 0) ? "rising" : "falling", segment_latency_ns, segment_latency_cycles);
      if (segment_latency_cycles > LATENCY_LIMIT_CYCLES || segment_latency_cycles < 1) begin
        echo_fail($sformatf("zero-delay latency %0d cycles is outside 1 to %0d", segment_latency_cycles,
                            LATENCY_LIMIT_CYCLES));
      end
    end
    echo_active = 1'b1;
    echo_last_pin = p;
    echo_last_cycle = t;
    echo_samples++;
  endtask

  // program the echo into both banks so that any reset finds it
  task automatic setup_echo(input int delay);
    logic [63:0] segment;
    logic [31:0] status;
    logic [15:0] inactive;
    echo_delay = delay;
    reg_write(ADDR_SCAT_EN, 32'h0);
    clear_status();
    clear_oscillators();
    for (int a = 0; a < 3; a++) reg_write(ADDR_TABLE + 16'(a * 256), 32'h0800_0000);
    segment = 64'd0;
    segment[9:0] = 10'(delay);
    segment[29:18] = 12'd4;
    segment[55:46] = 10'(ECHO_SEGMENT);
    for (int i = 0; i < 2; i++) begin
      read_status(status);
      inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
      write_word(inactive + ECHO_SEGMENT, segment);
      if (i == 0) begin
        reg_write(ADDR_CTRL, 32'h2);
        wait_frame(cycle / FRAME_CYCLES + 2);
      end
    end
    read_status(status);
    if (status[ACTIVE_WRITE] || status[SWAP_PENDING]) fail($sformatf("echo setup: STATUS 0x%08h", status));
    $display("setup: echo segment %0d in both banks, delay %0d, phasor (1, 0), shift 0", ECHO_SEGMENT, delay);
  endtask

  task automatic enable_echo();
    reg_write(ADDR_START, ECHO_SEGMENT);
    reg_write(ADDR_SHIFT, 32'h0);
    reg_write(ADDR_SCAT_EN, 32'h1);
  endtask

  task automatic echo_new_epoch();
    echo_active = 1'b0;
    echo_floor_pin = pin_at_e0;
    echo_enabled = 1'b1;
  endtask

  // wait for a segment that runs for the given cycles
  task automatic wait_echo(input int segments_before, input longint cycles, input longint timeout, input string what);
    longint limit;
    limit = cycle + timeout;
    wait (echo_segments > segments_before || cycle >= limit);
    if (echo_segments <= segments_before) begin
      fail($sformatf("%s: no echo within %0d cycles", what, timeout));
      return;
    end
    wait_cycles(cycles);
    if (!echo_active) fail($sformatf("%s: echo stopped within %0d cycles", what, cycles));
    if (echo_segments != segments_before + 1) begin
      fail($sformatf("%s: echo restarted %0d times", what, echo_segments - segments_before));
    end
  endtask

  // zero-delay latency over adc_fclk phases, each from reset
  task automatic sweep_phases(input int phases);
    logic [31:0] status;
    int earlier;
    real phase;
    pulse_reset(RESET_REG_CYCLES + 1);
    setup_echo(20);
    adc_source = 2;
    for (int i = 0; i < phases; i++) begin
      phase = 0.023 + i * 2.0 * period_ns / phases;
      $display("phase %0d: adc_fclk rising edges at %0.3f ns modulo %0.3f ns", i, phase, 2.0 * period_ns);
      echo_enabled = 1'b0;
      set_adc_phase(phase);
      pulse_reset(RESET_REG_CYCLES);
      echo_new_epoch();
      earlier = echo_segments;
      enable_echo();
      wait_echo(earlier, FRAME_CYCLES, 6 * FRAME_CYCLES, $sformatf("phase %0d", i));
      read_status(status);
      if (!status[EB_RUNNING] || status[2:0] != 3'b000) begin
        fail($sformatf("phase %0d: STATUS 0x%08h, expected eb_running and no buffer flag", i, status));
      end
    end
    echo_enabled = 1'b0;
    $display("phases: zero-delay latency %0d to %0d cycles over %0d phases", latency_min_seen, latency_max_seen, phases);
  endtask

  // workload: throughput and latency at one phase, then latency over 12 phases
  task automatic run_workload();
    string name;
    bit passed;
    int throughput;
    int latency;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    run_case(name, adc_base_ns, passed);
    if (!passed) return;
    throughput = case_throughput_pct;
    latency = case_latency_cycles;
    sweep_phases(12);
    if (latency_max_seen > latency) latency = latency_max_seen;
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE throughput_pct %0d", throughput);
  endtask

  // elastic buffer: late adc_fclk, adc_fclk stopped in operation, recentre
  task automatic test_buffer();
    logic [31:0] status;
    int earlier;
    longint stop_cycle;
    longint stop_pin;
    longint last_pin;
    longint release_pin;
    pulse_reset(RESET_REG_CYCLES + 1);
    setup_echo(20);
    adc_source = 2;

    // adc_fclk stops as the reset ends and starts 6 frames later
    $display("late start: adc_fclk held from the end of reset");
    echo_enabled = 1'b0;
    check_before_reset("before the late start");
    @(posedge reg_clk);
    #(2.0);
    avoid_clock_edges();
    rst_n = 1'b0;
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    avoid_clock_edges();
    adc_run = 1'b0;
    rst_n = 1'b1;
    // first rising edge after the reset, even a pending one
    release_pin = pin_count + pin_count % 2;
    wait (core_running);
    echo_new_epoch();
    earlier = echo_segments;
    enable_echo();
    wait_frame(6);
    if (echo_segments != earlier) fail("late start: echo before adc_fclk runs");
    read_status(status);
    if (status[EB_RUNNING]) fail($sformatf("late start: eb_running with adc_fclk stopped, STATUS 0x%08h", status));
    adc_start(0.611);
    wait_echo(earlier, 2 * FRAME_CYCLES, 3 * FRAME_CYCLES, "late start");
    if (segment_first_pin % 2 != 0) fail("late start: the first sample is the second of a pair");
    // The adc_fclk domain leaves reset at the second rising edge after the reset, pair_valid rises at the
    // third, and the first pair (edges 4 and 5) is written at the fourth. The read side starts on the fourth
    // pair written, edges 10 and 11.
    if (segment_first_pin != release_pin + 10) begin
      fail($sformatf("late start: the read side started on ADC edge %0d, %0d edges after the reset, not 10",
                     segment_first_pin, segment_first_pin - release_pin));
    end
    clear_status();
    read_status(status);
    if (!status[EB_RUNNING] || status[2:0] != 3'b000) begin
      fail($sformatf("late start: STATUS 0x%08h after clearing, expected eb_running and no buffer flag", status));
    end

    // adc_fclk stopped in operation
    $display("stall: adc_fclk stopped at cycle %0d", cycle);
    earlier = echo_segments;
    adc_stop();
    stop_cycle = cycle;
    stop_pin = pin_count;
    wait_cycles(200);
    if (echo_active) fail("stall: echo still running 200 cycles after adc_fclk stopped");
    last_pin = echo_last_pin;
    read_status(status);
    if (!status[EB_STALL]) fail($sformatf("stall: eb_stall not set, STATUS 0x%08h", status));
    // the read side needs an entry that the stopped pointer never passes
    if (!status[EB_UNDERFLOW]) fail($sformatf("stall: eb_underflow not set, STATUS 0x%08h", status));
    if (status[EB_RUNNING]) fail($sformatf("stall: eb_running with adc_fclk stopped, STATUS 0x%08h", status));
    wait_cycles(600);
    if (echo_segments != earlier) fail($sformatf("stall: %0d echo restarts while adc_fclk stopped", echo_segments - earlier));
    $display("stall: zeros for %0d cycles, last ADC edge sent %0d of %0d driven", cycle - stop_cycle, last_pin,
             pin_count - 1);

    // restart
    adc_start(0.377);
    wait_echo(earlier, 2 * FRAME_CYCLES, 2 * FRAME_CYCLES, "restart");
    if (segment_first_pin % 2 != 0) fail("restart: the first sample is the second of a pair");
    // The pair sampled last before the stop is written on the first rising edge after the restart, so the
    // read side, four entries later and one behind the pointer, starts on the fourth pair: edges stop + 4 and 5.
    if (segment_first_pin != stop_pin + 4) begin
      fail($sformatf("restart: the read side started on ADC edge %0d, %0d edges after the stop, not 4",
                     segment_first_pin, segment_first_pin - stop_pin));
    end
    clear_status();

    // recentre
    earlier = echo_segments;
    $display("recentre at cycle %0d", cycle);
    reg_write(ADDR_CTRL, 32'h1);
    wait_echo(earlier, 2 * FRAME_CYCLES, 2 * FRAME_CYCLES, "recentre");
    if (segment_first_pin % 2 != 0) fail("recentre: the first sample is the second of a pair");
    read_status(status);
    if (!status[EB_RUNNING] || status[2:0] != 3'b000) begin
      fail($sformatf("recentre: STATUS 0x%08h, expected eb_running and no buffer flag", status));
    end
  endtask

  // read slots at steps to a short delay
  // Every tap steps between a long and a short delay each frame. The short stream's words are written about 20 cycles
  // before they are needed while the long stream still reads, so each macro runs at its slot limit. One tap at a time
  // is due a cycle before the others, so the read port must grant it first. Last, every tap steps alike: all ask for
  // each new word at once.
  localparam int SLOT_LONG_DELAY = 497;
  localparam int SLOT_SHORT_DELAY = 17;
  localparam int SLOT_SEGMENT = 100;
  localparam int SLOT_FRAMES = 5;

  task automatic test_slot_steps();
    logic [63:0] segment;
    logic [31:0] status;
    logic [15:0] inactive;
    longint first_frame;
    int active_cycles;
    echo_enabled = 1'b0;
    reg_write(ADDR_SCAT_EN, 32'h0);
    // long, short, both one shorter
    read_status(status);
    inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
    for (int s = 0; s < N_SCAT; s++) begin
      for (int i = 0; i < 4; i++) begin
        segment = 64'd0;
        segment[9:0] = 10'(((i % 2 == 0) ? SLOT_LONG_DELAY : SLOT_SHORT_DELAY) - i / 2);
        segment[29:18] = 12'd4;
        segment[55:46] = 10'(SLOT_SEGMENT + 4 * s + (i ^ 1));
        write_word(inactive + 16'(SLOT_SEGMENT + 4 * s + i), segment);
      end
    end
    reg_write(ADDR_CTRL, 32'h2);
    wait_frame(cycle / FRAME_CYCLES + 2);
    for (int k = 0; k <= N_SCAT; k++) begin
      // disable over a frame start, so that START_s applies
      reg_write(ADDR_SCAT_EN, 32'h0);
      wait_frame(cycle / FRAME_CYCLES + 1);
      for (int s = 0; s < N_SCAT; s++) begin
        reg_write(ADDR_START + 16'(s), 32'(SLOT_SEGMENT + 4 * s + ((s == k) ? 2 : 0)));
      end
      reg_write(ADDR_SCAT_EN, SCAT_MASK);
      first_frame = cycle / FRAME_CYCLES + 1;
      wait_frame(first_frame);
      // taps running
      active_cycles = 0;
      while (cycle < (first_frame + SLOT_FRAMES) * FRAME_CYCLES) begin
        @(posedge core_clk);
        if (dac_lanes() != 60'd0) active_cycles++;
      end
      if (active_cycles < FRAME_CYCLES) begin
        fail($sformatf("slot steps, case %0d: DAC lanes non-zero in %0d of %0d cycles", k, active_cycles,
                       SLOT_FRAMES * FRAME_CYCLES));
      end
      if (k < N_SCAT) begin
        check_tap_miss($sformatf("after slot steps with tap %0d one sample ahead", k));
        $display("slot steps: tap %0d one sample ahead, delays %0d and %0d, %0d frames, DAC lanes non-zero in %0d cycles",
                 k, SLOT_LONG_DELAY, SLOT_SHORT_DELAY, SLOT_FRAMES, active_cycles);
      end else begin
        check_tap_miss("after slot steps with every tap alike");
        $display("slot steps: every tap alike, delays %0d and %0d, %0d frames, DAC lanes non-zero in %0d cycles",
                 SLOT_LONG_DELAY, SLOT_SHORT_DELAY, SLOT_FRAMES, active_cycles);
      end
    end
    reg_write(ADDR_SCAT_EN, 32'h0);
  endtask

  // resets in operation, at the minimum length
  task automatic test_reset();
    logic [31:0] data;
    int earlier;
    int acks;

    // first reset of the minimum length, from the state the block powered up in
    repeat (4) @(posedge reg_clk);
    pulse_reset(RESET_REG_CYCLES);
    reg_expect(ADDR_ID, ID_VALUE, "ID after the first reset");
    setup_echo(600);
    adc_source = 2;
    measure_access_offset();

    // reset at each reg_clk cycle of an access, echo running; the host drops reg_req with the reset
    for (int k = 0; k < 8; k++) begin
      echo_new_epoch();
      earlier = echo_segments;
      enable_echo();
      // fill the capture buffer, so that stale samples lie under the delay after the reset
      wait_echo(earlier, 1100, 14 * FRAME_CYCLES, $sformatf("before reset %0d", k));
      // lanes in test pattern when the reset comes: lanes 0 and 2 unmarked, then all three marked
      if (k == 2 || k == 5) begin
        lane_test_write((k == 2) ? 32'h5 : 32'hF, k % 2);
        wait_cycles(40);
      end
      check_before_reset($sformatf("before reset %0d", k));
      reg_align();
      reg_we = 1'b0;
      reg_addr = ADDR_ID;
      reg_req = 1'b1;
      access_open = 1'b1;
      repeat (k) @(posedge reg_clk);
      #(2.0 + 0.37 * k);
      avoid_clock_edges();
      rst_n = 1'b0;
      echo_enabled = 1'b0;
      reg_req = 1'b0;
      #(RESET_REG_CYCLES * REG_PERIOD_NS);
      avoid_clock_edges();
      rst_n = 1'b1;
      access_open = 1'b0;
      wait (core_running);
      $display("reset %0d: in access cycle %0d, %0.1f ns low", k, k, RESET_REG_CYCLES * REG_PERIOD_NS);
      echo_new_epoch();

      // access in the first reg_clk cycle after the reset
      @(posedge reg_clk);
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID right after reset %0d", k));
      reg_expect(ADDR_SCAT_EN, 32'h0, $sformatf("SCAT_EN after reset %0d", k));
      reg_expect(ADDR_LANE_TEST, 32'h0, $sformatf("LANE_TEST after reset %0d", k));
      // mark 0 after the reset: lanes entered without it carry the unmarked words
      if (k == 5) begin
        lane_test_write(32'h7, 0);
        wait_cycles(30);
        lane_test_write(32'h0, 1);
        wait_cycles(10);
      end
    end

    // second review case 1: reg_req held high across the reset
    for (int k = 0; k < 4; k++) begin
      check_before_reset($sformatf("before held-request reset %0d", k));
      reg_align();
      reg_we = 1'b0;
      reg_addr = ADDR_ID;
      reg_req = 1'b1;
      access_open = 1'b1;
      repeat (k) @(posedge reg_clk);
      #(2.5);
      avoid_clock_edges();
      rst_n = 1'b0;
      #(RESET_REG_CYCLES * REG_PERIOD_NS);
      avoid_clock_edges();
      earlier = ack_count;
      rst_n = 1'b1;
      repeat (40) @(posedge reg_clk);
      acks = ack_count - earlier;
      if (acks != 1) fail($sformatf("reg_req held across reset %0d: %0d acknowledgements after the reset", k, acks));
      else if (ack_rdata !== ID_VALUE) fail($sformatf("reg_req held across reset %0d: read 0x%08h", k, ack_rdata));
      else $display("reg_req held across reset %0d: acknowledged once", k);
      #(1.0);
      reg_req = 1'b0;
      @(posedge reg_clk);
      access_open = 1'b0;
    end

    // an access in each of the first reg_clk cycles after the reset ends
    for (int k = 0; k < 4; k++) begin
      check_before_reset($sformatf("before early-access reset %0d", k));
      @(posedge reg_clk);
      #(2.0);
      avoid_clock_edges();
      rst_n = 1'b0;
      #(RESET_REG_CYCLES * REG_PERIOD_NS);
      avoid_clock_edges();
      rst_n = 1'b1;
      repeat (k) @(posedge reg_clk);
      reg_align();
      reg_we = 1'b1;
      reg_addr = ADDR_SHIFT;
      reg_wdata = 32'h0000_0321 + k;
      reg_req = 1'b1;
      access_open = 1'b1;
      earlier = ack_count;
      wait (ack_count > earlier);
      @(posedge reg_clk);
      #(1.0);
      reg_req = 1'b0;
      @(posedge reg_clk);
      access_open = 1'b0;
      reg_expect(ADDR_SHIFT, 32'h0000_0321 + k, $sformatf("SHIFT written %0d cycles after reset", k));
    end

    // the echo resumes after the last reset without stale samples
    wait (core_running);
    echo_new_epoch();
    earlier = echo_segments;
    enable_echo();
    wait_echo(earlier, 2 * FRAME_CYCLES, 14 * FRAME_CYCLES, "after the last reset");
    $display("reset: pattern words checked at %0d %0d %0d dac_fclk edges, %0d %0d %0d of them marked", pattern_edges[0],
             pattern_edges[1], pattern_edges[2], marked_edges[0], marked_edges[1], marked_edges[2]);
    test_tap_starts();
  endtask

  // each tap alone from a reset: its enable acts at a frame boundary, with the samples stored since the reset
  localparam int TAP_START_DELAY = 100;

  task automatic test_tap_starts();
    logic [63:0] segment;
    logic [31:0] status;
    logic [15:0] inactive;
    int earlier;
    echo_enabled = 1'b0;
    setup_echo(TAP_START_DELAY);
    // segment 0, which every START_s gives after a reset, as the echo in both banks
    segment = 64'd0;
    segment[9:0] = 10'(TAP_START_DELAY);
    segment[29:18] = 12'd4;
    for (int i = 0; i < 2; i++) begin
      read_status(status);
      inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
      write_word(inactive, segment);
      reg_write(ADDR_CTRL, 32'h2);
      wait_frame(cycle / FRAME_CYCLES + 2);
    end
    for (int s = 0; s < N_SCAT; s++) begin
      pulse_reset(RESET_REG_CYCLES);
      echo_new_epoch();
      earlier = echo_segments;
      // the enable alone, first after the reset; START_s and SHIFT are 0
      reg_write(ADDR_SCAT_EN, 32'h1 << s);
      wait_echo(earlier, FRAME_CYCLES, 4 * FRAME_CYCLES, $sformatf("tap %0d alone after a reset", s));
      if (segment_start_cycle % FRAME_CYCLES != SELECT_TO_DAC_STAGES) begin
        fail($sformatf("tap %0d alone after a reset: echo from cycle %0d, not the first DAC cycle of a frame", s,
                       segment_start_cycle));
      end
      $display("tap %0d alone after a reset: echo from cycle %0d, delay %0d", s, segment_start_cycle, TAP_START_DELAY);
    end
  endtask

  // reset of the minimum length with its fall at the given time
  task automatic reset_from(input real fall_ns);
    if (fall_ns > $realtime) #(fall_ns - $realtime);
    avoid_clock_edges();
    rst_n = 1'b0;
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    avoid_clock_edges();
    rst_n = 1'b1;
  endtask

  int accesses_since_reset = 0;

  // reset swept over every core_clk cycle of a register write, from before its launch to past its acknowledge
  task automatic sweep_access_resets(input bit odd, input bit hold, input int first, input int cycles, input real step_ns);
    int acks_before;
    int acks_in_pulse;
    int acks_at_rise;
    int waited;
    real launch_ns;
    logic [31:0] expected;
    string what;
    for (int k = first; k < cycles; k++) begin
      // read tap_miss before the reset; the read is an access
      if (enabled_since_reset) begin
        check_tap_miss("before an access reset");
        accesses_since_reset++;
      end
      // the write below leaves the request toggle odd or even at the reset
      if ((accesses_since_reset % 2 == 0) != odd) begin
        reg_write(ADDR_SHIFT, 32'h0000_0321);
        accesses_since_reset++;
      end
      what = $sformatf("reset %0.2f ns after the launch of access %0d", k * step_ns + 0.05, accesses_since_reset + 1);
      reg_align();
      reg_we = 1'b1;
      reg_addr = ADDR_START + 16'd1;
      reg_wdata = 32'h0000_02AA;
      reg_req = 1'b1;
      access_open = 1'b1;
      acks_before = ack_count;
      launch_ns = $realtime + REG_PERIOD_NS - 1.0;
      reset_from(launch_ns + k * step_ns + 0.05);
      if (!hold) begin
        reg_req = 1'b0;
      end
      acks_in_pulse = ack_count - acks_before;
      acks_at_rise = ack_count;
      if (!hold) access_open = 1'b0;
      wait (core_running);
      accesses_since_reset = 0;

      // first reg_clk cycle after the reset
      @(posedge reg_clk);
      if (hold) begin
        waited = 0;
        while (ack_count == acks_at_rise && waited < 40) begin
          @(posedge reg_clk);
          waited++;
        end
        @(posedge reg_clk);
        #(1.0);
        reg_req = 1'b0;
        @(posedge reg_clk);
        access_open = 1'b0;
        accesses_since_reset++;
        if (ack_count - acks_at_rise != 1) begin
          fail($sformatf("%s, request held: %0d acknowledgements after the reset", what, ack_count - acks_at_rise));
        end
        expected = 32'h0000_02AA;
      end else begin
        expected = 32'h0;
      end
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("first access after a %s", what));
      reg_expect(ADDR_START + 16'd1, expected, $sformatf("START1 after a %s (%0d acks before)", what, acks_in_pulse));
      reg_expect(ADDR_SHIFT, 32'h0, $sformatf("SHIFT after a %s", what));
      accesses_since_reset += 3;

      // a dropped access is never acknowledged after the reset
      if (ack_count - acks_at_rise != accesses_since_reset) begin
        fail($sformatf("%s: %0d acknowledgements after the reset for %0d accesses", what, ack_count - acks_at_rise,
                       accesses_since_reset));
      end
    end
    $display("access resets: %0d resets from %0.2f to %0.2f ns after the launch, %s count, request %s", cycles - first,
             first * step_ns + 0.05, (cycles - 1) * step_ns + 0.05, odd ? "odd" : "even", hold ? "held" : "dropped");
  endtask

  // length of a register write in core_clk cycles, launch edge to acknowledge, plus one reg_clk cycle
  function automatic int sweep_length(input real launch_ns);
    return int'($ceil((last_ack_ns - launch_ns) / period_ns)) + int'($ceil(REG_PERIOD_NS / period_ns)) + 2;
  endfunction

  task automatic measure_write(output int cycles);
    real launch_ns;
    reg_align();
    launch_ns = $realtime + REG_PERIOD_NS - 1.0;
    reg_write(ADDR_SHIFT, 32'h0);
    cycles = sweep_length(launch_ns);
    accesses_since_reset++;
    $display("register write: %0.1f ns from launch to reg_ack; sweep over %0d core_clk cycles", last_ack_ns - launch_ns,
             cycles + 2);
  endtask

  // a dropped access after an odd number of accesses, the case in which the request toggle changes in the reset
  task automatic test_reset_repeat();
    int cycles;
    pulse_reset(RESET_REG_CYCLES);
    accesses_since_reset = 0;
    measure_write(cycles);
    sweep_access_resets(1'b1, 1'b0, -2, cycles, period_ns);

    // fall in 50 ps steps over the first core_clk cycle after a reg_clk edge
    sweep_access_resets(1'b1, 1'b0, 400, 418, 0.05);
  endtask

  // resets at the minimum length against the register and the elastic-buffer crossings
  task automatic test_reset_sweep();
    logic [31:0] status;
    int earlier;
    int cycles;
    real fall_ns;
    longint stop_pin;
    pulse_reset(RESET_REG_CYCLES);
    accesses_since_reset = 0;
    measure_write(cycles);

    // register crossing: after an even number of accesses with the request dropped, and with it held
    sweep_access_resets(1'b0, 1'b0, -2, cycles, period_ns);
    sweep_access_resets(1'b0, 1'b1, -2, cycles, period_ns);
    sweep_access_resets(1'b1, 1'b1, -2, cycles, period_ns);

    // elastic-buffer crossing: the fall swept over one adc_fclk period, echo running
    setup_echo(20);
    adc_source = 2;
    for (int i = 0; i < 16; i++) begin
      echo_new_epoch();
      earlier = echo_segments;
      enable_echo();
      wait_echo(earlier, FRAME_CYCLES, 6 * FRAME_CYCLES, $sformatf("buffer reset %0d", i));
      // this read also checks tap_miss before the reset
      status_context = $sformatf("before buffer reset %0d", i);
      read_status(status);
      status_context = "";
      if (!status[EB_RUNNING] || status[2:0] != 3'b000) begin
        fail($sformatf("buffer reset %0d: STATUS 0x%08h, expected eb_running and no buffer flag", i, status));
      end
      @(posedge adc_fclk);
      fall_ns = $realtime + i * 2.0 * period_ns / 16.0;
      echo_enabled = 1'b0;
      reset_from(fall_ns);
      wait (core_running);
    end
    echo_new_epoch();
    earlier = echo_segments;
    enable_echo();
    wait_echo(earlier, FRAME_CYCLES, 6 * FRAME_CYCLES, "after the buffer resets");
    $display("buffer resets: 16 resets over one adc_fclk period, latency %0d to %0d cycles", latency_min_seen,
             latency_max_seen);

    // the core_clk and reg_clk domains reset while adc_fclk stands, so the adc_fclk domain keeps its state
    for (int i = 0; i < 2; i++) begin
      check_before_reset($sformatf("before reset without adc_fclk %0d", i));
      echo_enabled = 1'b0;
      adc_stop();
      stop_pin = pin_count;
      reset_from($realtime + 1.0 + 3.3 * i);
      wait (core_running);
      echo_new_epoch();
      earlier = echo_segments;
      enable_echo();
      wait_frame(cycle / FRAME_CYCLES + 3);
      if (echo_segments != earlier) fail($sformatf("reset without adc_fclk %0d: echo before adc_fclk runs", i));
      adc_start(0.211 + 0.6 * i);
      wait_echo(earlier, FRAME_CYCLES, 2 * FRAME_CYCLES, $sformatf("reset without adc_fclk %0d", i));
      if (segment_first_pin != stop_pin + 4) begin
        fail($sformatf("reset without adc_fclk %0d: the read side started %0d edges after the stop, not 4", i,
                       segment_first_pin - stop_pin));
      end
      clear_status();
      read_status(status);
      if (!status[EB_RUNNING] || status[2:0] != 3'b000) begin
        fail($sformatf("reset without adc_fclk %0d: STATUS 0x%08h, expected eb_running and no buffer flag", i, status));
      end
    end
    $display("resets without adc_fclk: 2, the read side restarted on the fourth pair each time");
  endtask

  // register port: map, limits, held request
  task automatic test_regport();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] frame_first;
    logic [63:0] word;
    logic [15:0] unmapped_addresses [9];
    pulse_reset(RESET_REG_CYCLES + 1);

    // fixed and plain registers, every scatterer disabled
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
    for (int a = 0; a < 3; a++) begin
      reg_write(ADDR_SAT_COUNT + 16'(a), 32'h0);
      reg_expect(ADDR_SAT_COUNT + 16'(a), 32'h0, "SAT_COUNT after clearing");
    end
    reg_write(ADDR_SHIFT, 32'h0000_0ABC);
    reg_expect(ADDR_SHIFT, 32'h0000_0ABC, "SHIFT");
    reg_write(ADDR_SHIFT, 32'h0);
    for (int s = 0; s < N_SCAT; s++) reg_write(ADDR_START + 16'(s), 32'h0000_0155 + 32'(s * 67));
    for (int s = 0; s < N_SCAT; s++) reg_expect(ADDR_START + 16'(s), 32'h0000_0155 + 32'(s * 67), "START_s");
    reg_write(ADDR_STAGE, 32'hDEAD_BEEF);
    reg_expect(ADDR_STAGE, 32'hDEAD_BEEF, "STAGE");
    reg_read(ADDR_FRAME, frame_first);
    wait_cycles(3 * FRAME_CYCLES);
    reg_read(ADDR_FRAME, data);
    if (data - frame_first < 3 || data - frame_first > 5) begin
      fail($sformatf("FRAME went from %0d to %0d over 3 frames", frame_first, data));
    end

    // 64-bit words through STAGE
    write_word(ADDR_BANK_B + 16'd5, 64'h0123_4567_89AB_CDEF);
    reg_write(ADDR_STAGE, 32'h0);
    read_word(ADDR_BANK_B + 16'd5, word);
    if (word !== 64'h0123_4567_89AB_CDEF) fail($sformatf("bank B word read back as %h", word));
    write_word(ADDR_OSCILLATOR + 16'd9, 64'hABCD_0123_5678_9ABC);
    read_word(ADDR_OSCILLATOR + 16'd9, word);
    if (word !== 64'hABCD_0123_5678_9ABC) fail($sformatf("oscillator word with on = 0 read back as %h", word));
    reg_write(ADDR_TABLE + 16'h0107, 32'hF123_4567);
    reg_expect(ADDR_TABLE + 16'h0107, 32'hF123_4567, "antenna table 1");

    // the active bank refuses writes
    clear_status();
    write_word(ADDR_BANK_A + 16'd5, 64'hFFFF_0000_FFFF_0000);
    read_status(status);
    if (!status[ACTIVE_WRITE]) fail($sformatf("write to the active bank: active_write not set, STATUS 0x%08h", status));
    reg_write(ADDR_STATUS, 32'h1 << ACTIVE_WRITE);
    read_status(status);
    if (status[ACTIVE_WRITE]) fail("active_write not cleared by writing 1");

    // unmapped addresses read 0, ignore writes and set the flag
    unmapped_addresses[0] = 16'h0007;
    unmapped_addresses[1] = 16'h000B;
    unmapped_addresses[2] = 16'h0016;
    unmapped_addresses[3] = 16'h0031;
    unmapped_addresses[4] = 16'h1840;
    unmapped_addresses[5] = 16'h1F00;
    unmapped_addresses[6] = 16'h2100;
    unmapped_addresses[7] = 16'hFFFF;
    // first address past START_(N_SCAT-1) (design review, finding L1)
    unmapped_addresses[8] = ADDR_START + 16'(N_SCAT);
    foreach (unmapped_addresses[i]) begin
      reg_write(unmapped_addresses[i], 32'hFFFF_FFFF);
      reg_read(ADDR_STATUS, status);
      if (!status[UNMAPPED]) fail($sformatf("write to 0x%04h: unmapped not set", unmapped_addresses[i]));
      reg_write(ADDR_STATUS, 32'h1 << UNMAPPED);
      reg_expect(unmapped_addresses[i], 32'h0, "unmapped address");
      read_status(status);
      if (!status[UNMAPPED]) fail($sformatf("read of 0x%04h: unmapped not set", unmapped_addresses[i]));
      reg_write(ADDR_STATUS, 32'h1 << UNMAPPED);
      read_status(status);
      if (status[UNMAPPED]) fail("unmapped not cleared by writing 1");
    end
    // unmapped writes left every START_s as written
    for (int s = 0; s < N_SCAT; s++) begin
      reg_expect(ADDR_START + 16'(s), 32'h0000_0155 + 32'(s * 67), "START_s after the unmapped writes");
    end
    $display("regport: START_0 to START_%0d read back; %0d unmapped addresses, 0x%04h the first past START_%0d",
             N_SCAT - 1, $size(unmapped_addresses), ADDR_START + 16'(N_SCAT), N_SCAT - 1);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CAPTURE + 16'd3, 32'h1234_5678);
    read_status(status);
    if (!status[UNMAPPED]) fail("write to the capture buffer: unmapped not set");
    reg_read(ADDR_CAPTURE + 16'd3, data);
    // a read from the even macro too; zeros at the ADC pins since the reset fill the buffer
    reg_expect(ADDR_CAPTURE + 16'd2, 32'h0, "capture buffer word 2, with zeros at the ADC pins");

    // reg_req held through the ack: one access, one swap
    clear_status();
    read_status(status);
    if (status[ACTIVE_BANK]) fail("bank A not active after reset");
    reg_access(1'b1, ADDR_CTRL, 32'h2, data, 20);
    wait_cycles(2 * FRAME_CYCLES);
    read_status(status);
    if (!status[ACTIVE_BANK] || status[SWAP_PENDING]) begin
      fail($sformatf("swap with reg_req held 20 cycles: STATUS 0x%08h, expected bank B active once", status));
    end

    // swap pending until the next frame
    wait_frame(cycle / FRAME_CYCLES + 1);
    reg_write(ADDR_CTRL, 32'h2);
    read_status(status);
    if (!status[SWAP_PENDING] && status[ACTIVE_BANK]) fail($sformatf("swap neither pending nor done: 0x%08h", status));
    wait_cycles(2 * FRAME_CYCLES);
    read_status(status);
    if (status[ACTIVE_BANK] || status[SWAP_PENDING]) fail($sformatf("second swap not done: STATUS 0x%08h", status));

    // enabled scatterers here have unwritten trajectories, so four-state DAC samples may be unknown from now on
    dac_unknown_allowed = 1'b1;
    reg_write(ADDR_SCAT_EN, 32'h0000_002A & SCAT_MASK);
    reg_expect(ADDR_SCAT_EN, 32'h0000_002A & SCAT_MASK, "SCAT_EN");
    reg_access(1'b1, ADDR_SCAT_EN, 32'h0000_0015 & SCAT_MASK, data, 6);
    reg_access(1'b0, ADDR_SCAT_EN, 32'h0, data, 6);
    if (data !== (32'h0000_0015 & SCAT_MASK)) fail($sformatf("SCAT_EN read with reg_req held: 0x%08h", data));
    reg_write(ADDR_SCAT_EN, 32'h0);
    $display("regport: %0d accesses acknowledged", ack_count);
  endtask

  // access offset from FRAME reads at frame boundaries: FRAME gives the frame in which the read is performed
  task automatic measure_access_offset();
    logic [31:0] frame;
    longint launch;
    int j;
    int reads;
    int resets;
    offset_low = 0;
    offset_high = 63;
    reads = 0;
    while (offset_low < offset_high) begin
      if (reads >= 64) begin
        fail($sformatf("access offset undecided after %0d FRAME reads: %0d to %0d cycles", reads, offset_low,
                       offset_high));
        return;
      end
      resets = reset_count;
      launch_want = 2;
      reg_read(ADDR_FRAME, frame);
      launch_want = -1;
      reads++;
      launch = driver_launch_cycle;
      if (reset_count != resets || launch < 0) begin
        fail("access offset: a reset came during a FRAME read");
        return;
      end
      // the read lies in the next frame exactly when the offset reaches the frame's end
      j = 64 - int'(launch % 64);
      if (frame == 32'(launch / 64 + 1)) begin
        if (j > offset_low) offset_low = j;
      end else if (frame == 32'(launch / 64)) begin
        if (j - 1 < offset_high) offset_high = j - 1;
      end else begin
        fail($sformatf("access offset: FRAME read %0d for a launch in cycle %0d", frame, launch));
        return;
      end
    end
    if (offset_low > offset_high) begin
      fail($sformatf("access offset: FRAME reads disagree (%0d to %0d cycles)", offset_low, offset_high));
      return;
    end
    access_offset = offset_low;
    $display("access offset: a register access is performed %0d cycles after its launch cycle (%0d FRAME reads)",
             access_offset, reads);
  endtask

  // one LANE_TEST write performed in a cycle of the given parity
  task automatic lane_test_write(input logic [31:0] value, input int parity);
    launch_want = parity;
    reg_write(ADDR_LANE_TEST, value);
    launch_want = -1;
  endtask

  // lane test pattern during echoes, then SAT_COUNT under it
  task automatic test_lane_pattern();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] segment;
    logic [15:0] inactive;
    logic [31:0] counts [3];
    int earlier;
    pulse_reset(RESET_REG_CYCLES + 1);
    dac_unknown_allowed = 1'b0;
    reg_expect(ADDR_ID, ID_VALUE, "ID of release 1.2");
    reg_expect(ADDR_LANE_TEST, 32'h0, "LANE_TEST after reset");
    setup_echo(20);
    adc_source = 2;
    measure_access_offset();
    echo_new_epoch();
    earlier = echo_segments;
    enable_echo();
    wait_echo(earlier, FRAME_CYCLES, 6 * FRAME_CYCLES, "lane test");

    // register: bits 31:4 read 0, bit 3 reads back, no unmapped flag on a write or a read of 0x0006
    clear_status();
    lane_test_write(32'hFFFF_FFF0, 0);
    reg_expect(ADDR_LANE_TEST, 32'h0, "LANE_TEST after writing bits 31:4");
    // mark written with no lane in the pattern: every lane keeps its echo
    lane_test_write(32'hFFFF_FFF8, 0);
    reg_expect(ADDR_LANE_TEST, 32'h8, "LANE_TEST read-back of bit 3 after writing bits 31:3");
    wait_cycles(30);
    lane_test_write(32'h0000_0005, 1);
    reg_expect(ADDR_LANE_TEST, 32'h5, "LANE_TEST read-back of 5");
    wait_cycles(40);
    lane_test_write(32'h0000_0000, 0);
    reg_expect(ADDR_LANE_TEST, 32'h0, "LANE_TEST read-back of 0");
    read_status(status);
    if (status[UNMAPPED]) fail($sformatf("LANE_TEST accesses set unmapped, STATUS 0x%08h", status));
    if (!echo_active) fail("lane test: echo not running after the register checks");

    // each lane alone, entries and exits in both parities
    for (int a = 0; a < 3; a++) begin
      lane_test_write(32'h1 << a, a % 2);
      reg_expect(ADDR_LANE_TEST, 32'h1 << a, $sformatf("LANE_TEST with lane %0d", a));
      wait_cycles(60 + 7 * a);
      lane_test_write(32'h0, (a + 1) % 2);
      wait_cycles(30);
    end
    // a lane hands over to another in one write; then all three, and back
    lane_test_write(32'h1, 1);
    wait_cycles(45);
    lane_test_write(32'h2, 0);
    wait_cycles(45);
    lane_test_write(32'h6, 1);
    wait_cycles(33);
    lane_test_write(32'h7, 0);
    reg_expect(ADDR_LANE_TEST, 32'h7, "LANE_TEST with every lane");
    wait_cycles(70);
    lane_test_write(32'h0, 1);
    wait_cycles(40);
    lane_test_write(32'h7, 1);
    wait_cycles(50);
    lane_test_write(32'h0, 0);
    wait_cycles(60);
    if (!echo_active) fail("lane test: echo not running after the lane writes");
    read_status(status);
    if (status[UNMAPPED]) fail($sformatf("LANE_TEST accesses set unmapped, STATUS 0x%08h", status));
    foreach (lane_parities[p, q]) begin
      if (lane_parities[p][q] == 0) begin
        fail($sformatf("lane test: no %s write performed in an %s cycle", q ? "entry" : "exit", p ? "odd" : "even"));
      end
    end
    $display("lane test: writes in even cycles %0d on, %0d off; in odd cycles %0d on, %0d off; closest two %0d cycles apart",
             lane_parities[0][1], lane_parities[0][0], lane_parities[1][1], lane_parities[1][0], lane_write_spacing);

    // marked codes: mark before entry and in the entry write, set and cleared in the pattern in both parities
    lane_test_write(32'h8, 0);
    reg_expect(ADDR_LANE_TEST, 32'h8, "LANE_TEST with the mark alone");
    wait_cycles(30);
    lane_test_write(32'h9, 1);
    reg_expect(ADDR_LANE_TEST, 32'h9, "LANE_TEST with lane 0 marked");
    wait_cycles(40);
    lane_test_write(32'h1, 0);
    wait_cycles(30);
    lane_test_write(32'h9, 1);
    wait_cycles(30);
    lane_test_write(32'h1, 1);
    wait_cycles(30);
    lane_test_write(32'h9, 0);
    wait_cycles(30);
    // lane 0 hands over to lane 1, marked; lane 1 alone
    lane_test_write(32'hA, 1);
    wait_cycles(40);
    lane_test_write(32'h2, 0);
    wait_cycles(30);
    lane_test_write(32'hA, 0);
    wait_cycles(30);
    // exit and mark set at one boundary, then the mark cleared with no lane in the pattern
    lane_test_write(32'h8, 1);
    wait_cycles(30);
    lane_test_write(32'h0, 0);
    wait_cycles(30);
    // lane 2 enters marked in one write
    lane_test_write(32'hC, 0);
    reg_expect(ADDR_LANE_TEST, 32'hC, "LANE_TEST with lane 2 marked");
    wait_cycles(40);
    lane_test_write(32'h4, 1);
    wait_cycles(30);
    lane_test_write(32'hC, 1);
    wait_cycles(30);
    lane_test_write(32'h0, 0);
    wait_cycles(30);
    // all three enter marked in one write; exit and mark cleared at one boundary
    lane_test_write(32'hF, 1);
    reg_expect(ADDR_LANE_TEST, 32'hF, "LANE_TEST with every lane marked");
    wait_cycles(40);
    lane_test_write(32'h7, 0);
    wait_cycles(30);
    lane_test_write(32'hF, 0);
    wait_cycles(30);
    lane_test_write(32'h0, 1);
    wait_cycles(40);
    if (!echo_active) fail("lane test: echo not running after the mark writes");
    foreach (mark_parities[p, q]) begin
      if (mark_parities[p][q] == 0) begin
        fail($sformatf("lane test: no mark %s in the pattern by a write performed in an %s cycle", q ? "set" : "cleared",
                       p ? "odd" : "even"));
      end
    end
    for (int a = 0; a < 3; a++) begin
      if (marked_edges[a] == 0 || mark_boundaries[a] == 0) begin
        fail($sformatf("lane test: lane %0d showed %0d marked words and %0d mark boundaries", a, marked_edges[a],
                       mark_boundaries[a]));
      end
    end
    $display("lane test: mark set in the pattern by writes in even cycles %0d, odd %0d; cleared in even %0d, odd %0d",
             mark_parities[0][1], mark_parities[1][1], mark_parities[0][0], mark_parities[1][0]);

    // SAT_COUNT under the pattern: gain 6 saturates at shift 0 and not at shift 4
    echo_enabled = 1'b0;
    reg_write(ADDR_SHIFT, 32'h0000_0444);
    segment = 64'd0;
    segment[9:0] = 10'd20;
    segment[29:18] = 12'd24;
    segment[55:46] = 10'(ECHO_SEGMENT);
    read_status(status);
    inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
    write_word(inactive + ECHO_SEGMENT, segment);
    reg_write(ADDR_CTRL, 32'h2);
    wait_frame(cycle / FRAME_CYCLES + 4);
    for (int a = 0; a < 3; a++) reg_write(ADDR_SAT_COUNT + 16'(a), 32'h0);
    lane_test_write(32'h1, 0);
    foreach (pin_saturations[a]) pin_saturations[a] = 0;
    saturation_counting = 1'b1;
    wait_frame(cycle / FRAME_CYCLES + 1);
    reg_write(ADDR_SHIFT, 32'h0);
    wait_frame(cycle / FRAME_CYCLES + 3);
    reg_write(ADDR_SHIFT, 32'h0000_0444);
    wait_frame(cycle / FRAME_CYCLES + 4);
    saturation_counting = 1'b0;
    for (int a = 0; a < 3; a++) reg_read(ADDR_SAT_COUNT + 16'(a), counts[a]);
    $display("lane test: SAT_COUNT %0d %0d %0d with lane 0 in test pattern; saturated at the pins %0d %0d %0d", counts[0],
             counts[1], counts[2], pin_saturations[0], pin_saturations[1], pin_saturations[2]);
    if (pin_saturations[1] == 0 || pin_saturations[0] != 0 || pin_saturations[2] != pin_saturations[1]) begin
      fail($sformatf("lane test: saturated words at the pins %0d %0d %0d, expected 0 on lane 0 and equal nonzero counts",
                     pin_saturations[0], pin_saturations[1], pin_saturations[2]));
    end
    for (int a = 0; a < 3; a++) begin
      if (counts[a] != 32'(pin_saturations[1])) begin
        fail($sformatf("lane test: SAT_COUNT%0d %0d, expected %0d, the saturations of the echo path", a, counts[a],
                       pin_saturations[1]));
      end
    end
    lane_test_write(32'h0, 1);
    reg_write(ADDR_SHIFT, 32'h0);
    segment[29:18] = 12'd4;
    read_status(status);
    inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
    write_word(inactive + ECHO_SEGMENT, segment);
    reg_write(ADDR_CTRL, 32'h2);
    wait_frame(cycle / FRAME_CYCLES + 3);
    echo_active = 1'b0;
    echo_enabled = 1'b1;
    earlier = echo_segments;
    wait_echo(earlier, FRAME_CYCLES, 2 * FRAME_CYCLES, "echo after the saturation test");
    $display("lane test: %0d entries, %0d exits; pattern words checked at %0d %0d %0d dac_fclk edges, echo at %0d %0d %0d",
             lane_entries, lane_exits, pattern_edges[0], pattern_edges[1], pattern_edges[2], echo_edges[0],
             echo_edges[1], echo_edges[2]);
    $display("lane test: marked words at %0d %0d %0d edges, mark boundaries %0d %0d %0d", marked_edges[0],
             marked_edges[1], marked_edges[2], mark_boundaries[0], mark_boundaries[1], mark_boundaries[2]);
  endtask

  // antenna 0 against antenna 1: state 0 while they carry one echo, 1 while antenna 0 is off
  task automatic table_lane_step(input longint t, input logic [59:0] lanes);
    logic [19:0] lane0;
    logic [19:0] lane1;
    int state;
    lane0 = lanes[19:0];
    lane1 = lanes[39:20];
    if ($isunknown(lanes[39:0]) || lane1 == 20'd0) begin
      fail($sformatf("table timing: cycle %0d: antenna 1 carries no echo: %s", t, lanes_text(lanes)));
      table_watch = 1'b0;
      return;
    end
    if (lane0 == lane1) begin
      state = 0;
    end else if (lane0 == 20'd0) begin
      state = 1;
    end else begin
      fail($sformatf("table timing: cycle %0d: antenna 0 is neither off nor equal to antenna 1: %s", t,
                     lanes_text(lanes)));
      table_watch = 1'b0;
      return;
    end
    if (state == 1 && table_lane_state == 0) table_off_from = t;
    if (state == 0 && table_lane_state == 1) table_on_from = t;
    table_lane_state = state;
  endtask

  // Antenna-table writes by arrival cycle (specification, section Antenna tables). A write that reaches the core in
  // cycles 0 to 3 of frame f runs before the frame's table reads, which start in cycle 5, and sets the phasors of
  // frame f + 1. One that arrives in cycle 4 or later waits for the reads or comes after them, and sets those of
  // frame f + 2. Frame A's first output sample, 64A - 6, leaves the DAC flops in cycle 64A + 7 (section Capture
  // buffer and tap engines), so antenna 0 goes off or on in exactly that cycle. Runs after the lane test, with the
  // echo of phasor (1, 0) at angle 0 and the access offset measured.
  task automatic test_table_timing();
    int arrivals [10];
    int arrival;
    bit off;
    longint perform;
    longint frame;
    longint acting;
    longint expected;
    longint seen;
    int early;
    int late;
    logic [31:0] entry;
    arrivals = '{63, 0, 1, 2, 3, 4, 5, 3 + 3 * N_SCAT, 4 + 3 * N_SCAT, 40};
    early = 0;
    late = 0;
    echo_skip_lanes = 3'b001;
    table_lane_state = 0;
    table_watch = 1'b1;
    for (int i = 0; i < 2 * $size(arrivals); i++) begin
      // gain 0 turns antenna 0 off, 0x0800_0000 restores phasor (1, 0)
      off = (i % 2 == 0);
      arrival = off ? arrivals[i / 2] : arrivals[(i / 2 + 3) % $size(arrivals)];
      entry = off ? 32'h0 : 32'h0800_0000;
      launch_want = 3;
      perform_want = arrival;
      reg_write(ADDR_TABLE, entry);
      launch_want = -1;
      if (driver_launch_cycle < 0) begin
        fail("table timing: write launched within 50 ps of a core_clk edge");
        break;
      end
      perform = driver_launch_cycle + access_offset;
      frame = perform / FRAME_CYCLES;
      if (int'(perform % FRAME_CYCLES) != arrival) begin
        fail($sformatf("table timing: write performed in cycle %0d of its frame, asked for %0d",
                       perform % FRAME_CYCLES, arrival));
      end
      acting = (arrival <= 3) ? frame + 1 : frame + 2;
      expected = acting * FRAME_CYCLES + 7;
      wait (cycle >= expected + FRAME_CYCLES || !table_watch);
      if (!table_watch) break;
      seen = off ? table_off_from : table_on_from;
      $display("table timing: table 0 entry 0 = 0x%08h arrived in cycle %0d of frame %0d: antenna 0 %s from cycle %0d, expected %0d (frame %0d)",
               entry, arrival, frame, off ? "off" : "on", seen, expected, acting);
      if (seen != expected) begin
        fail($sformatf("table timing: a write that arrived in cycle %0d of frame %0d acted from cycle %0d, expected %0d, the first sample of frame %0d",
                       arrival, frame, seen, expected, acting));
      end
      if (arrival <= 3) early++;
      else late++;
    end
    table_watch = 1'b0;
    echo_skip_lanes = 3'b000;
    $display("table timing: %0d writes arriving in cycles 0 to 3 and %0d later ones checked against the frame they set",
             early, late);
  endtask

  // Host timing cases (specification, sections Host access cycles, Motion engine and Register map). The ADC pins
  // carry one constant sample, so each DAC word names the phasor of scatterer 0's echo: phasor (1, 0) gives the
  // sample itself. Every lane is compared with lane 0 in every cycle, and each case counts the changes of lane 0.
  task automatic phasor_lane_step(input longint t, input logic [59:0] lanes);
    logic [19:0] lane0;
    lane0 = lanes[19:0];
    if ($isunknown(lanes) || lanes[39:20] !== lane0 || lanes[59:40] !== lane0) begin
      fail($sformatf("host timing: cycle %0d: lanes unknown or unequal under equal tables: %s", t, lanes_text(lanes)));
      phasor_watch = 1'b0;
      return;
    end
    if (lane0 != watch_word) begin
      watch_changes++;
      watch_change_cycle = t;
      watch_word = lane0;
    end
  endtask

  // DAC word of the constant sample under phasor (p_i, p_q)
  function automatic logic [19:0] phasor_word(input int p_i, input int p_q);
    return {10'(64 * p_i), 10'(64 * p_q)};
  endfunction

  // one access performed in the given cycle of its frame
  task automatic aimed_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int arrival,
                              output logic [31:0] read_data, output longint perform);
    launch_want = 3;
    perform_want = arrival;
    reg_access(write, address, data, read_data, 0);
    launch_want = -1;
    perform = -1;
    if (driver_launch_cycle < 0) begin
      fail($sformatf("host timing: access to 0x%04h launched within 50 ps of a core_clk edge", address));
      return;
    end
    perform = driver_launch_cycle + access_offset;
    if (int'(perform % FRAME_CYCLES) != arrival) begin
      fail($sformatf("host timing: access to 0x%04h performed in cycle %0d of its frame, asked for %0d", address,
                     perform % FRAME_CYCLES, arrival));
    end
  endtask

  // exactly one change of lane 0 since changes_before, in cycle expected, to word
  task automatic expect_change(input int changes_before, input longint expected, input logic [19:0] word,
                               input string what);
    wait (cycle >= expected + 2 * FRAME_CYCLES || !phasor_watch);
    if (!phasor_watch) return;
    $display("host timing: %s: lane 0 changed %0d times, last in cycle %0d to 0x%05h; expected once, in cycle %0d (frame %0d), to 0x%05h",
             what, watch_changes - changes_before, watch_change_cycle, watch_word, expected, expected / FRAME_CYCLES,
             word);
    if (watch_changes != changes_before + 1 || watch_change_cycle != expected || watch_word != word) begin
      fail($sformatf("host timing: %s: lane 0 changed %0d times, last in cycle %0d to 0x%05h; expected once, in cycle %0d, to 0x%05h",
                     what, watch_changes - changes_before, watch_change_cycle, watch_word, expected, word));
    end
  endtask

  // constant sample in, echo of phasor (1, 0) out; runs after the table timing case
  task automatic host_timing_setup();
    logic [59:0] lanes;
    echo_enabled = 1'b0;
    adc_source = 3;
    wait_cycles(3 * FRAME_CYCLES);
    lanes = dac_lanes();
    watch_word = lanes[19:0];
    watch_changes = 0;
    watch_change_cycle = -1;
    phasor_watch = 1'b1;
    wait_cycles(FRAME_CYCLES);
    if (watch_changes != 0 || watch_word != phasor_word(1, 0)) begin
      fail($sformatf("host timing: echo of the constant sample is 0x%05h with %0d changes, expected 0x%05h",
                     watch_word, watch_changes, phasor_word(1, 0)));
    end
  endtask

  // Oscillator accesses arriving in cycles 62 and 63. One that arrives in cycles 0 to 62 of frame f rides the sweep
  // of frame f + 1, one in cycle 63 that of f + 2 (specification, section Register map). A write replaces the
  // entry's write-back in that sweep S, so the entry counts in the sum of sweep S + 1, which feeds the phasors of
  // frame S + 3; frame A's first output sample leaves the DAC flops in cycle 64A + 7. A read returns the entry as
  // sweep S writes it back. The entry has amp 4,095, owner 0 and step 1 from phase 0x3FFF, so each sweep after S
  // adds (4,095 x sin10(256)) >>> 9 = 16,372 to osc_0, which turns phasor (1, 0) into (0, 1), and the phase read
  // back counts the sweeps since S.
  task automatic test_oscillator_timing();
    int entries [4];
    bit ons [4];
    int arrivals [4];
    int reads [2];
    longint perform;
    longint sweep;
    longint read_sweep;
    longint expected;
    int seen;
    int checked_reads;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] data;
    logic [31:0] want;
    entries = '{40, 40, 3, 3};
    ons = '{1'b1, 1'b0, 1'b1, 1'b0};
    arrivals = '{62, 63, 63, 62};
    reads = '{62, 63};
    checked_reads = 0;
    for (int i = 0; i < 4; i++) begin
      high = ons[i] ? 32'h0000_8FFF : 32'h0000_0FFF;
      low = 32'h0001_3FFF;
      reg_write(ADDR_STAGE, high);
      seen = watch_changes;
      aimed_access(1'b1, ADDR_OSCILLATOR + 16'(entries[i]), low, arrivals[i], data, perform);
      if (perform < 0) return;
      sweep = perform / FRAME_CYCLES + ((arrivals[i] == 63) ? 2 : 1);
      expected = (sweep + 3) * FRAME_CYCLES + 7;
      expect_change(seen, expected, ons[i] ? phasor_word(0, 1) : phasor_word(1, 0),
                    $sformatf("oscillator %0d written %s, arrived in cycle %0d of frame %0d, sweep %0d", entries[i],
                              ons[i] ? "on" : "off", arrivals[i], perform / FRAME_CYCLES, sweep));
      if (!ons[i]) continue;
      foreach (reads[r]) begin
        aimed_access(1'b0, ADDR_OSCILLATOR + 16'(entries[i]), 32'h0, reads[r], data, perform);
        if (perform < 0) return;
        read_sweep = perform / FRAME_CYCLES + ((reads[r] == 63) ? 2 : 1);
        want = {16'h0001, 16'h3FFF + 16'(read_sweep - sweep)};
        reg_expect(ADDR_STAGE, high, "host timing: oscillator read, bits 63:32");
        $display("host timing: oscillator %0d read arrived in cycle %0d of frame %0d: 0x%08h, expected 0x%08h, the write-back of sweep %0d",
                 entries[i], reads[r], perform / FRAME_CYCLES, data, want, read_sweep);
        if (data !== want) begin
          fail($sformatf("host timing: oscillator %0d read that arrived in cycle %0d of frame %0d gave 0x%08h, expected 0x%08h, the write-back of sweep %0d",
                         entries[i], reads[r], perform / FRAME_CYCLES, data, want, read_sweep));
        end
        checked_reads++;
      end
    end
    $display("host timing: 4 oscillator writes (2 arriving in cycle 62, 2 in cycle 63) and %0d reads checked", checked_reads);
  endtask

  // A segment written to the inactive bank steers the echo only after CTRL.swap. A swap that arrives in frame h
  // toggles the bank at the end of cycle 0 of frame g = h + 1, frame g's trajectory reads take the new segment, and
  // its gain sets the phasors of frame g + 1 (specification, sections Frame timing and Motion engine). Gain 8 makes
  // phasor (2, 0), gain 4 phasor (1, 0).
  task automatic test_swap_steering();
    int arrivals [4];
    logic [31:0] status;
    logic [31:0] unused;
    logic [63:0] segment;
    logic [15:0] inactive;
    longint perform;
    longint frame_g;
    int gain;
    int seen;
    bit bank;
    arrivals = '{63, 0, 1, 62};
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      bank = status[ACTIVE_BANK];
      inactive = bank ? ADDR_BANK_A : ADDR_BANK_B;
      gain = (i % 2 == 0) ? 8 : 4;
      segment = 64'd0;
      segment[9:0] = 10'(echo_delay);
      segment[29:18] = 12'(gain);
      segment[55:46] = 10'(ECHO_SEGMENT);
      seen = watch_changes;
      write_word(inactive + ECHO_SEGMENT, segment);
      wait_cycles(3 * FRAME_CYCLES);
      if (watch_changes != seen) begin
        fail($sformatf("host timing: segment of gain %0d in the inactive bank changed the echo in cycle %0d, before CTRL.swap",
                       gain, watch_change_cycle));
      end
      aimed_access(1'b1, ADDR_CTRL, 32'h2, arrivals[i], unused, perform);
      if (perform < 0) return;
      frame_g = perform / FRAME_CYCLES + 1;
      expect_change(seen, (frame_g + 1) * FRAME_CYCLES + 7, phasor_word(gain / 4, 0),
                    $sformatf("segment of gain %0d, CTRL.swap arrived in cycle %0d of frame %0d, swap at frame %0d",
                              gain, arrivals[i], frame_g - 1, frame_g));
      read_status(status);
      if (status[ACTIVE_BANK] == bank || status[SWAP_PENDING] || status[ACTIVE_WRITE]) begin
        fail($sformatf("host timing: STATUS 0x%08h after the swap from bank %0d", status, bank));
      end
    end
    // both banks alike again for the next case
    read_status(status);
    inactive = status[ACTIVE_BANK] ? ADDR_BANK_A : ADDR_BANK_B;
    segment[29:18] = 12'd4;
    write_word(inactive + ECHO_SEGMENT, segment);
    $display("host timing: 4 segments written to the inactive bank, each steering the echo from frame g + 1 of its swap and not before");
  endtask

  // launch cycle of a trajectory access by its arrival cycle (specification, section Host access cycles)
  function automatic longint trajectory_launch(input longint arrival);
    longint frame;
    int a;
    frame = arrival / FRAME_CYCLES;
    a = int'(arrival % FRAME_CYCLES);
    if (a == 63) return (frame + 1) * FRAME_CYCLES + N_SCAT + 1;
    if (a < N_SCAT) return frame * FRAME_CYCLES + N_SCAT + 1;
    return arrival + 1;
  endfunction

  // Writes next to CTRL.swap. A write is judged against the bank active in its launch cycle, and the swap toggles
  // the bank at the end of cycle 0 of the frame after CTRL.swap arrives (specification, sections Host access cycles
  // and Motion engine). CTRL.swap is acknowledged only once the swap has acted, and a write is performed before its
  // acknowledge, so a write that follows CTRL.swap is launched after the swap and one that comes before it is
  // launched before. The pair aim below assumes CTRL.swap takes as many edges as a STAGE write; it now takes up to
  // 9, so a write after it mostly waits frames for its cycle, and the early host's case puts writes right after
  // the acknowledge. For each arrival cycle 56 to 63 and 0 to 8: a write to the inactive bank just before CTRL.swap is
  // written; CTRL.swap and then a write to the bank that it makes active is refused and sets active_write. Each is
  // checked by read-back and by STATUS, against the outcome that the launch rule gives.
  task automatic test_swap_writes();
    int targets [17];
    logic [31:0] status;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [15:0] target;
    longint swap_perform;
    longint write_perform;
    longint launch;
    longint frame_g;
    real first_time;
    bit bank;
    bit write_first;
    bit refuse;
    int point;
    int written;
    int refused;
    for (int i = 0; i < 8; i++) targets[i] = 56 + i;
    for (int i = 0; i < 9; i++) targets[8 + i] = i;
    written = 0;
    refused = 0;
    point = 0;
    // reg_clk edges between two back-to-back launches
    reg_write(ADDR_STAGE, 32'h0);
    first_time = driver_launch_time;
    reg_write(ADDR_STAGE, 32'h0);
    pair_edges = int'((driver_launch_time - first_time) / REG_PERIOD_NS + 0.5);
    $display("host timing: back-to-back accesses launch %0d reg_clk cycles apart (%0.1f core_clk cycles)", pair_edges,
             pair_edges * REG_PERIOD_NS / period_ns);
    for (int order = 0; order < 2; order++) begin
      write_first = (order == 0);
      foreach (targets[i]) begin
        read_status(status);
        bank = status[ACTIVE_BANK];
        // the inactive bank, which the swap makes active
        target = (bank ? ADDR_BANK_A : ADDR_BANK_B) + 16'(512 + point);
        old_word = {32'h1111_0000 | 32'(point), 32'h2222_0000 | 32'(point)};
        new_word = {32'hA5A5_0000 | 32'(point), 32'h5A5A_0000 | 32'(point)};
        point++;
        write_word(target, old_word);
        clear_status();
        reg_write(ADDR_STAGE, new_word[63:32]);
        if (write_first) begin
          launch_want = 3;
          perform_want = targets[i];
          reg_write(target, new_word[31:0]);
          write_perform = driver_launch_cycle + access_offset;
          launch_want = 5;
          reg_write(ADDR_CTRL, 32'h2);
          swap_perform = driver_launch_cycle + access_offset;
          launch_want = -1;
        end else begin
          // aim CTRL.swap so that the write can follow at once; the write waits for its cycle if it cannot
          pair_want = targets[i];
          launch_want = 4;
          reg_write(ADDR_CTRL, 32'h2);
          swap_perform = driver_launch_cycle + access_offset;
          launch_want = 3;
          perform_want = targets[i];
          reg_write(target, new_word[31:0]);
          write_perform = driver_launch_cycle + access_offset;
          launch_want = -1;
        end
        if (driver_launch_cycle < 0 || swap_perform < access_offset) begin
          fail("host timing: an access next to CTRL.swap launched within 50 ps of a core_clk edge");
          continue;
        end
        if (int'(write_perform % FRAME_CYCLES) != targets[i]) begin
          fail($sformatf("host timing: write performed in cycle %0d of its frame, asked for %0d",
                         write_perform % FRAME_CYCLES, targets[i]));
          continue;
        end
        frame_g = swap_perform / FRAME_CYCLES + 1;
        launch = trajectory_launch(write_perform);
        refuse = (launch >= frame_g * FRAME_CYCLES);
        read_status(status);
        read_word(target, word);
        $display("host timing: write %s CTRL.swap, %0d cycles apart: write arrived in cycle %0d (frame %0d), launched in cycle %0d (frame %0d), swap at frame %0d: active_write %0d, read back %h, %s expected",
                 write_first ? "before" : "after", write_first ? swap_perform - write_perform : write_perform - swap_perform,
                 targets[i], write_perform / FRAME_CYCLES, launch % FRAME_CYCLES, launch / FRAME_CYCLES, frame_g,
                 status[ACTIVE_WRITE], word, refuse ? "refused" : "written");
        if (refuse == write_first) begin
          fail($sformatf("host timing: write %s CTRL.swap launched in cycle %0d, swap at cycle %0d: accesses closer than stated",
                         write_first ? "before" : "after", launch, frame_g * FRAME_CYCLES));
        end
        if (status[ACTIVE_WRITE] !== refuse || status[ACTIVE_BANK] == bank || status[SWAP_PENDING]) begin
          fail($sformatf("host timing: write %s CTRL.swap arriving in cycle %0d: STATUS 0x%08h, expected active_write %0d and bank %0d active",
                         write_first ? "before" : "after", targets[i], status, refuse, !bank));
        end
        if (word !== (refuse ? old_word : new_word)) begin
          fail($sformatf("host timing: write %s CTRL.swap arriving in cycle %0d read back %h, expected %h",
                         write_first ? "before" : "after", targets[i], word, refuse ? old_word : new_word));
        end
        if (refuse) refused++;
        else written++;
      end
    end
    reg_write(ADDR_STATUS, 32'h1 << ACTIVE_WRITE);
    $display("host timing: %0d writes next to CTRL.swap, %0d written and %0d refused as stated", written + refused,
             written, refused);
  endtask

  task automatic test_host_timing();
    host_timing_setup();
    test_oscillator_timing();
    test_swap_steering();
    test_swap_writes();
    if (watch_changes != 8) fail($sformatf("host timing: lane 0 changed %0d times in all, expected 8", watch_changes));
    phasor_watch = 1'b0;
    adc_source = 2;
  endtask

  // A host that drops reg_req after the starting edge sees reg_ack of CTRL.swap at edge 4 at the earliest and may
  // start its next access at the edge after, about 62 cycles after CTRL.swap, while a swap acts up to 64 cycles after
  // its arrival. The port acknowledges CTRL.swap only once the swap has acted (register port rules), so the next
  // access meets the banks as the swap leaves them. CTRL.swap arrives in each cycle from 56 to 63 and 0 to 8, its
  // starting edge early enough in its core_clk cycle that the edge 5 reg_clk cycles later falls 62 cycles after it,
  // the least there is. Two trials at each point: the next access a STATUS read, which must show the new
  // active_bank and swap_pending 0; the next access a write of the low half of a segment of the bank active before
  // the swap, STAGE written before CTRL.swap, which must be written (read-back of the whole word) with active_write
  // 0. Each segment written is new to the run and gets a word of its own, so a refused write cannot read back as
  // written.
  task automatic test_swap_early_host();
    logic [FRAME_CYCLES-1:0] points;
    logic [31:0] status;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [15:0] target;
    longint swap_perform;
    longint next_perform;
    string apart;
    string outcome;
    int swap_edge;
    int swap_span;
    int edge_cycles;
    int arrival;
    int trials;
    int failures;
    int earliest_edge;
    int latest_edge;
    bit bank;
    bit good;
    points = '0;
    for (int c = 56; c < FRAME_CYCLES; c++) points[c] = 1'b1;
    for (int c = 0; c <= 8; c++) points[c] = 1'b1;
    trials = 0;
    failures = 0;
    earliest_edge = ACK_TIMEOUT_CYCLES;
    latest_edge = -1;
    edge_cycles = int'($floor(SPAN_EDGES * REG_PERIOD_NS / period_ns));
    read_status(status);
    for (int kind = 0; kind < 2; kind++) begin
      perform_set = points;
      while (perform_set != '0) begin
        // take the banks from the last STATUS read unless a swap was still pending
        if (status[SWAP_PENDING]) read_status(status);
        bank = status[ACTIVE_BANK];
        target = 16'h0;
        new_word = 64'h0;
        if (kind == 1) begin
          if (status[ACTIVE_WRITE]) reg_write(ADDR_STATUS, 32'h1 << ACTIVE_WRITE);
          // pick a new segment of the active bank, which the swap makes inactive
          target = (bank ? ADDR_BANK_B : ADDR_BANK_A) + 16'(768 + trials);
          new_word = {32'hC3C3_0000 | 32'(trials), 32'h3C3C_0000 | 32'(trials)};
          reg_write(ADDR_STAGE, new_word[63:32]);
        end
        // send CTRL.swap to a point still to cover, then the next access at the edge after its reg_ack
        driver_host = HOST_DROP;
        launch_want = 6;
        reg_write(ADDR_CTRL, 32'h2);
        launch_want = -1;
        swap_perform = driver_launch_cycle + access_offset;
        swap_span = edge_span(driver_launch_time);
        swap_edge = driver_ack_edge;
        driver_chain = 1'b1;
        if (kind == 0) reg_read(ADDR_STATUS, status);
        else reg_write(target, new_word[31:0]);
        driver_chain = 1'b0;
        driver_host = HOST_HOLD;
        next_perform = (driver_launch_cycle < 0) ? -1 : driver_launch_cycle + access_offset;
        trials++;
        if (swap_perform < access_offset || swap_span != 0) begin
          fail("early host: CTRL.swap launched within 50 ps of a core_clk edge or off its span");
          failures++;
          break;
        end
        arrival = int'(swap_perform % FRAME_CYCLES);
        perform_set[arrival] = 1'b0;
        if (swap_edge < earliest_edge) earliest_edge = swap_edge;
        if (swap_edge > latest_edge) latest_edge = swap_edge;
        apart = (next_perform < 0) ? "unknown" : $sformatf("%0d", next_perform - swap_perform);
        if (kind == 0) begin
          good = status[ACTIVE_BANK] == !bank && !status[SWAP_PENDING];
          outcome = good ? "as stated" : "FAIL";
          $display("early host: trial %0d: CTRL.swap arrived in cycle %0d of frame %0d (edge 5 at +%0d cycles), reg_ack at edge %0d; STATUS read from edge %0d, arrived %s cycles after: active_bank %0d, swap_pending %0d, expected %0d and 0: %s",
                   trials, arrival, swap_perform / FRAME_CYCLES, edge_cycles, swap_edge, swap_edge + 1, apart,
                   status[ACTIVE_BANK], status[SWAP_PENDING], !bank, outcome);
          if (!good) begin
            fail($sformatf("early host: STATUS read at the edge after reg_ack of CTRL.swap (arrival cycle %0d) gave 0x%08h: active_bank %0d, swap_pending %0d, expected %0d and 0",
                           arrival, status, status[ACTIVE_BANK], status[SWAP_PENDING], !bank));
          end
        end else begin
          read_status(status);
          read_word(target, word);
          good = status[ACTIVE_BANK] == !bank && !status[SWAP_PENDING] && !status[ACTIVE_WRITE] && word === new_word;
          outcome = good ? "as stated" : "FAIL";
          $display("early host: trial %0d: CTRL.swap arrived in cycle %0d of frame %0d (edge 5 at +%0d cycles), reg_ack at edge %0d; write of the low half of 0x%04h from edge %0d, arrived %s cycles after: active_write %0d, read back %h, expected %h written: %s",
                   trials, arrival, swap_perform / FRAME_CYCLES, edge_cycles, swap_edge, target, swap_edge + 1, apart,
                   status[ACTIVE_WRITE], word, new_word, outcome);
          if (!good) begin
            fail($sformatf("early host: write to 0x%04h, the bank active before CTRL.swap (arrival cycle %0d), at the edge after its reg_ack: STATUS 0x%08h, read back %h; expected written (%h), active_write 0, bank %0d active",
                           target, arrival, status, word, new_word, !bank));
          end
        end
        if (!good) failures++;
      end
    end
    perform_set = '0;
    $display("early host: %0d trials, a STATUS read and a segment write after CTRL.swap arriving in each of cycles 56 to 63 and 0 to 8, edge 5 at +%0d cycles; CTRL.swap acknowledged at edges %0d to %0d; %0d trials failed",
             trials, edge_cycles, earliest_edge, latest_edge, failures);
  endtask

  // A host that raises reg_req at the edge at which it sees reg_ack, with the fields of the acknowledged access still
  // driven: that rise starts nothing (register port rules). Once after CTRL.swap and once after a STATUS read, reg_req
  // stays 1 for RAISE_HOLD_EDGES edges with no further reg_ack; then it is 0 at one edge and rises for a STATUS read,
  // which must be acknowledged once and show one swap in all.
  localparam int RAISE_HOLD_EDGES = 24;

  task automatic test_raise_at_ack();
    logic [31:0] status;
    logic [31:0] unused;
    string first;
    int acks;
    int raised_edge;
    bit bank;
    bit want_bank;
    read_status(status);
    bank = status[ACTIVE_BANK];
    for (int kind = 0; kind < 2; kind++) begin
      first = (kind == 0) ? "CTRL.swap" : "STATUS read";
      want_bank = (kind == 0) ? !bank : bank;
      acks = ack_count;
      driver_host = HOST_RAISE;
      if (kind == 0) begin
        // aim CTRL.swap at mid-frame, so that a second one would arrive after the first has acted
        launch_want = 3;
        perform_want = 32;
        reg_access(1'b1, ADDR_CTRL, 32'h2, unused, RAISE_HOLD_EDGES);
        launch_want = -1;
      end else begin
        reg_access(1'b0, ADDR_STATUS, 32'h0, status, RAISE_HOLD_EDGES);
      end
      raised_edge = driver_ack_edge;
      // read STATUS: reg_req is 0 at the edge at which the driver returned and 1 at the next
      driver_host = HOST_HOLD;
      driver_chain = 1'b1;
      reg_read(ADDR_STATUS, status);
      driver_chain = 1'b0;
      $display("raise at ack: %s acknowledged at edge %0d with reg_req raised there and held %0d edges, then a STATUS read after one edge at 0: %0d reg_ack in all, expected 2; active_bank %0d, swap_pending %0d, expected %0d and 0",
               first, raised_edge, RAISE_HOLD_EDGES, ack_count - acks, status[ACTIVE_BANK], status[SWAP_PENDING],
               want_bank);
      if (ack_count - acks != 2) begin
        fail($sformatf("raise at ack: %s and the STATUS read after it gave %0d reg_ack, expected 2", first, ack_count - acks));
      end
      if (status[ACTIVE_BANK] != want_bank || status[SWAP_PENDING]) begin
        fail($sformatf("raise at ack: STATUS 0x%08h after %s, expected bank %0d active and no swap pending", status,
                       first, want_bank));
      end
      bank = status[ACTIVE_BANK];
    end
  endtask

  // test selection
  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.801282;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    if (!$value$plusargs("adc_phase_ns=%f", adc_base_ns)) adc_base_ns = 0.123;
    // The reset test starts with rst_n high, so that its first pulse meets the power-up state.
    if (test_name == "reset") rst_n = 1'b1;
    configured = 1'b1;
    $display("test %s: core_clk %0.6f ns, adc_fclk %0.6f ns, reg_clk %0.1f ns", test_name, period_ns,
             2.0 * period_ns, REG_PERIOD_NS);
    case (test_name)
      "workload": run_workload();
      "vectors": run_vector_list();
      "buffer": begin
        test_buffer();
        test_slot_steps();
      end
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "reset_repeat": test_reset_repeat();
      "regport": begin
        test_regport();
        test_lane_pattern();
        test_table_timing();
        test_host_timing();
        test_swap_early_host();
        test_raise_at_ack();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    check_end_of_run();
    finish_run();
  end

endmodule
