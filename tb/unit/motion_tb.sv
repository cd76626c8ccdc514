// Motion engine unit testbench
module motion_tb #(
  parameter int N_SCAT = 6
);

  localparam int D_MAX = 1005;
  localparam int FRAME = 64;
  localparam int DELAY_DEADLINE = 16;
  localparam int PARAM_DEADLINE = 48;
  localparam int ACCESS_LIMIT = 64;
  localparam int OSCILLATOR_LIMIT = 2 * FRAME + 8;

  // Frame timing as the specification states it. The stepper reads
  // scatterer s in cycle 1 + s and writes its state three cycles later; the
  // phasor unit reads pair p in cycle 5 + p. A macro access acknowledges four
  // cycles after its launch (three cycles of return, registered ack).
  localparam int STEPPER_FIRST_READ = 1;
  localparam int STEPPER_READ_LATENCY = 3;
  localparam int DELAY_CYCLE = STEPPER_FIRST_READ + N_SCAT - 1 + STEPPER_READ_LATENCY + 1;
  localparam int TRAJECTORY_HOST_FIRST = STEPPER_FIRST_READ + N_SCAT;
  localparam int TABLE_READ_FIRST = 5;
  localparam int TABLE_READ_LAST = TABLE_READ_FIRST + 3 * N_SCAT - 1;
  localparam int ACK_DELAY = 4;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // stimulus, driven 2 ns after the rising edge
  logic                   scan_en = 1'b0;
  logic [N_SCAT-1:0]      scat_en = '0;
  logic [11:0]            shift = '0;
  logic [N_SCAT*10-1:0]   start = '0;
  logic                   swap_req = 1'b0;
  logic                   me_req = 1'b0;
  logic                   me_we = 1'b0;
  logic [15:0]            me_addr = '0;
  logic [63:0]            me_wdata = '0;

  logic                   me_ack;
  logic [63:0]            me_rdata;
  logic                   frame_start;
  logic [31:0]            frame_count;
  logic [N_SCAT*10-1:0]   next_delay;
  logic                   next_delay_valid;
  logic [N_SCAT*3*24-1:0] next_phasor;
  logic [N_SCAT-1:0]      next_enable;
  logic [11:0]            next_shift;
  logic                   next_param_valid;
  logic                   active_bank;
  logic                   swap_pending;
  logic                   delay_clamped;
  logic                   active_write;

  motion_engine #(
    .N_SCAT(N_SCAT)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .scat_en         (scat_en),
    .shift           (shift),
    .start           (start),
    .swap_req        (swap_req),
    .me_req          (me_req),
    .me_we           (me_we),
    .me_addr         (me_addr),
    .me_wdata        (me_wdata),
    .me_ack          (me_ack),
    .me_rdata        (me_rdata),
    .frame_start     (frame_start),
    .frame_count     (frame_count),
    .next_delay      (next_delay),
    .next_delay_valid(next_delay_valid),
    .next_phasor     (next_phasor),
    .next_enable     (next_enable),
    .next_shift      (next_shift),
    .next_param_valid(next_param_valid),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .delay_clamped   (delay_clamped),
    .active_write    (active_write)
  );

  // reference memories, with a flag for each word the bench has written
  logic [63:0] bank_model [2][1024];
  bit          bank_known [2][1024];
  logic [31:0] table_model [3][256];
  bit          table_known [3][256];
  logic [63:0] oscillator_model [64];
  bit          oscillator_known [64];

  // reference scatterer state
  logic [9:0]  current_model [N_SCAT];
  logic [7:0]  count_model [N_SCAT];
  logic [15:0] phase_model [N_SCAT];
  logic [7:0]  angle_model [N_SCAT];
  logic [11:0] gain_model [N_SCAT];
  logic [N_SCAT-1:0] enable_model;
  logic        active_model;
  logic        pending_model;
  logic [15:0] osc_last [N_SCAT];
  logic [15:0] osc_now [N_SCAT];
  bit          osc_last_known;

  // expected parameters of the next frame
  logic [9:0]  delay_expected [N_SCAT];
  logic [23:0] phasor_expected [N_SCAT][3];
  logic [N_SCAT-1:0] enable_expected;
  logic [11:0] shift_expected;
  int          clamps_expected;

  // oscillator host access that rides a given sweep
  bit          oscillator_pending;
  int          oscillator_sweep_frame;
  bit          oscillator_write;
  logic [5:0]  oscillator_entry;
  logic [63:0] oscillator_wdata;
  logic [63:0] oscillator_read_expected;
  bit          oscillator_read_ready;

  // table writes that land in the model at the frame whose reads see them
  typedef struct {
    int          frame;
    int          antenna;
    int          index;
    logic [31:0] word;
  } table_write_entry;
  table_write_entry table_pending [$];

  // counters and figures
  int errors = 0;
  int checks = 0;
  int now_cycle = 0;
  int delay_pulses = 0;
  int param_pulses = 0;
  int delay_cycle_seen = -1;
  int param_cycle_seen = -1;
  int clamps_seen = 0;
  int clamps_total = 0;
  int active_write_seen = 0;
  int restarts = 0;
  int dwell_advances = 0;
  int swaps = 0;
  int oscillator_reads = 0;
  int oscillator_writes = 0;
  int refused_writes = 0;
  int longest_access = 0;
  int longest_oscillator_access = 0;
  bit checking = 1'b0;

  // figures of the timing cases
  int access_request_cycle = 0;
  int access_ack_cycle = 0;
  int delivery_frames = 0;
  int delivery_held = 0;
  int delivery_stray = 0;
  int param_check_frame = -1;
  int table_writes_applied = 0;
  int phasor_mismatches = 0;
  int case_errors [5];
  string first_miss [5];

  // figures of case 5, writes to the bank that a swap makes active
  int swap_writes_checked = 0;
  int swap_writes_written = 0;
  int swap_writes_refused = 0;
  int swap_writes_stated_written = 0;
  int swap_writes_stated_refused = 0;
  int swap_write_mismatches = 0;
  string swap_write_first_miss = "";
  int swap_write_errors = 0;
  int swap_writes_one_ack = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (frame %0d, cycle %0d): %s", now_cycle, now_cycle / FRAME, now_cycle % FRAME, message);
    end
  endtask

  // sine table, computed here from its definition
  function automatic int sin10(input int index);
    real value;
    real magnitude;
    value = 2047.0 * $sin(2.0 * 3.14159265358979323846 * real'(index) / 1024.0);
    magnitude = (value < 0.0) ? -value : value;
    magnitude = $floor(magnitude + 0.5);
    return (value < 0.0) ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic int cos10(input int index);
    return sin10((index + 256) % 1024);
  endfunction

  function automatic logic [23:0] phasor_of(input logic [15:0] phase_s, input logic [15:0] osc_s,
                                            input logic [31:0] entry, input logic [11:0] gain_s);
    logic [15:0] theta;
    int amplitude;
    int index;
    int i_part;
    int q_part;
    theta = phase_s + osc_s + entry[15:0];
    amplitude = (int'(gain_s) * int'(entry[27:16])) >> 13;
    index = int'(theta[15:6]);
    i_part = (amplitude * cos10(index) + 1024) >>> 11;
    q_part = (amplitude * sin10(index) + 1024) >>> 11;
    return {i_part[11:0], q_part[11:0]};
  endfunction

  // one sweep of the oscillator file
  task automatic run_sweep(input int frame);
    logic [15:0] phase_new;
    logic [63:0] writeback;
    int contribution;
    int owner;
    for (int s = 0; s < N_SCAT; s++) begin
      osc_now[s] = '0;
    end
    for (int k = 0; k < 64; k++) begin
      logic [63:0] entry;
      entry = oscillator_model[k];
      phase_new = entry[47] ? entry[15:0] + entry[31:16] : entry[15:0];
      writeback = {entry[63:16], phase_new};
      owner = int'(entry[46:44]);
      if (entry[47] && owner < N_SCAT) begin
        contribution = (int'(entry[43:32]) * sin10(int'(phase_new[15:6]))) >>> 9;
        osc_now[owner] = osc_now[owner] + contribution[15:0];
      end
      if (oscillator_pending && oscillator_sweep_frame == frame && int'(oscillator_entry) == k) begin
        oscillator_read_expected = writeback;
        oscillator_read_ready = 1'b1;
        if (oscillator_write) begin
          writeback = oscillator_wdata;
          oscillator_known[k] = 1'b1;
        end
      end
      oscillator_model[k] = writeback;
    end
  endtask

  // the frame's step, at cycle 0
  task automatic step_frame(input int frame);
    logic [63:0] segment;
    int clamps;
    if (pending_model || swap_req) begin
      active_model = ~active_model;
      pending_model = 1'b0;
      swaps++;
    end
    clamps = 0;
    for (int s = 0; s < N_SCAT; s++) begin
      if (scat_en[s] && !enable_model[s]) begin
        current_model[s] = start[s*10 +: 10];
        count_model[s] = '0;
        phase_model[s] = '0;
        restarts++;
      end
      if (scat_en[s]) begin
        if (!bank_known[active_model][current_model[s]]) begin
          fail($sformatf("scatterer %0d reads unwritten segment %0d", s, current_model[s]));
        end
        segment = bank_model[active_model][current_model[s]];
        phase_model[s] = phase_model[s] + segment[45:30];
        if (segment[9:0] > 10'(D_MAX)) begin
          delay_expected[s] = 10'(D_MAX);
          clamps++;
        end else begin
          delay_expected[s] = segment[9:0];
        end
        angle_model[s] = segment[17:10];
        gain_model[s] = segment[29:18];
        if (count_model[s] == segment[63:56]) begin
          current_model[s] = segment[55:46];
          count_model[s] = '0;
          dwell_advances++;
        end else begin
          count_model[s] = count_model[s] + 8'd1;
        end
      end
    end
    enable_model = scat_en;
    enable_expected = scat_en;
    shift_expected = shift;
    clamps_expected = clamps;

    // apply table writes that this frame's reads see
    if (table_pending.size() > 0 && table_pending[0].frame < frame) begin
      fail($sformatf("table write for frame %0d not applied", table_pending[0].frame));
      void'(table_pending.pop_front());
    end
    while (table_pending.size() > 0 && table_pending[0].frame == frame) begin
      table_model[table_pending[0].antenna][table_pending[0].index] = table_pending[0].word;
      table_known[table_pending[0].antenna][table_pending[0].index] = 1'b1;
      table_writes_applied++;
      void'(table_pending.pop_front());
    end

    // phasors use the sums of the sweep before
    for (int s = 0; s < N_SCAT; s++) begin
      if (scat_en[s]) begin
        if (!osc_last_known) begin
          fail("phasor needs an oscillator sum from unwritten entries");
        end
        for (int a = 0; a < 3; a++) begin
          if (!table_known[a][angle_model[s]]) begin
            fail($sformatf("table %0d entry %0d unwritten", a, angle_model[s]));
          end
          phasor_expected[s][a] = phasor_of(phase_model[s], osc_last[s], table_model[a][angle_model[s]], gain_model[s]);
        end
      end
    end

    // this frame's sweep feeds the phasors computed in the next frame
    osc_last_known = 1'b1;
    for (int k = 0; k < 64; k++) begin
      if (!oscillator_known[k]) begin
        osc_last_known = 1'b0;
      end
    end
    run_sweep(frame);
    osc_last = osc_now;
  endtask

  // compare the delivered parameters
  task automatic check_delays();
    for (int s = 0; s < N_SCAT; s++) begin
      checks++;
      if (next_delay[s*10 +: 10] !== delay_expected[s]) begin
        fail($sformatf("delay %0d: %0d, expected %0d", s, next_delay[s*10 +: 10], delay_expected[s]));
      end
    end
  endtask

  task automatic check_params();
    checks++;
    if (next_enable !== enable_expected) begin
      fail($sformatf("enable %b, expected %b", next_enable, enable_expected));
    end
    if (next_shift !== shift_expected) begin
      fail($sformatf("shift %h, expected %h", next_shift, shift_expected));
    end
    for (int s = 0; s < N_SCAT; s++) begin
      for (int a = 0; a < 3; a++) begin
        checks++;
        if (next_phasor[(s*3+a)*24 +: 24] !== phasor_expected[s][a]) begin
          fail($sformatf("phasor %0d/%0d: %h, expected %h", s, a, next_phasor[(s*3+a)*24 +: 24], phasor_expected[s][a]));
          phasor_mismatches++;
        end
      end
    end
  endtask

  // reference model, at the middle of every cycle
  always @(negedge clk) begin
    if (rst) begin
      now_cycle = 0;
      active_model = 1'b0;
      pending_model = 1'b0;
      enable_model = '0;
      enable_expected = '0;
      shift_expected = '0;
      osc_last_known = 1'b1;
      for (int s = 0; s < N_SCAT; s++) begin
        current_model[s] = '0;
        count_model[s] = '0;
        phase_model[s] = '0;
        angle_model[s] = '0;
        gain_model[s] = '0;
        osc_last[s] = '0;
        delay_expected[s] = '0;
        for (int a = 0; a < 3; a++) begin
          phasor_expected[s][a] = '0;
        end
      end
    end else begin
      int frame;
      int cycle;
      frame = now_cycle / FRAME;
      cycle = now_cycle % FRAME;

      // frame sequence
      if (frame_start !== (cycle == 0)) begin
        fail("frame_start out of place");
      end
      if (frame_count !== 32'(frame)) begin
        fail($sformatf("frame_count %0d", frame_count));
      end

      // bank state as of this cycle
      if (active_bank !== active_model || swap_pending !== pending_model) begin
        fail($sformatf("bank %b pending %b, expected %b %b", active_bank, swap_pending, active_model, pending_model));
      end

      if (cycle == 0) begin
        if (checking && delay_pulses != 1) begin
          fail($sformatf("%0d delay pulses in the frame before", delay_pulses));
        end
        if (checking && param_pulses != 1) begin
          fail($sformatf("%0d parameter pulses in the frame before", param_pulses));
        end
        if (checking && clamps_seen != clamps_expected) begin
          fail($sformatf("%0d clamp pulses, expected %0d", clamps_seen, clamps_expected));
        end
        delay_pulses = 0;
        param_pulses = 0;
        clamps_seen = 0;
        checking = 1'b1;
        step_frame(frame);
        clamps_total += clamps_expected;
      end else if (swap_req) begin
        pending_model = 1'b1;
      end

      if (next_delay_valid) begin
        delay_pulses++;
        if (delay_cycle_seen >= 0 && delay_cycle_seen != cycle) begin
          fail("next_delay_valid moved");
        end
        delay_cycle_seen = cycle;
        if (cycle > DELAY_DEADLINE) begin
          fail($sformatf("next_delay_valid in cycle %0d", cycle));
        end
        check_delays();
      end
      // case 1: delays in the stated cycle and no other
      if (cycle == DELAY_CYCLE) begin
        delivery_frames++;
        checks++;
        if (next_delay_valid !== 1'b1) begin
          fail($sformatf("no next_delay_valid in cycle %0d", DELAY_CYCLE));
          case_errors[1]++;
        end else begin
          delivery_held++;
        end
      end else if (next_delay_valid !== 1'b0) begin
        delivery_stray++;
        checks++;
        fail($sformatf("next_delay_valid in cycle %0d, stated cycle %0d", cycle, DELAY_CYCLE));
        case_errors[1]++;
      end
      if (next_param_valid) begin
        param_pulses++;
        if (param_cycle_seen >= 0 && param_cycle_seen != cycle) begin
          fail("next_param_valid moved");
        end
        param_cycle_seen = cycle;
        param_check_frame = frame;
        if (cycle > PARAM_DEADLINE) begin
          fail($sformatf("next_param_valid in cycle %0d", cycle));
        end
        check_params();
      end
      if (delay_clamped) begin
        clamps_seen++;
      end
      if (active_write) begin
        active_write_seen++;
      end
      now_cycle++;
    end
  end

  // host access: request held until the one-cycle acknowledge
  task automatic host_access(input bit write, input logic [15:0] address, input logic [63:0] wdata,
                             output logic [63:0] rdata);
    int waited;
    int request_frame;
    bit oscillator;
    bit trajectory;
    bit refused;
    int writes_before;
    @(posedge clk);
    #2;
    me_req = 1'b1;
    me_we = write;
    me_addr = address;
    me_wdata = wdata;
    request_frame = now_cycle / FRAME;
    access_request_cycle = now_cycle;
    oscillator = (address >= 16'h1800 && address <= 16'h183F);
    trajectory = (address >= 16'h1000 && address <= 16'h17FF);
    refused = trajectory && write && (address[10] == active_model);
    writes_before = active_write_seen;
    if (trajectory && pending_model) begin
      fail("bench issued a trajectory access with a swap pending");
    end
    if (oscillator) begin
      oscillator_pending = 1'b1;
      oscillator_sweep_frame = request_frame + 1;
      oscillator_write = write;
      oscillator_entry = address[5:0];
      oscillator_wdata = wdata;
      oscillator_read_ready = 1'b0;
    end
    waited = 0;
    @(negedge clk);
    while (me_ack !== 1'b1) begin
      waited++;
      if (waited > OSCILLATOR_LIMIT) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
      @(negedge clk);
    end
    rdata = me_rdata;
    access_ack_cycle = access_request_cycle + waited;
    if (oscillator) begin
      if (waited > longest_oscillator_access) begin
        longest_oscillator_access = waited;
      end
      if (!oscillator_read_ready) begin
        fail("oscillator access acknowledged before its sweep");
      end
      if (!write) begin
        oscillator_reads++;
        checks++;
        if (rdata !== oscillator_read_expected) begin
          fail($sformatf("oscillator %0d read %h, expected %h", address[5:0], rdata, oscillator_read_expected));
        end
      end else begin
        oscillator_writes++;
      end
      oscillator_pending = 1'b0;
    end else begin
      if (waited > longest_access) begin
        longest_access = waited;
      end
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("access to %h took %0d cycles", address, waited));
      end
    end
    if (trajectory) begin
      checks++;
      if (refused) begin
        refused_writes++;
        if (active_write_seen != writes_before + 1) begin
          fail("refused write gave no active_write pulse");
        end
      end else if (active_write_seen != writes_before) begin
        fail("accepted write gave an active_write pulse");
      end
    end
    @(posedge clk);
    #2;
    me_req = 1'b0;
  endtask

  // word accesses by kind
  task automatic write_segment(input bit bank, input int index, input logic [63:0] word);
    logic [63:0] unused;
    host_access(1'b1, 16'h1000 + 16'(bank) * 16'h400 + 16'(index), word, unused);
    if (bank != active_model) begin
      bank_model[bank][index] = word;
      bank_known[bank][index] = 1'b1;
    end
  endtask

  task automatic read_segment(input bit bank, input int index);
    logic [63:0] word;
    host_access(1'b0, 16'h1000 + 16'(bank) * 16'h400 + 16'(index), '0, word);
    checks++;
    if (bank_known[bank][index] && word !== bank_model[bank][index]) begin
      fail($sformatf("bank %0d segment %0d read %h, expected %h", bank, index, word, bank_model[bank][index]));
    end
  endtask

  task automatic write_table(input int antenna, input int index, input logic [31:0] word);
    logic [63:0] unused;
    host_access(1'b1, 16'h1C00 + 16'(antenna) * 16'h100 + 16'(index), {32'd0, word}, unused);
    table_model[antenna][index] = word;
    table_known[antenna][index] = 1'b1;
  endtask

  task automatic read_table(input int antenna, input int index);
    logic [63:0] word;
    host_access(1'b0, 16'h1C00 + 16'(antenna) * 16'h100 + 16'(index), '0, word);
    checks++;
    if (word !== {32'd0, table_model[antenna][index]}) begin
      fail($sformatf("table %0d entry %0d read %h, expected %h", antenna, index, word, table_model[antenna][index]));
    end
  endtask

  task automatic write_oscillator(input int index, input logic [63:0] word);
    logic [63:0] unused;
    host_access(1'b1, 16'h1800 + 16'(index), word, unused);
  endtask

  task automatic read_oscillator(input int index);
    logic [63:0] word;
    host_access(1'b0, 16'h1800 + 16'(index), '0, word);
  endtask

  // addresses in the engine's range that name no word
  task automatic access_unmapped(input logic [15:0] address);
    logic [63:0] word;
    host_access(1'b1, address, 64'hFFFF_FFFF_FFFF_FFFF, word);
    host_access(1'b0, address, '0, word);
    checks++;
    if (word !== '0) begin
      fail($sformatf("unmapped address %h read %h", address, word));
    end
  endtask

  // random contents
  function automatic logic [63:0] random_segment(input int angle_base);
    logic [63:0] word;
    logic [9:0] delay;
    logic [7:0] dwell;
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      delay = 10'(D_MAX);
    end else if (pick == 1) begin
      delay = 10'(D_MAX + 1);
    end else if (pick == 2) begin
      delay = 10'd1023;
    end else begin
      delay = 10'($urandom_range(0, 1023));
    end
    pick = $urandom_range(0, 9);
    dwell = (pick < 8) ? 8'($urandom_range(0, 3)) : 8'($urandom_range(4, 12));
    word[9:0] = delay;
    word[17:10] = 8'(angle_base + $urandom_range(0, 127));
    word[29:18] = ($urandom_range(0, 3) == 0) ? 12'd4095 : 12'($urandom);
    word[45:30] = 16'($urandom);
    word[55:46] = 10'($urandom_range(0, 1023));
    word[63:56] = dwell;
    return word;
  endfunction

  function automatic logic [31:0] random_table_entry();
    logic [31:0] word;
    int pick;
    word = $urandom;
    pick = $urandom_range(0, 7);
    // gain 2049 against a segment gain of 4095 gives A = 1024, a rounding tie
    if (pick == 0) begin
      word[27:16] = 12'd4095;
    end else if (pick == 1) begin
      word[27:16] = 12'd2049;
    end
    return word;
  endfunction

  function automatic logic [63:0] random_oscillator();
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[47] = ($urandom_range(0, 3) != 0);
    return word;
  endfunction

  // wait for a cycle of the frame
  task automatic wait_cycle(input int cycle);
    @(posedge clk);
    #2;
    while (now_cycle % FRAME != cycle) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic run_frames(input int count);
    repeat (count * FRAME) begin
      @(posedge clk);
    end
  endtask

  task automatic request_swap(input int cycle);
    wait_cycle(cycle);
    swap_req = 1'b1;
    @(posedge clk);
    #2;
    swap_req = 1'b0;
  endtask

  function automatic logic [N_SCAT*10-1:0] random_starts();
    logic [N_SCAT*10-1:0] value;
    for (int s = 0; s < N_SCAT; s++) begin
      value[s*10 +: 10] = 10'($urandom_range(0, 1023));
    end
    return value;
  endfunction

  // unused half of the angle range, for table writes during operation
  function automatic int idle_angle_base();
    return active_model ? 0 : 128;
  endfunction

  // launch cycle of a request first high in cycle r, by the stated windows
  function automatic int trajectory_launch_cycle(input int request_cycle);
    return (request_cycle >= TRAJECTORY_HOST_FIRST) ? request_cycle : TRAJECTORY_HOST_FIRST;
  endfunction

  function automatic int table_launch_cycle(input int request_cycle);
    if (request_cycle >= TABLE_READ_FIRST && request_cycle <= TABLE_READ_LAST) begin
      return TABLE_READ_LAST + 1;
    end
    return request_cycle;
  endfunction

  // wait so that the next access raises me_req in cycle r
  task automatic wait_request_cycle(input int request_cycle);
    wait_cycle((request_cycle + FRAME - 1) % FRAME);
  endtask

  task automatic wait_absolute_cycle(input int absolute_cycle);
    @(posedge clk);
    #2;
    while (now_cycle < absolute_cycle) begin
      @(posedge clk);
      #2;
    end
  endtask

  // compare the last access's acknowledge with its stated launch
  task automatic check_acknowledge(input int case_number, input string kind, input int request_cycle,
                                   input int launch_cycle, inout int held, inout int longest_wait);
    int frame_base;
    int ack_expected;
    int waited;
    string message;
    checks++;
    frame_base = access_request_cycle - request_cycle;
    ack_expected = frame_base + launch_cycle + ACK_DELAY;
    waited = access_ack_cycle - access_request_cycle - ACK_DELAY;
    if (access_request_cycle % FRAME != request_cycle) begin
      message = $sformatf("%s: me_req raised in cycle %0d, meant %0d", kind, access_request_cycle % FRAME, request_cycle);
    end else if (access_ack_cycle != ack_expected) begin
      message = $sformatf("%s: me_req from cycle %0d, me_ack in cycle %0d, stated %0d (launch in cycle %0d)",
                          kind, request_cycle, access_ack_cycle - frame_base, ack_expected - frame_base, launch_cycle);
    end
    if (message != "") begin
      fail(message);
      case_errors[case_number]++;
      if (first_miss[case_number] == "") begin
        first_miss[case_number] = message;
      end
    end else begin
      held++;
    end
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
  endtask

  // Write one table entry with me_req first high in cycle r of the next frame
  // but one, and have the model take it at the frame whose reads see it.
  task automatic timed_table_write(input int request_cycle, input int antenna, input int index,
                                   input logic [31:0] word, output int read_offset, output int read_frame,
                                   inout int held, inout int longest_wait);
    logic [63:0] unused;
    table_write_entry entry;
    int request_at;
    int launch_at;
    wait_cycle(FRAME - 3);
    request_at = (now_cycle / FRAME + 1) * FRAME + request_cycle;
    launch_at = request_at - request_cycle + table_launch_cycle(request_cycle);
    // launched in cycles 0 to 4: read in its own frame; later: in the next
    read_frame = launch_at / FRAME + ((launch_at % FRAME < TABLE_READ_FIRST) ? 0 : 1);
    read_offset = read_frame - request_at / FRAME;
    entry.frame = read_frame;
    entry.antenna = antenna;
    entry.index = index;
    entry.word = word;
    table_pending.push_back(entry);
    wait_absolute_cycle(request_at - 1);
    host_access(1'b1, 16'h1C00 + 16'(antenna) * 16'h100 + 16'(index), {32'd0, word}, unused);
    check_acknowledge(4, "table write", request_cycle, table_launch_cycle(request_cycle), held, longest_wait);
    // past the check of the read frame's phasors
    wait_absolute_cycle((read_frame + 1) * FRAME + 1);
  endtask

  // The refusal is registered: active_write is 1 in the cycle after the
  // launch (motion engine, active_write <= refused).
  localparam int ACTIVE_WRITE_DELAY = 1;

  // frame in which a swap_req in absolute cycle c acts
  function automatic int swap_acting_frame(input int swap_cycle);
    // cycle 0 acts at its own end, later cycles wait for the next cycle 0
    return (swap_cycle % FRAME == 0) ? swap_cycle / FRAME : swap_cycle / FRAME + 1;
  endfunction

  // a cycle given from cycle 0 of frame g, by frame
  function automatic string frame_g_cycle(input int offset);
    return (offset < 0) ? $sformatf("%0d of g - 1", offset + FRAME) : $sformatf("%0d of g", offset);
  endfunction

  // A segment that no scatterer reads in the next frame but one: the
  // current segment and the one its dwell may move to.
  function automatic bit segment_read_soon(input int index);
    for (int s = 0; s < N_SCAT; s++) begin
      logic [63:0] segment;
      segment = bank_model[active_model][current_model[s]];
      if (int'(current_model[s]) == index || int'(segment[55:46]) == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One write to the bank that a swap acting at cycle 0 of frame g makes
  // active. Offsets count from cycle 0 of g: the write arrives at
  // arrival_offset (me_req from arrival_offset + 1), swap_req is high at
  // swap_offset. Set-up runs in frame g - 2.
  task automatic swap_write_trial(input int arrival_offset, input int swap_offset, output bit as_stated);
    bit          target;
    int          index;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] read_word;
    int          frame_base;
    int          request_at;
    int          swap_at;
    int          launch_at;
    int          ack_expected;
    int          ack_seen;
    int          ack_cycles;
    string       ack_list;
    int          write_flags;
    bit          refused_expected;
    bit          bank_expected;
    bit          bank_missed;
    int          misses;
    int          c;
    string       name;
    string       message;

    // old word in the inactive bank
    wait_cycle(40);
    if (pending_model) begin
      fail("case 5: swap pending at set-up");
    end
    frame_base = (now_cycle / FRAME + 2) * FRAME;
    target = ~active_model;
    do begin
      index = $urandom_range(0, 1023);
    end while (segment_read_soon(index));
    old_word = random_segment(target ? 128 : 0);
    new_word = random_segment(target ? 128 : 0);
    if (new_word == old_word) begin
      new_word[45] = ~new_word[45];
    end
    write_segment(target, index, old_word);

    // stated outcome, from the launch rule and the swap's frame
    request_at = frame_base + arrival_offset + 1;
    swap_at = frame_base + swap_offset;
    launch_at = request_at - request_at % FRAME + trajectory_launch_cycle(request_at % FRAME);
    ack_expected = launch_at + ACK_DELAY;
    refused_expected = (launch_at / FRAME >= swap_acting_frame(swap_at));
    name = $sformatf("arrival %s, swap_req %s", frame_g_cycle(arrival_offset), frame_g_cycle(swap_offset));
    misses = 0;
    if (swap_acting_frame(swap_at) != frame_base / FRAME) begin
      fail($sformatf("case 5, %s: swap does not act at g", name));
      misses++;
    end
    if (!refused_expected) begin
      // launched before g's reads, so the model holds it from g on
      bank_model[target][index] = new_word;
    end

    // drive swap_req and me_req cycle by cycle, sample at mid-cycle
    ack_seen = -1;
    ack_cycles = 0;
    ack_list = "";
    write_flags = 0;
    bank_missed = 1'b0;
    forever begin
      @(posedge clk);
      #2;
      c = now_cycle;
      swap_req = (c == swap_at);
      if (c == request_at) begin
        me_req = 1'b1;
        me_we = 1'b1;
        me_addr = 16'h1000 + 16'(target) * 16'h400 + 16'(index);
        me_wdata = new_word;
      end
      if (ack_seen >= 0 && c == ack_seen + 1) begin
        me_req = 1'b0;
      end
      @(negedge clk);
      if (c >= request_at && ack_seen < 0 && me_ack === 1'b1) begin
        ack_seen = c;
      end
      // (e) every acknowledge cycle, X included
      if (me_ack !== 1'b0) begin
        ack_cycles++;
        ack_list = {ack_list, (ack_cycles > 1) ? ", " : "", frame_g_cycle(c - frame_base)};
      end
      // (b) active_write
      if (active_write !== (refused_expected && c == launch_at + ACTIVE_WRITE_DELAY)) begin
        write_flags++;
        if (write_flags == 1) begin
          message = $sformatf("case 5, %s: active_write %b in cycle %s, stated %s", name, active_write,
                              frame_g_cycle(c - frame_base),
                              refused_expected ? $sformatf("1 in cycle %s only", frame_g_cycle(launch_at + ACTIVE_WRITE_DELAY - frame_base))
                                               : "0 throughout");
          fail(message);
        end
      end
      // (d) toggle at the end of cycle 0 of g
      bank_expected = (c <= frame_base) ? ~target : target;
      if (active_bank !== bank_expected && !bank_missed) begin
        bank_missed = 1'b1;
        fail($sformatf("case 5, %s: active_bank %b in cycle %s, stated %b", name, active_bank,
                       frame_g_cycle(c - frame_base), bank_expected));
      end
      if (ack_seen < 0 && c > request_at + ACCESS_LIMIT) begin
        break;
      end
      if (ack_seen >= 0 && c >= ack_seen + 1 && c > frame_base) begin
        break;
      end
    end
    swap_req = 1'b0;
    me_req = 1'b0;
    me_we = 1'b0;

    // (a) acknowledge in cycle launch + 4
    checks += 3;
    if (ack_seen != ack_expected) begin
      fail($sformatf("case 5, %s: me_req from cycle %s, me_ack in cycle %s, stated %s (launch in cycle %s)", name,
                     frame_g_cycle(request_at - frame_base), (ack_seen < 0) ? "none" : frame_g_cycle(ack_seen - frame_base),
                     frame_g_cycle(ack_expected - frame_base), frame_g_cycle(launch_at - frame_base)));
      misses++;
    end
    if (write_flags != 0) begin
      misses++;
    end
    // (e) one acknowledge, up to one cycle past it
    checks++;
    if (ack_cycles != 1) begin
      fail($sformatf("case 5, %s: me_ack high in %0d cycles (%s), stated 1", name, ack_cycles,
                     (ack_cycles == 0) ? "none" : ack_list));
      misses++;
    end else begin
      swap_writes_one_ack++;
    end
    if (bank_missed) begin
      misses++;
    end

    // (c) read-back, new word if written, old if refused
    host_access(1'b0, 16'h1000 + 16'(target) * 16'h400 + 16'(index), '0, read_word);
    checks++;
    if (read_word === new_word) begin
      swap_writes_written++;
    end else if (read_word === old_word) begin
      swap_writes_refused++;
    end
    if (read_word !== (refused_expected ? old_word : new_word)) begin
      fail($sformatf("case 5, %s: segment %0d of bank %0d read %h, stated %s word %h", name, index, target, read_word,
                     refused_expected ? "old" : "new", refused_expected ? old_word : new_word));
      misses++;
    end
    swap_writes_checked++;
    if (refused_expected) begin
      swap_writes_stated_refused++;
    end else begin
      swap_writes_stated_written++;
    end
    if (misses != 0) begin
      swap_write_mismatches++;
      if (swap_write_first_miss == "") begin
        swap_write_first_miss = name;
      end
    end
    as_stated = (misses == 0);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("motion_tb: N_SCAT %0d, seed %0d", N_SCAT, seed);
    oscillator_pending = 1'b0;
    oscillator_read_ready = 1'b0;

    repeat (4) @(posedge clk);
    #2;
    rst = 1'b0;

    // idle frames: nothing enabled
    run_frames(2);
    checks++;
    if (next_phasor !== '0 || next_enable !== '0 || next_delay !== '0) begin
      fail("parameters not idle after reset");
    end

    // fill bank B (angles 128 to 255), then swap to it
    $display("motion_tb: filling bank B");
    for (int k = 0; k < 1024; k++) begin
      write_segment(1'b1, k, random_segment(128));
    end
    $display("motion_tb: refused write to active bank A");
    write_segment(1'b0, 5, 64'hDEAD_BEEF_0000_0001);
    request_swap($urandom_range(1, 62));
    checks++;
    if (swap_pending !== 1'b1) begin
      fail("swap_pending not shown");
    end
    wait_cycle(2);

    // fill bank A (angles 0 to 127) while B is active
    $display("motion_tb: filling bank A");
    for (int k = 0; k < 1024; k++) begin
      write_segment(1'b0, k, random_segment(0));
    end
    write_segment(1'b1, 700, 64'h0123_4567_89AB_CDEF);

    // antenna tables and oscillators
    $display("motion_tb: filling antenna tables");
    for (int a = 0; a < 3; a++) begin
      for (int k = 0; k < 256; k++) begin
        write_table(a, k, random_table_entry());
      end
    end
    $display("motion_tb: filling oscillators");
    for (int k = 0; k < 64; k++) begin
      write_oscillator(k, random_oscillator());
    end
    run_frames(2);

    // read back a sample of each memory
    for (int i = 0; i < 40; i++) begin
      read_segment(1'($urandom_range(0, 1)), $urandom_range(0, 1023));
      read_table($urandom_range(0, 2), $urandom_range(0, 255));
    end
    read_segment(1'b0, 5);
    access_unmapped(16'h1840);
    access_unmapped(16'h1F00);
    read_table(2, 0);

    // enable scatterers one a frame, restart from START
    $display("motion_tb: enabling scatterers");
    start = random_starts();
    for (int s = 0; s < N_SCAT; s++) begin
      wait_cycle($urandom_range(1, 63));
      scat_en[s] = 1'b1;
      shift = 12'($urandom);
    end
    run_frames(12);

    // host traffic during operation
    $display("motion_tb: host traffic during operation");
    for (int i = 0; i < 24; i++) begin
      int kind;
      kind = $urandom_range(0, 6);
      case (kind)
        0: write_oscillator($urandom_range(0, 63), random_oscillator());
        1: read_oscillator($urandom_range(0, 63));
        2: write_table($urandom_range(0, 2), idle_angle_base() + $urandom_range(0, 127), random_table_entry());
        3: read_segment(active_model, $urandom_range(0, 1023));
        4: write_segment(active_model, $urandom_range(0, 1023), 64'hBAD0_0000_0000_0000);
        5: write_segment(~active_model, $urandom_range(0, 1023), random_segment(active_model ? 0 : 128));
        default: read_table($urandom_range(0, 2), $urandom_range(0, 255));
      endcase
      if (($urandom_range(0, 3)) == 0) begin
        shift = 12'($urandom);
      end
    end
    read_oscillator(0);
    read_oscillator(63);
    write_oscillator(63, random_oscillator());
    write_oscillator(0, random_oscillator());

    // swap to bank A in operation
    $display("motion_tb: swap under load");
    request_swap($urandom_range(1, 62));
    run_frames(8);

    // disable and re-enable: state and parameters hold, then restart
    $display("motion_tb: disable and restart");
    wait_cycle(30);
    scat_en[1] = 1'b0;
    scat_en[N_SCAT-1] = 1'b0;
    run_frames(3);
    start = random_starts();
    scat_en[1] = 1'b1;
    run_frames(2);
    scat_en[N_SCAT-1] = 1'b1;
    run_frames(2);

    // swap requests at the frame edges
    $display("motion_tb: swap at cycle 0 and cycle 63");
    request_swap(0);
    run_frames(2);
    request_swap(63);
    run_frames(2);

    // random traffic
    $display("motion_tb: random traffic");
    for (int i = 0; i < 60; i++) begin
      int kind;
      kind = $urandom_range(0, 9);
      case (kind)
        0: write_oscillator($urandom_range(0, 63), random_oscillator());
        1: read_oscillator($urandom_range(0, 63));
        2: write_table($urandom_range(0, 2), idle_angle_base() + $urandom_range(0, 127), random_table_entry());
        3: read_segment(1'($urandom_range(0, 1)), $urandom_range(0, 1023));
        4: begin
          int index;
          index = $urandom_range(0, 1023);
          write_segment(active_model, index, 64'hBAD1_0000_0000_0000);
          read_segment(active_model, index);
        end
        5: begin
          wait_cycle($urandom_range(0, 63));
          scat_en = N_SCAT'($urandom);
          start = random_starts();
        end
        6: shift = 12'($urandom);
        7: run_frames(1);
        8: read_table($urandom_range(0, 2), $urandom_range(0, 255));
        default: write_segment(~active_model, $urandom_range(0, 1023), random_segment(active_model ? 0 : 128));
      endcase
    end
    run_frames(3);

    // all scatterers on for the timing cases
    wait_cycle(40);
    scat_en = '1;
    start = random_starts();
    run_frames(2);

    // case 2: host wait of trajectory accesses over every start cycle
    begin
      int held;
      int longest_wait;
      int trials;
      held = 0;
      longest_wait = 0;
      trials = 0;
      $display("motion_tb: case 2, trajectory accesses from each of the %0d cycles, launch stated from cycle %0d",
               FRAME, TRAJECTORY_HOST_FIRST);
      for (int kind = 0; kind < 3; kind++) begin
        string kind_name;
        kind_name = (kind == 0) ? "active bank read" : ((kind == 1) ? "inactive bank read" : "inactive bank write");
        for (int r = 0; r < FRAME; r++) begin
          int index;
          index = $urandom_range(0, 1023);
          wait_request_cycle(r);
          case (kind)
            0: read_segment(active_model, index);
            1: read_segment(~active_model, index);
            default: write_segment(~active_model, index, random_segment(active_model ? 0 : 128));
          endcase
          check_acknowledge(2, kind_name, r, trajectory_launch_cycle(r), held, longest_wait);
          trials++;
        end
      end
      $display("motion_tb: case 2, %0d trajectory accesses (active read, inactive read, inactive write), %0d acknowledged in cycle launch + %0d, longest wait %0d cycles",
               trials, held, ACK_DELAY, longest_wait);
      if (first_miss[2] != "") begin
        $display("motion_tb: case 2, first miss: %s", first_miss[2]);
      end
      if (trials != 3 * FRAME) begin
        fail($sformatf("case 2 ran %0d of %0d accesses", trials, 3 * FRAME));
        case_errors[2]++;
      end
    end

    // case 3: host wait of antenna-table accesses over every start cycle
    begin
      int held;
      int longest_wait;
      int trials;
      held = 0;
      longest_wait = 0;
      trials = 0;
      $display("motion_tb: case 3, table accesses from each of the %0d cycles, no launch stated in cycles %0d to %0d",
               FRAME, TABLE_READ_FIRST, TABLE_READ_LAST);
      for (int kind = 0; kind < 2; kind++) begin
        string kind_name;
        kind_name = (kind == 0) ? "table read" : "table write";
        for (int r = 0; r < FRAME; r++) begin
          int antenna;
          int index;
          antenna = $urandom_range(0, 2);
          index = idle_angle_base() + $urandom_range(0, 127);
          wait_request_cycle(r);
          if (kind == 0) begin
            read_table(antenna, index);
          end else begin
            write_table(antenna, index, random_table_entry());
          end
          check_acknowledge(3, kind_name, r, table_launch_cycle(r), held, longest_wait);
          trials++;
        end
      end
      $display("motion_tb: case 3, %0d table accesses to idle angles (read, write), %0d acknowledged in cycle launch + %0d, longest wait %0d cycles",
               trials, held, ACK_DELAY, longest_wait);
      if (first_miss[3] != "") begin
        $display("motion_tb: case 3, first miss: %s", first_miss[3]);
      end
      if (trials != 2 * FRAME) begin
        fail($sformatf("case 3 ran %0d of %0d accesses", trials, 2 * FRAME));
        case_errors[3]++;
      end
    end

    // case 4: the frame in which a table write acts
    begin
      bit          loop_bank;
      int          loop_segment;
      int          loop_angle;
      logic [63:0] word;
      int          request_cycles [9];
      int          held;
      int          longest_wait;
      int          decided;
      int          acted;

      // scatterer 0 on a one-segment loop, so it reads one angle every frame
      $display("motion_tb: case 4, scatterer 0 on a one-segment loop");
      wait_cycle(40);
      scat_en[0] = 1'b0;
      loop_bank = ~active_model;
      loop_segment = $urandom_range(0, 1023);
      loop_angle = (loop_bank ? 128 : 0) + $urandom_range(0, 127);
      word = random_segment(0);
      word[17:10] = 8'(loop_angle);
      word[29:18] = 12'd4095;
      word[55:46] = 10'(loop_segment);
      write_segment(loop_bank, loop_segment, word);
      request_swap(40);
      wait_cycle(1);
      start[9:0] = 10'(loop_segment);
      scat_en[0] = 1'b1;
      run_frames(2);
      checks++;
      if (active_model !== loop_bank || !enable_model[0] || current_model[0] != 10'(loop_segment)
          || int'(angle_model[0]) != loop_angle) begin
        fail("case 4: scatterer 0 not on its loop");
        case_errors[4]++;
      end

      request_cycles = '{1, 2, 3, 4, 5, TABLE_READ_FIRST + 3 * N_SCAT / 2, TABLE_READ_LAST + 1, FRAME - 1, 0};
      held = 0;
      longest_wait = 0;
      decided = 0;
      acted = 0;
      for (int t = 0; t < 9; t++) begin
        int antenna;
        int read_offset;
        int read_frame;
        int mismatches_before;
        string outcome;
        logic [31:0] entry;
        antenna = t % 3;
        // the gain field moves by at least a factor of two, so the phasor changes
        entry = random_table_entry();
        entry[27:16] = (table_model[antenna][loop_angle][27:16] >= 12'd2048) ? 12'd1024 : 12'd4095;
        mismatches_before = phasor_mismatches;
        timed_table_write(request_cycles[t], antenna, loop_angle, entry, read_offset, read_frame, held, longest_wait);
        checks++;
        if (param_check_frame < read_frame || !enable_model[0] || int'(angle_model[0]) != loop_angle) begin
          fail($sformatf("case 4: write from cycle %0d undecided", request_cycles[t]));
          case_errors[4]++;
        end else begin
          decided++;
        end
        outcome = "phasors differ";
        if (phasor_mismatches == mismatches_before) begin
          acted++;
          outcome = "phasors as stated";
        end
        case_errors[4] += phasor_mismatches - mismatches_before;
        $display("motion_tb: case 4, table %0d entry %0d, me_req from cycle %0d of frame f, launch in cycle %0d, stated read in frame f + %0d (phasors of f + %0d): %s",
                 antenna, loop_angle, request_cycles[t], table_launch_cycle(request_cycles[t]), read_offset, read_offset + 1,
                 outcome);
      end
      $display("motion_tb: case 4, %0d table writes to an angle in use, %0d decided, %0d acted in the stated frame, %0d acknowledged as stated, %0d applied by the model",
               9, decided, acted, held, table_writes_applied);
      if (decided != 9 || table_writes_applied != 9) begin
        fail("case 4: a write was not decided");
        case_errors[4]++;
      end
    end

    // case 5: writes to the bank that a swap makes active, at the ports
    begin
      int trials;
      int errors_before;
      errors_before = errors;
      $display("motion_tb: case 5, writes to the bank that a swap acting at cycle 0 of frame g makes active, launch stated from cycle %0d",
               TRAJECTORY_HOST_FIRST);
      trials = 0;
      // arrivals 56 to 63 of g - 1 and 0 to 8 of g
      for (int arrival = -8; arrival <= 8; arrival++) begin
        int          request;
        int          swaps [4];
        int          swap_count;
        int          held;
        int          launch;
        string       swap_list;
        string       outcome;
        bit          as_stated;
        request = arrival + 1;
        // cycle 1, a middle cycle and the last cycle of g - 1 before the request
        swaps[2] = (request <= 0) ? request - 1 : -1;
        swaps[0] = 1 - FRAME;
        swaps[1] = (swaps[0] + swaps[2]) / 2;
        swap_count = 3;
        // and cycle 0 of g where the request is in g
        if (request >= 0) begin
          swaps[3] = 0;
          swap_count = 4;
        end
        held = 0;
        swap_list = "";
        for (int k = 0; k < swap_count; k++) begin
          swap_write_trial(arrival, swaps[k], as_stated);
          trials++;
          held += as_stated;
          if (k > 0) begin
            swap_list = {swap_list, ", "};
          end
          swap_list = {swap_list, frame_g_cycle(swaps[k])};
        end
        launch = (request < 0) ? request + FRAME : request;
        launch = trajectory_launch_cycle(launch) - ((request < 0) ? FRAME : 0);
        outcome = "refused with active_write";
        if (launch < 0) begin
          outcome = "written";
        end
        $display("motion_tb: case 5, arrival in cycle %s, me_req from cycle %s, launch in cycle %s, stated %s; swap_req in cycle %s: %0d of %0d as stated",
                 frame_g_cycle(arrival), frame_g_cycle(request), frame_g_cycle(launch), outcome, swap_list, held,
                 swap_count);
      end
      $display("motion_tb: case 5, N_SCAT %0d, %0d writes checked, %0d written, %0d refused (stated %0d and %0d), %0d mismatches",
               N_SCAT, swap_writes_checked, swap_writes_written, swap_writes_refused, swap_writes_stated_written,
               swap_writes_stated_refused, swap_write_mismatches);
      if (swap_write_first_miss != "") begin
        $display("motion_tb: case 5, first miss: %s", swap_write_first_miss);
      end
      $display("motion_tb: case 5, %0d of %0d writes with one me_ack cycle in the trial", swap_writes_one_ack,
               swap_writes_checked);
      if (swap_writes_one_ack != swap_writes_checked) begin
        fail($sformatf("case 5: %0d writes without exactly one me_ack cycle", swap_writes_checked - swap_writes_one_ack));
      end
      // 17 arrivals with three swap cycles, cycle 0 of g too for the 10 requests in g
      if (trials != 17 * 3 + 10 || swap_writes_checked != trials) begin
        fail($sformatf("case 5 ran %0d of %0d writes", swap_writes_checked, 17 * 3 + 10));
      end
      swap_write_errors = errors - errors_before;
    end

    // case 1: delivery cycle of the delays
    $display("motion_tb: case 1, next_delay_valid in cycle %0d (N_SCAT + 4) in %0d of %0d frames, %0d pulses in other cycles",
             DELAY_CYCLE, delivery_held, delivery_frames, delivery_stray);
    if (delivery_frames == 0 || delivery_held != delivery_frames) begin
      fail("case 1: delays not delivered in the stated cycle of every frame");
      case_errors[1]++;
    end
    $display("motion_tb: errors by case, 1: %0d, 2: %0d, 3: %0d, 4: %0d, other checks: %0d", case_errors[1], case_errors[2],
             case_errors[3], case_errors[4], errors - case_errors[1] - case_errors[2] - case_errors[3] - case_errors[4]);
    // case 5 has no slot in case_errors, so its errors are among the other checks
    $display("motion_tb: errors of case 5: %0d, counted among the other checks", swap_write_errors);

    // figures
    $display("motion_tb: next_delay_valid in cycle %0d, next_param_valid in cycle %0d", delay_cycle_seen, param_cycle_seen);
    $display("motion_tb: longest access %0d cycles, longest oscillator access %0d cycles", longest_access, longest_oscillator_access);
    $display("motion_tb: %0d restarts, %0d segment advances, %0d clamps, %0d swaps", restarts, dwell_advances, clamps_total, swaps);
    $display("motion_tb: %0d oscillator reads, %0d oscillator writes, %0d refused writes", oscillator_reads, oscillator_writes, refused_writes);
    if (restarts == 0 || dwell_advances == 0 || clamps_total == 0 || swaps < 3 || oscillator_reads == 0
        || oscillator_writes == 0 || refused_writes == 0) begin
      fail("a case was not reached");
    end
    $display("motion_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("motion_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $error("motion_tb: watchdog");
    $finish;
  end

endmodule
