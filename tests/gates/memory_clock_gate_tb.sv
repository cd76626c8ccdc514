// Memory clock gate testbench
`timescale 1ps / 1ps

module memory_clock_gate_tb;

  localparam longint PERIOD_PS = 802;
  localparam int FILL_CYCLES = 256;
  localparam int RANDOM_CYCLES = 40000;
  // fewest events of each kind for a pass; fewer means the check did not run
  localparam longint MINIMUM_EVENTS = 50;

  // clock
  logic clk = 1'b0;

  always #(PERIOD_PS / 2) clk = ~clk;

  // stimulus, launched at rising edges like the core's enable flops
  logic        scan_en = 1'b0;
  logic        trajectory_ce = 1'b0;
  logic        trajectory_we = 1'b0;
  logic [7:0]  trajectory_addr = '0;
  logic [63:0] trajectory_wdata = '0;
  logic [63:0] trajectory_rdata;
  logic        table_ce = 1'b0;
  logic        table_we = 1'b0;
  logic [7:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] table_rdata;
  logic        capture_ren = 1'b0;
  logic [6:0]  capture_raddr = '0;
  logic [63:0] capture_rdata;
  logic        capture_wen = 1'b0;
  logic [6:0]  capture_waddr = '0;
  logic [63:0] capture_wdata = '0;

  // wrappers under test
  ram_1rw_256x64 u_trajectory (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (trajectory_ce),
    .we     (trajectory_we),
    .addr   (trajectory_addr),
    .wdata  (trajectory_wdata),
    .rdata  (trajectory_rdata)
  );

  ram_1rw_256x32 u_table (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (table_ce),
    .we     (table_we),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  ram_1r1w_128x64 u_capture (
    .clk    (clk),
    .scan_en(scan_en),
    .ren    (capture_ren),
    .raddr  (capture_raddr),
    .rdata  (capture_rdata),
    .wen    (capture_wen),
    .waddr  (capture_waddr),
    .wdata  (capture_wdata)
  );

  // macro clock pins: 0 trajectory clk, 1 table clk, 2 capture rclk, 3 capture wclk
  localparam int PINS = 4;
  localparam string PIN_NAME [PINS] = '{"ram_1rw_256x64 clk", "ram_1rw_256x32 clk", "ram_1r1w_128x64 rclk",
                                        "ram_1r1w_128x64 wclk"};

  logic [PINS-1:0] pin_clock;

  assign pin_clock = {u_capture.u_macro.wclk, u_capture.u_macro.rclk, u_table.u_macro.clk, u_trajectory.u_macro.clk};

  // counts
  longint edges = 0;
  int pulses_in_cycle [PINS] = '{0, 0, 0, 0};
  longint enabled_edges [PINS] = '{0, 0, 0, 0};
  longint quiet_edges [PINS] = '{0, 0, 0, 0};
  longint scan_blocked [PINS] = '{0, 0, 0, 0};
  int pulse_misses = 0;
  int glitch_misses = 0;
  int data_misses = 0;
  longint data_checks = 0;
  longint same_row_events = 0;
  longint next_read_checks = 0;
  int printed = 0;
  bit checking = 1'b0;

  task automatic miss(input string message);
    printed++;
    if (printed <= 30) $display("MISS at edge %0d (%0.0f ps): %s", edges, $realtime, message);
  endtask

  // A pin pulse must start on a core clock rising edge, at PERIOD_PS / 2 + k * PERIOD_PS.
  for (genvar p = 0; p < PINS; p++) begin : g_pin
    always @(posedge pin_clock[p]) begin
      longint now;
      now = longint'($realtime);
      pulses_in_cycle[p]++;
      if (clk !== 1'b1 || (now - PERIOD_PS / 2) % PERIOD_PS != 0) begin
        glitch_misses++;
        miss($sformatf("%s rose at %0d ps, off the core clock's rising edges", PIN_NAME[p], now));
      end
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  // reference memories
  logic [63:0] trajectory_memory [256];
  logic [31:0] table_memory [256];
  logic [63:0] capture_memory [128];
  bit trajectory_known [256];
  bit table_known [256];
  bit capture_known [128];

  // expected read data, held between accesses
  logic [63:0] trajectory_expected = '0;
  logic [31:0] table_expected = '0;
  logic [63:0] capture_expected = '0;
  bit trajectory_expected_known = 1'b0;
  bit table_expected_known = 1'b0;
  bit capture_expected_known = 1'b0;

  // access due at the next rising edge, taken at the falling edge before it
  bit          due_scan;
  bit          due_trajectory;
  bit          due_trajectory_write;
  logic [7:0]  due_trajectory_addr;
  logic [63:0] due_trajectory_wdata;
  bit          due_table;
  bit          due_table_write;
  logic [7:0]  due_table_addr;
  logic [31:0] due_table_wdata;
  bit          due_read;
  logic [6:0]  due_raddr;
  bit          due_write;
  logic [6:0]  due_waddr;
  logic [63:0] due_wdata;
  bit [PINS-1:0] due_pulse;
  bit [PINS-1:0] due_raw;

  // row written at the same edge as its read, to be read again next
  bit          follow_pending = 1'b0;
  logic [6:0]  follow_row = '0;
  logic [63:0] follow_word = '0;
  bit          due_follow = 1'b0;

  // take the access that the next rising edge performs
  task automatic take_due();
    due_scan = scan_en;
    due_trajectory = trajectory_ce && !scan_en;
    due_trajectory_write = trajectory_we && !scan_en;
    due_trajectory_addr = trajectory_addr;
    due_trajectory_wdata = trajectory_wdata;
    due_table = table_ce && !scan_en;
    due_table_write = table_we && !scan_en;
    due_table_addr = table_addr;
    due_table_wdata = table_wdata;
    due_read = capture_ren && !scan_en;
    due_raddr = capture_raddr;
    due_write = capture_wen && !scan_en;
    due_waddr = capture_waddr;
    due_wdata = capture_wdata;
    due_follow = follow_pending && due_read && capture_raddr == follow_row;
    // one capture gate serves both pins
    due_pulse = {due_read || due_write, due_read || due_write, due_table, due_trajectory};
    due_raw = {capture_ren || capture_wen, capture_ren || capture_wen, table_ce, trajectory_ce};
  endtask

  // check the edge that has just passed against the access due at it
  task automatic check_edge();
    logic [63:0] old_word;
    for (int p = 0; p < PINS; p++) begin
      if (pulses_in_cycle[p] != int'(due_pulse[p])) begin
        pulse_misses++;
        miss($sformatf("%s: %0d pulses, expected %0d (masked enable %0b, scan_en %0b)", PIN_NAME[p],
                       pulses_in_cycle[p], due_pulse[p], due_pulse[p], due_scan));
      end
      if (due_pulse[p]) enabled_edges[p]++;
      else quiet_edges[p]++;
      if (due_scan && due_raw[p]) scan_blocked[p]++;
      pulses_in_cycle[p] = 0;
    end

    // trajectory RAM: read the old word, then write
    if (due_trajectory) begin
      trajectory_expected = trajectory_memory[due_trajectory_addr];
      trajectory_expected_known = trajectory_known[due_trajectory_addr];
      if (due_trajectory_write) begin
        trajectory_memory[due_trajectory_addr] = due_trajectory_wdata;
        trajectory_known[due_trajectory_addr] = 1'b1;
      end
    end
    if (trajectory_expected_known) begin
      data_checks++;
      if (trajectory_rdata !== trajectory_expected) begin
        data_misses++;
        miss($sformatf("ram_1rw_256x64 rdata 0x%016h, expected 0x%016h", trajectory_rdata, trajectory_expected));
      end
    end

    // antenna table
    if (due_table) begin
      table_expected = table_memory[due_table_addr];
      table_expected_known = table_known[due_table_addr];
      if (due_table_write) begin
        table_memory[due_table_addr] = due_table_wdata;
        table_known[due_table_addr] = 1'b1;
      end
    end
    if (table_expected_known) begin
      data_checks++;
      if (table_rdata !== table_expected) begin
        data_misses++;
        miss($sformatf("ram_1rw_256x32 rdata 0x%08h, expected 0x%08h", table_rdata, table_expected));
      end
    end

    // capture file: a read of the row written at the same edge returns the old word
    if (due_read) begin
      capture_expected = capture_memory[due_raddr];
      capture_expected_known = capture_known[due_raddr];
    end
    if (due_read && due_write && due_raddr == due_waddr && capture_known[due_raddr]) begin
      same_row_events++;
      old_word = capture_memory[due_raddr];
      if (capture_rdata !== old_word) begin
        data_misses++;
        miss($sformatf("capture row %0d read and written at one edge: read 0x%016h, old word 0x%016h, new 0x%016h",
                       due_raddr, capture_rdata, old_word, due_wdata));
      end
      follow_pending = 1'b1;
      follow_row = due_raddr;
      follow_word = due_wdata;
    end else if (due_follow) begin
      // the next read of that row returns the new word
      next_read_checks++;
      follow_pending = 1'b0;
      if (capture_rdata !== follow_word) begin
        data_misses++;
        miss($sformatf("capture row %0d read after its same-edge write: 0x%016h, new word 0x%016h", due_raddr,
                       capture_rdata, follow_word));
      end
    end
    if (due_write) begin
      capture_memory[due_waddr] = due_wdata;
      capture_known[due_waddr] = 1'b1;
      if (follow_pending && due_waddr == follow_row && !(due_read && due_raddr == due_waddr)) follow_pending = 1'b0;
    end
    if (capture_expected_known) begin
      data_checks++;
      if (capture_rdata !== capture_expected) begin
        data_misses++;
        miss($sformatf("ram_1r1w_128x64 rdata 0x%016h, expected 0x%016h", capture_rdata, capture_expected));
      end
    end
  endtask

  // Falling edge: the pulse of the last rising edge is over, and the stimulus for the next one is stable.
  always @(negedge clk) begin
    if (checking) begin
      check_edge();
    end else begin
      // a pulse before the first access is due comes from the latch's start state
      for (int p = 0; p < PINS; p++) pulses_in_cycle[p] = 0;
    end
    take_due();
    checking = 1'b1;
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // enable chance in percent, changed every few hundred cycles
  int chance = 50;
  int scan_chance = 0;

  // next cycle's stimulus, as nonblocking writes at a rising edge
  task automatic random_step(input longint index);
    bit scan;
    if (index % 300 == 0) begin
      case ($urandom_range(3))
        0: chance = 5;
        1: chance = 50;
        2: chance = 95;
        default: chance = 30;
      endcase
    end
    // scan shift in bursts
    if (index % 97 == 0) scan_chance = ($urandom_range(3) == 0) ? 100 : 0;
    scan = ($urandom_range(99) < scan_chance);
    // read back a row written at one edge with its read, outside shift
    if (follow_pending && $urandom_range(1) == 0) scan = 1'b0;
    scan_en <= scan;
    trajectory_ce <= ($urandom_range(99) < chance);
    trajectory_we <= 1'($urandom_range(1));
    trajectory_addr <= 8'($urandom_range(255));
    trajectory_wdata <= random_word();
    table_ce <= ($urandom_range(99) < chance);
    table_we <= 1'($urandom_range(1));
    table_addr <= 8'($urandom_range(255));
    table_wdata <= 32'($urandom);
    capture_wen <= ($urandom_range(99) < chance);
    capture_waddr <= 7'($urandom_range(127));
    capture_wdata <= random_word();
    if (follow_pending && !scan && $urandom_range(1) == 0) begin
      capture_ren <= 1'b1;
      capture_raddr <= follow_row;
    end else begin
      capture_ren <= ($urandom_range(99) < chance);
      capture_raddr <= 7'($urandom_range(127));
    end
    // one row read and written at one edge, a tenth of the cycles
    if ($urandom_range(9) == 0) begin
      logic [6:0] row;
      row = 7'($urandom_range(127));
      capture_ren <= 1'b1;
      capture_wen <= 1'b1;
      capture_raddr <= row;
      capture_waddr <= row;
    end
  endtask

  // write every row once
  task automatic fill_step(input longint index);
    scan_en <= 1'b0;
    trajectory_ce <= 1'b1;
    trajectory_we <= 1'b1;
    trajectory_addr <= 8'(index);
    trajectory_wdata <= random_word();
    table_ce <= 1'b1;
    table_we <= 1'b1;
    table_addr <= 8'(index);
    table_wdata <= 32'($urandom);
    capture_ren <= 1'b0;
    capture_wen <= (index < 128);
    capture_waddr <= 7'(index);
    capture_wdata <= random_word();
  endtask

  task automatic idle_step();
    scan_en <= 1'b0;
    trajectory_ce <= 1'b0;
    table_ce <= 1'b0;
    capture_ren <= 1'b0;
    capture_wen <= 1'b0;
  endtask

  // Stimulus comes from a clocked block, as from the core's flops: an
  // initial block's nonblocking writes at an edge race the macro models.
  int phase = 0;  // 0 idle, 1 fill, 2 random
  longint step = 0;

  always @(posedge clk) begin
    case (phase)
      1: fill_step(step);
      2: random_step(step);
      default: idle_step();
    endcase
    step++;
  end

  initial begin : main
    int unsigned seed;
    int failures;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("memory clock gate test: seed %0d, %0d fill and %0d random cycles", seed, FILL_CYCLES, RANDOM_CYCLES);
    foreach (trajectory_known[i]) trajectory_known[i] = 1'b0;
    foreach (table_known[i]) table_known[i] = 1'b0;
    foreach (capture_known[i]) capture_known[i] = 1'b0;

    // fill every row
    @(negedge clk);
    phase = 1;
    step = 0;
    repeat (FILL_CYCLES) @(negedge clk);
    $display("fill: %0d rows written in each memory", FILL_CYCLES);

    // random enables and accesses, with scan shift in bursts
    phase = 2;
    step = 0;
    for (int i = 1; i <= RANDOM_CYCLES; i++) begin
      @(negedge clk);
      if (i % 10000 == 0) begin
        $display("random: %0d cycles, %0d pulse misses, %0d data misses", i, pulse_misses, data_misses);
      end
    end

    // let the last access land and be checked
    phase = 0;
    repeat (4) @(negedge clk);

    // summary
    failures = pulse_misses + glitch_misses + data_misses;
    for (int p = 0; p < PINS; p++) begin
      $display("%s: %0d edges with the masked enable high (one pulse each), %0d without (no pulse), %0d enables %s",
               PIN_NAME[p], enabled_edges[p], quiet_edges[p], scan_blocked[p], "blocked by scan_en");
      if (enabled_edges[p] < MINIMUM_EVENTS || quiet_edges[p] < MINIMUM_EVENTS
          || scan_blocked[p] < MINIMUM_EVENTS) begin
        failures++;
        $display("MISS: %s saw too few enabled, quiet or blocked edges to judge", PIN_NAME[p]);
      end
    end
    $display("read data: %0d checks against the reference memories", data_checks);
    $display("capture: %0d rows read and written at one edge, %0d read again", same_row_events, next_read_checks);
    if (data_checks < MINIMUM_EVENTS || same_row_events < MINIMUM_EVENTS || next_read_checks < MINIMUM_EVENTS) begin
      failures++;
      $display("MISS: too few data checks, same-edge rows or read-backs to judge");
    end
    $display("pulse misses: %0d", pulse_misses);
    $display("glitch misses: %0d", glitch_misses);
    $display("data misses: %0d", data_misses);
    if (failures == 0) begin
      $display("GATE TEST PASS");
    end else begin
      $display("GATE TEST FAIL");
    end
    $finish;
  end

endmodule
