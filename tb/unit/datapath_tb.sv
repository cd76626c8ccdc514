// Echo datapath unit testbench
`timescale 1ps / 1ps

module datapath_tb #(
  parameter int N_SCAT = 6
);

  localparam int PERIOD = 802;
  localparam int FRAMES = 176;
  localparam int CYCLES = FRAMES * 64;
  localparam int D_MAX = 1005;

  // grants withheld: frame WITHHELD_FIRST settles the delays, each later frame starves one tap
  localparam int WITHHELD_FIRST = 151;
  localparam int WITHHELD_START = 20;
  localparam int WITHHELD_LENGTH = 20;
  // A grant in cycle e fills its slot for the select in e + 3: the first visible grant after the window comes in
  // we + 1, so words first needed from we + 4 are in. One more cycle allows for a read-back on that macro.
  localparam int RECOVERY_CYCLES = 5;

  // Select of output m happens in cycle m + SELECT_OFFSET; the DAC flop launches it in cycle m + LATENCY.
  int select_offset = 6;
  int latency = 13;
  // Case 3 delivers its delays in cycle 16, the bound; +case3_delay_cycle=N takes the RTL's cycle N_SCAT + 4.
  int case3_delay_cycle = 16;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // stimulus
  logic [15:0]            sample;
  logic                   frame_start;
  logic [N_SCAT*10-1:0]   next_delay;
  logic                   next_delay_valid;
  logic [N_SCAT*72-1:0]   next_phasor;
  logic [N_SCAT-1:0]      next_enable;
  logic [11:0]            next_shift;
  logic                   next_param_valid;
  logic                   cb_req;
  logic [7:0]             cb_addr;
  logic                   cb_ack;
  logic [63:0]            cb_rdata;

  // reads withheld from one tap: its requests are hidden from the capture buffer and its grants masked
  logic [2*N_SCAT-1:0]       withheld;
  logic [2*N_SCAT-1:0]       buffer_request;
  logic [2*N_SCAT-1:0]       tap_grant;

  // datapath, as the top joins it
  logic [255:0]              window;
  logic [8:0]                written_word;
  logic [10:0]               sample_count;
  logic [2*N_SCAT-1:0]       fetch_req;
  logic [2*N_SCAT*7-1:0]     fetch_row;
  logic [2*N_SCAT*6-1:0]     fetch_deadline;
  logic [2*N_SCAT-1:0]       fetch_grant;
  logic [127:0]              fetch_data;
  logic [N_SCAT*126-1:0]     tap_product;
  logic [N_SCAT-1:0]         tap_product_first;
  logic [N_SCAT-1:0]         tap_miss_bus;
  logic [2:0][N_SCAT*42-1:0] antenna_product;
  logic [2:0][9:0]           combined_i;
  logic [2:0][9:0]           combined_q;
  logic [2:0]                sat_event;

  capture_buffer #(
    .N_SCAT (N_SCAT)
  ) u_capture_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .sample         (sample),
    .cb_req         (cb_req),
    .cb_addr        (cb_addr),
    .cb_ack         (cb_ack),
    .cb_rdata       (cb_rdata),
    .window         (window),
    .written_word   (written_word),
    .sample_count   (sample_count),
    .fetch_req      (buffer_request),
    .fetch_row      (fetch_row),
    .fetch_deadline (fetch_deadline),
    .fetch_grant    (fetch_grant),
    .fetch_data     (fetch_data)
  );

  assign buffer_request = fetch_req & ~withheld;
  assign tap_grant = fetch_grant & ~withheld;

  for (genvar s = 0; s < N_SCAT; s++) begin : g_tap
    tap_engine u_tap_engine (
      .clk              (clk),
      .rst              (rst),
      .frame_start      (frame_start),
      .next_delay       (next_delay[s*10 +: 10]),
      .next_delay_valid (next_delay_valid),
      .next_phasor      (next_phasor[s*72 +: 72]),
      .next_enable      (next_enable[s]),
      .next_param_valid (next_param_valid),
      .window           (window),
      .written_word     (written_word),
      .sample_count     (sample_count),
      .fetch_req        (fetch_req[2*s +: 2]),
      .fetch_row        (fetch_row[14*s +: 14]),
      .fetch_deadline   (fetch_deadline[12*s +: 12]),
      .fetch_grant      (tap_grant[2*s +: 2]),
      .fetch_data       (fetch_data),
      .product          (tap_product[s*126 +: 126]),
      .product_first    (tap_product_first[s]),
      .tap_miss         (tap_miss_bus[s])
    );
    for (genvar a = 0; a < 3; a++) begin : g_antenna_product
      assign antenna_product[a][s*42 +: 42] = tap_product[s*126 + a*42 +: 42];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_combiner
    antenna_combiner #(
      .N_SCAT (N_SCAT)
    ) u_antenna_combiner (
      .clk              (clk),
      .rst              (rst),
      .frame_start      (frame_start),
      .next_shift       (next_shift[a*4 +: 4]),
      .next_param_valid (next_param_valid),
      .product          (antenna_product[a]),
      .product_first    (tap_product_first[0]),
      .data_i           (combined_i[a]),
      .data_q           (combined_q[a]),
      .sat_event        (sat_event[a])
    );
  end

  // DAC lane data flops
  logic [2:0][9:0] dac_i;
  logic [2:0][9:0] dac_q;

  always_ff @(posedge clk) begin
    dac_i <= combined_i;
    dac_q <= combined_q;
  end

  // frame parameters by frame, as the output function uses them
  int          delay_of    [FRAMES+1][N_SCAT];
  bit          enable_of   [FRAMES+1][N_SCAT];
  logic [23:0] phasor_of   [FRAMES+1][N_SCAT][3];
  int          shift_of    [FRAMES+1][3];
  int          delay_cycle [FRAMES+1];
  int          param_cycle [FRAMES+1];
  logic [15:0] samples     [CYCLES];

  // selects that a tap missed, by select cycle, from its tap_miss output
  bit          missed      [N_SCAT][CYCLES];

  function automatic bit missed_at(int s, int c);
    if (c < 0 || c >= CYCLES)
      return 1'b0;
    return missed[s][c];
  endfunction

  // place in its word of the sample that tap s selects in cycle c
  function automatic int lane_at(int s, int c);
    int position;
    position = c - select_offset - delay_of[c / 64][s];
    return ((position % 4) + 4) % 4;
  endfunction

  // scenario of frame f, in stages
  function automatic string stage_name(int f);
    if (f <= 8)   return "delays 0 to 12";
    if (f <= 14)  return "delays 12 and 13";
    if (f <= 20)  return "D_MAX";
    if (f <= 44)  return "steps of one";
    if (f <= 60)  return "steps of hundreds";
    if (f <= 72)  return "case 3, 105 to 505";
    if (f <= 90)  return "distinct delays in phase";
    if (f < WITHHELD_FIRST) return "random";
    return "grants withheld";
  endfunction

  // window of withheld reads in frame f, cycles [withheld_from, withheld_until), and its tap
  function automatic bit has_window(int f);
    return f > WITHHELD_FIRST && f < FRAMES;
  endfunction

  function automatic int withheld_tap(int f);
    return f % N_SCAT;
  endfunction

  // The length steps by one cycle over each tap's windows, so that their ends meet every lane of a word.
  function automatic int withheld_from(int f);
    return 64 * f + WITHHELD_START;
  endfunction

  function automatic int withheld_until(int f);
    return withheld_from(f) + WITHHELD_LENGTH + (f / N_SCAT) % 8;
  endfunction

  int step_direction [N_SCAT];

  task automatic plan_frame(int f);
    int common;
    int base;
    string name;
    name = stage_name(f);
    delay_cycle[f] = $urandom_range(16);
    param_cycle[f] = $urandom_range(48, 1);
    common = $urandom_range(D_MAX, 13);
    base = $urandom_range(900, 13);
    for (int s = 0; s < N_SCAT; s++) begin
      int previous;
      previous = delay_of[f-1][s];
      case (name)
        "delays 0 to 12":
          delay_of[f][s] = (f == 1) ? ((s == 0) ? D_MAX : (s == 1) ? 60 : s) : $urandom_range(12);
        "delays 12 and 13":
          delay_of[f][s] = (f % 2 == 0) ? 12 : 13;
        "D_MAX":
          delay_of[f][s] = (f % 3 == 0) ? D_MAX - $urandom_range(2) : D_MAX;
        "steps of one": begin
          if (f == 21) begin
            delay_of[f][s] = $urandom_range(D_MAX - 30, 30);
            step_direction[s] = $urandom_range(1) ? 1 : -1;
          end else begin
            delay_of[f][s] = previous + ((f < 33) ? step_direction[s] : -step_direction[s]);
          end
        end
        "steps of hundreds":
          delay_of[f][s] = (f % 2 == 0) ? common : $urandom_range(D_MAX, 13);
        "case 3, 105 to 505": begin
          delay_of[f][s] = (f % 2 == 0) ? 105 : 505;
          delay_cycle[f] = case3_delay_cycle;
        end
        "distinct delays in phase": begin
          delay_of[f][s] = base + 8 * s;
          delay_cycle[f] = 16;
        end
        default:
          delay_of[f][s] = ($urandom_range(3) == 0) ? $urandom_range(12) : $urandom_range(D_MAX);
      endcase
      enable_of[f][s] = ($urandom_range(7) != 0);
      for (int a = 0; a < 3; a++) begin
        phasor_of[f][s][a] = $urandom;
      end
    end
    for (int a = 0; a < 3; a++) begin
      shift_of[f][a] = ($urandom_range(5) == 0) ? $urandom_range(15) : $urandom_range(14, 9);
    end
  endtask

  // Frames with grants withheld draw from their own seed, so that the frames before them stay as they were.
  int withheld_seed = 7;

  function automatic int withheld_draw(int low, int high);
    int value;
    value = $random(withheld_seed);
    return low + int'(unsigned'(value) % unsigned'(high - low + 1));
  endfunction

  // every tap enabled at one steady delay, so that a missed sample shows at the DAC lanes
  task automatic plan_withheld_frame(int f);
    delay_cycle[f] = withheld_draw(0, 16);
    param_cycle[f] = withheld_draw(1, 48);
    for (int s = 0; s < N_SCAT; s++) begin
      delay_of[f][s] = (f == WITHHELD_FIRST) ? withheld_draw(13, D_MAX) : delay_of[f-1][s];
      enable_of[f][s] = 1'b1;
      for (int a = 0; a < 3; a++)
        phasor_of[f][s][a] = 24'($random(withheld_seed));
    end
    for (int a = 0; a < 3; a++)
      shift_of[f][a] = withheld_draw(9, 12);
  endtask

  // reference: the specification's output function
  function automatic logic [15:0] input_sample(int n);
    if (n < 0)
      return '0;
    return samples[n];
  endfunction

  // A tap that missed the select of m contributes zero, unless with_missed asks for its sample.
  task automatic reference(input int m, input int a, input bit with_missed, output logic [9:0] y_i, output logic [9:0] y_q,
                           output bit saturated);
    longint sum_re;
    longint sum_im;
    longint r_re;
    longint r_im;
    int f;
    int sh;
    sum_re = 0;
    sum_im = 0;
    f = (m + select_offset) / 64;
    if (m + select_offset < 0)
      f = 0;
    for (int s = 0; s < N_SCAT; s++) begin
      if (enable_of[f][s] && (with_missed || !missed_at(s, m + select_offset))) begin
        logic [15:0] x;
        longint xi;
        longint xq;
        longint pi;
        longint pq;
        x = input_sample(m - delay_of[f][s]);
        xi = longint'($signed(x[15:8]));
        xq = longint'($signed(x[7:0]));
        pi = longint'($signed(phasor_of[f][s][a][23:12]));
        pq = longint'($signed(phasor_of[f][s][a][11:0]));
        sum_re += xi * pi - xq * pq;
        sum_im += xi * pq + xq * pi;
      end
    end
    sh = shift_of[f][a];
    r_re = (sh == 0) ? sum_re : (sum_re + (longint'(1) << (sh - 1))) >>> sh;
    r_im = (sh == 0) ? sum_im : (sum_im + (longint'(1) << (sh - 1))) >>> sh;
    saturated = (r_re > 511) || (r_re < -512) || (r_im > 511) || (r_im < -512);
    y_i = 10'((r_re > 511) ? 511 : (r_re < -512) ? -512 : r_re);
    y_q = 10'((r_im > 511) ? 511 : (r_im < -512) ? -512 : r_im);
  endtask

  // host reads of the capture buffer, checked against the words written
  logic [63:0] ring_now [256];
  logic [63:0] ring_old [256];
  int          ring_first_write [256];
  int          host_start;
  int          host_reads = 0;
  int          host_wait_max = 0;
  int          host_idle = 0;

  // measured margins: cycles between a word's arrival in a tap and its first use
  int arrival_cycle [N_SCAT][2][8];
  int margin_min_of_stage [string];

  // run
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int misses = 0;
  int saturations = 0;
  int withheld_misses = 0;
  int visible_misses = 0;
  int recovery_seen = -64;
  int window_misses [FRAMES];
  string stage;

  initial begin
    void'($value$plusargs("select_offset=%d", select_offset));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("case3_delay_cycle=%d", case3_delay_cycle));
    $display("datapath_tb: N_SCAT %0d, %0d frames, select offset %0d, latency %0d", N_SCAT, FRAMES, select_offset, latency);
    for (int s = 0; s < N_SCAT; s++) begin
      delay_of[0][s] = 0;
      enable_of[0][s] = 1'b0;
      for (int a = 0; a < 3; a++)
        phasor_of[0][s][a] = '0;
    end
    for (int a = 0; a < 3; a++)
      shift_of[0][a] = 0;
    for (int w = 0; w < 256; w++)
      ring_first_write[w] = CYCLES;
    for (int f = 1; f <= FRAMES; f++) begin
      if (f < WITHHELD_FIRST)
        plan_frame(f);
      else
        plan_withheld_frame(f);
    end
    sample = '0;
    frame_start = 1'b0;
    next_delay = '0;
    next_delay_valid = 1'b0;
    next_phasor = '0;
    next_enable = '0;
    next_shift = '0;
    next_param_valid = 1'b0;
    cb_req = 1'b0;
    cb_addr = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    stage = "";
    while (cycle < CYCLES) begin
      int f;
      int fc;
      f = cycle / 64;
      fc = cycle % 64;
      if (stage != stage_name(f + 1)) begin
        stage = stage_name(f + 1);
        $display("cycle %0d: frame %0d: %s", cycle, f + 1, stage);
      end

      // reads withheld from one tap
      withheld = '0;
      if (has_window(f) && cycle >= withheld_from(f) && cycle < withheld_until(f))
        withheld[2*withheld_tap(f) +: 2] = 2'b11;

      // samples, frame start and next-frame parameters
      samples[cycle] = $urandom;
      sample = samples[cycle];
      frame_start = (fc == 0);
      next_delay_valid = 1'b0;
      next_param_valid = 1'b0;
      if (f < FRAMES && fc == delay_cycle[f + 1]) begin
        next_delay_valid = 1'b1;
        for (int s = 0; s < N_SCAT; s++)
          next_delay[s*10 +: 10] = 10'(delay_of[f + 1][s]);
      end else begin
        next_delay = {N_SCAT{10'($urandom)}};
      end
      if (f < FRAMES && fc == param_cycle[f + 1]) begin
        next_param_valid = 1'b1;
        for (int s = 0; s < N_SCAT; s++) begin
          next_enable[s] = enable_of[f + 1][s];
          for (int a = 0; a < 3; a++)
            next_phasor[(s*3+a)*24 +: 24] = phasor_of[f + 1][s][a];
        end
        for (int a = 0; a < 3; a++)
          next_shift[a*4 +: 4] = 4'(shift_of[f + 1][a]);
      end

      // host port
      if (cb_req & cb_ack) begin
        logic [7:0] address;
        address = cb_addr;
        if (ring_first_write[address] < host_start && cb_rdata !== ring_now[address] && cb_rdata !== ring_old[address]) begin
          $display("cycle %0d: host read of word %0d returned %h, expected %h", cycle, address, cb_rdata, ring_now[address]);
          errors++;
        end
        host_reads++;
        if (cycle - host_start > host_wait_max)
          host_wait_max = cycle - host_start;
        cb_req = 1'b0;
        host_idle = $urandom_range(80, 40);
      end else if (~cb_req) begin
        if (host_idle > 0) begin
          host_idle--;
        end else begin
          cb_req = 1'b1;
          cb_addr = $urandom;
          host_start = cycle;
        end
      end

      // words are written into the ring in the cycle of their fourth sample
      if (cycle % 4 == 3) begin
        logic [7:0] position;
        position = 8'(cycle / 4);
        ring_old[position] = ring_now[position];
        ring_now[position] = {samples[cycle], samples[cycle-1], samples[cycle-2], samples[cycle-3]};
        if (ring_first_write[position] == CYCLES)
          ring_first_write[position] = cycle;
      end

      // DAC samples against the reference
      if (cycle >= 1) begin
        int m;
        m = cycle - latency;
        for (int a = 0; a < 3; a++) begin
          logic [9:0] y_i;
          logic [9:0] y_q;
          bit saturated;
          if (m < -select_offset) begin
            y_i = '0;
            y_q = '0;
            saturated = 1'b0;
          end else begin
            reference(m, a, 1'b0, y_i, y_q, saturated);
          end
          if (dac_i[a] !== y_i || dac_q[a] !== y_q || sat_event[a] !== saturated) begin
            if (errors < 10)
              $display("cycle %0d: antenna %0d output %0d: got %0d %0d sat %0d, expected %0d %0d sat %0d", cycle, a, m,
                       $signed(dac_i[a]), $signed(dac_q[a]), sat_event[a], $signed(y_i), $signed(y_q), saturated);
            errors++;
          end
          checked++;
          saturations += int'(saturated);
        end
        // a miss that the DAC lanes show: the sample would have changed the sum
        if (m >= -select_offset) begin
          bit any_missed;
          bit differs;
          any_missed = 1'b0;
          differs = 1'b0;
          for (int s = 0; s < N_SCAT; s++)
            any_missed |= missed_at(s, m + select_offset);
          for (int a = 0; a < 3 && any_missed; a++) begin
            logic [9:0] y_i;
            logic [9:0] y_q;
            logic [9:0] full_i;
            logic [9:0] full_q;
            bit saturated;
            reference(m, a, 1'b0, y_i, y_q, saturated);
            reference(m, a, 1'b1, full_i, full_q, saturated);
            differs |= (y_i != full_i) || (y_q != full_q);
          end
          visible_misses += int'(differs);
        end
      end

      // misses: tap_miss follows the select by one cycle
      if (cycle >= 1) begin
        int c;
        int fm;
        c = cycle - 1;
        fm = c / 64;
        for (int s = 0; s < N_SCAT; s++) begin
          bit in_window;
          missed[s][c] = tap_miss_bus[s];
          in_window = has_window(fm) && (s == withheld_tap(fm)) && (c >= withheld_from(fm));
          if (tap_miss_bus[s] && in_window) begin
            int resumed;
            withheld_misses++;
            window_misses[fm]++;
            // cycles from the first cycle with reads to the first select of the missed word
            resumed = c - lane_at(s, c) - withheld_until(fm);
            if (resumed > recovery_seen)
              recovery_seen = resumed;
            if (resumed >= RECOVERY_CYCLES) begin
              $display("cycle %0d: tap %0d missed a word first needed %0d cycles after its reads resumed", c, s, resumed);
              errors++;
            end
          end else if (tap_miss_bus[s]) begin
            if (misses < 10)
              $display("cycle %0d: tap %0d missed a sample", c, s);
            misses++;
          end
          // a miss starts and ends only at a word's first sample
          if (in_window && lane_at(s, c) != 0 && missed[s][c] != missed[s][c-1]) begin
            $display("cycle %0d: tap %0d miss %s within a word, at place %0d", c, s, missed[s][c] ? "began" : "ended",
                     lane_at(s, c));
            errors++;
          end
        end
      end

      @(posedge clk);
      #1;
      cycle++;
    end
    $display("checked %0d DAC samples, %0d saturated; %0d host reads, longest %0d cycles", checked, saturations, host_reads, host_wait_max);
    foreach (margin_min_of_stage[name])
      $display("smallest margin, %s: %0d cycles", name, margin_min_of_stage[name]);

    // every window must make its tap miss, visibly at least once
    for (int f = 0; f < FRAMES; f++) begin
      if (has_window(f) && window_misses[f] == 0) begin
        $display("frame %0d: reads withheld from tap %0d for %0d cycles, but it missed nothing", f, withheld_tap(f),
                 withheld_until(f) - withheld_from(f));
        errors++;
      end
    end
    if (visible_misses == 0) begin
      $display("grants withheld: no miss changed a DAC sample");
      errors++;
    end
    $display("grants withheld: %0d windows, %0d samples missed, %0d outputs changed by them; last missed word first needed %0d cycles after the reads resumed",
             FRAMES - WITHHELD_FIRST - 1, withheld_misses, visible_misses, recovery_seen);
    slot_report();
    if (errors == 0 && misses == 0) begin
      $display("datapath_tb: PASS");
    end else begin
      $display("datapath_tb: FAIL, %0d mismatches, %0d misses", errors, misses);
      $fatal(1, "datapath_tb failed");
    end
    $finish;
  end

  // Margin of a word: cycles from its arrival in a stream buffer to the select that first uses it.
  for (genvar s = 0; s < N_SCAT; s++) begin : g_probe
    always @(posedge clk) begin
      if (!rst) begin
        int margin;
        string name;
        for (int p = 0; p < 2; p++) begin
          if (g_tap[s].u_tap_engine.arrive_in_span[p])
            arrival_cycle[s][g_tap[s].u_tap_engine.arrive_buffer[p]][g_tap[s].u_tap_engine.arrive_slot[p]] = cycle + 1;
        end
        if (g_tap[s].u_tap_engine.consume && g_tap[s].u_tap_engine.source_ready) begin
          margin = cycle - arrival_cycle[s][g_tap[s].u_tap_engine.current][g_tap[s].u_tap_engine.head_slot];
          name = stage_name(cycle / 64);
          if (!margin_min_of_stage.exists(name) || margin < margin_min_of_stage[name])
            margin_min_of_stage[name] = margin;
        end
      end
    end
  end

  // Slot count and grant margins (specification, section Capture buffer and tap engines): each macro's reads in
  // the read cycles of case 3's steps, and the due count of every tap grant, at the capture buffer's ports.
  localparam int STEPS_MAX = 8;
  localparam int LEAD_WORDS = 4;
  localparam int DUE_MAX = 63;
  localparam string CASE3 = "case 3, 105 to 505";
  localparam string CASE3_FRAMES = "case-3 frames";

  // A step is a case-3 frame at 105 before one at 505. Its read cycles run from 64f + delay cycle + 3, the new
  // streams' first reads, to 64f + 63, the last before the step.
  function automatic bit is_step(int f);
    return f >= 1 && f < FRAMES && stage_name(f) == CASE3 && stage_name(f + 1) == CASE3
           && delay_of[f][0] == 105 && delay_of[f + 1][0] == 505;
  endfunction

  function automatic int first_read(int f);
    return delay_cycle[f + 1] + 3;
  endfunction

  // specification figures at a step, by size and delivery cycle; -1 where it gives none
  function automatic int step_figure(string name, int p);
    bit bound;
    bound = (case3_delay_cycle == 16);
    if (!bound && case3_delay_cycle != N_SCAT + 4)
      return -1;
    if (N_SCAT == 6) begin
      case (name)
        "read-backs":  return bound ? ((p == 0) ? 6 : 5) : 6;
        "reads":       return bound ? ((p == 0) ? 42 : 41) : 48;
        "macro reads": return bound ? ((p == 0) ? 12 : 11) : 13;
        "margin":      return 15;
        default:       return -1;
      endcase
    end
    if (N_SCAT == 4) begin
      case (name)
        "read-backs":  return bound ? ((p == 0) ? 6 : 5) : ((p == 0) ? 7 : 6);
        "reads":       return bound ? ((p == 0) ? 33 : 29) : ((p == 0) ? 38 : 34);
        "macro reads": return bound ? ((p == 0) ? 33 : 29) : ((p == 0) ? 38 : 34);
        "margin":      return 11;
        default:       return -1;
      endcase
    end
    return -1;
  endfunction

  // least grant margin by stage, at either delivery cycle; -1 where it gives none
  localparam int FIGURE_STAGES = 4;
  localparam string FIGURE_STAGE [FIGURE_STAGES] = '{CASE3_FRAMES, "steps of hundreds", "distinct delays in phase", "random"};

  function automatic int stage_figure(string name);
    case (name)
      CASE3_FRAMES:               return (N_SCAT == 6) ? 14 : (N_SCAT == 4) ? 10 : -1;
      "steps of hundreds":        return (N_SCAT == 6) ? 10 : (N_SCAT == 4) ? 9 : -1;
      "distinct delays in phase": return (N_SCAT == 6) ? 6 : (N_SCAT == 4) ? 9 : -1;
      "random":                   return (N_SCAT == 6) ? 9 : (N_SCAT == 4) ? 10 : -1;
      default:                    return -1;
    endcase
  endfunction

  // state
  logic [2*N_SCAT*6-1:0] due_at_grant;
  int step_count = 0;
  int step_of [FRAMES+1];
  int step_frame [STEPS_MAX];
  int step_readbacks [STEPS_MAX][2];
  int step_host [STEPS_MAX][2];
  int step_tap_reads [STEPS_MAX][2];
  int step_macro_reads [STEPS_MAX][2];
  int step_margin [STEPS_MAX];
  int step_lead [STEPS_MAX];
  int stage_margin [string];
  int read_faults = 0;
  int due_checked = 0;
  int due_faults = 0;
  int slot_failures = 0;

  initial begin
    for (int f = 0; f <= FRAMES; f++)
      step_of[f] = -1;
  end

  // A grant in fetch_grant answers the request of the cycle before, whose due count due_at_grant holds.
  always @(posedge clk)
    due_at_grant <= fetch_deadline;

  always @(posedge clk) begin
    if (!rst) begin
      int f;
      int fc;
      int step;
      int grant_frame;
      string name;
      f = cycle / 64;
      fc = cycle % 64;
      if (fc == 0 && is_step(f) && step_count < STEPS_MAX) begin
        step_of[f] = step_count;
        step_frame[step_count] = f;
        step_margin[step_count] = DUE_MAX;
        step_lead[step_count] = LEAD_WORDS;
        step_count++;
      end
      step = (f < FRAMES && fc >= first_read(f)) ? step_of[f] : -1;
      grant_frame = (cycle - 1) / 64;
      name = (stage_name(grant_frame) == CASE3 && stage_name(grant_frame + 1) == CASE3) ? CASE3_FRAMES
             : stage_name(grant_frame);
      for (int p = 0; p < 2; p++) begin
        int taps;
        int kinds;
        taps = 0;
        for (int s = 0; s < N_SCAT; s++) begin
          if (fetch_grant[2*s+p]) begin
            int due;
            due = int'(due_at_grant[(2*s+p)*6 +: 6]);
            taps++;
            if (!stage_margin.exists(name) || due < stage_margin[name])
              stage_margin[name] = due;
            if (step >= 0 && due < step_margin[step])
              step_margin[step] = due;
          end
        end
        // each macro read is one read-back, one host read or one tap grant, shared or not
        kinds = int'(u_capture_buffer.readback_issued[p]) + int'(u_capture_buffer.host_issued[p]) + int'(taps > 0);
        if (kinds > 1 || u_capture_buffer.read_enable[p] != (kinds == 1)) begin
          if (read_faults < 5)
            $display("cycle %0d: %s macro: read %0d with %0d read-backs, host reads and grants", cycle,
                     (p == 0) ? "even" : "odd", u_capture_buffer.read_enable[p], kinds);
          read_faults++;
        end
        if (step >= 0) begin
          step_readbacks[step][p] += int'(u_capture_buffer.readback_issued[p]);
          step_host[step][p] += int'(u_capture_buffer.host_issued[p]);
          step_tap_reads[step][p] += taps;
          step_macro_reads[step][p] += int'(u_capture_buffer.read_enable[p] && !u_capture_buffer.host_issued[p]);
        end
      end
    end
  end

  // The due count of a grant must equal the cycles from it to the select of the word's first needed sample, plus
  // one (DUE_MAX for more), so that the figures above are the reads' real margins.
  for (genvar s = 0; s < N_SCAT; s++) begin : g_grant_check
    int grant_cycle [2][LEAD_WORDS];
    int grant_due [2][LEAD_WORDS];

    always @(posedge clk) begin
      if (!rst) begin
        int b;
        int slot;
        // lead at the step
        if (cycle % 64 == 0 && cycle >= 64 && step_of[cycle / 64 - 1] >= 0) begin
          int held;
          held = $countones(g_tap[s].u_tap_engine.slot_full[g_tap[s].u_tap_engine.current]);
          if (held < step_lead[step_of[cycle / 64 - 1]])
            step_lead[step_of[cycle / 64 - 1]] = held;
        end
        for (int p = 0; p < 2; p++) begin
          if (g_tap[s].u_tap_engine.grant_in_span[p]) begin
            b = int'(g_tap[s].u_tap_engine.asked_buffer[p]);
            slot = int'(g_tap[s].u_tap_engine.grant_slot[p]);
            grant_cycle[b][slot] = cycle - 1;
            grant_due[b][slot] = int'(due_at_grant[(2*s+p)*6 +: 6]);
          end
        end
        if (g_tap[s].u_tap_engine.consume && g_tap[s].u_tap_engine.source_ready) begin
          int measured;
          b = int'(g_tap[s].u_tap_engine.current);
          slot = int'(g_tap[s].u_tap_engine.head_slot);
          measured = cycle - grant_cycle[b][slot] + 1;
          if (measured > DUE_MAX)
            measured = DUE_MAX;
          if (grant_due[b][slot] != measured) begin
            if (due_faults < 5)
              $display("cycle %0d: tap %0d selects a word granted in cycle %0d with due count %0d, measured margin %0d",
                       cycle, s, grant_cycle[b][slot], grant_due[b][slot], measured);
            due_faults++;
          end
          due_checked++;
        end
      end
    end
  end

  task automatic slot_fail(string text);
    $display("slot count: FAIL, %s", text);
    slot_failures++;
  endtask

  // hold the figures, one summary line
  task automatic slot_report();
    string stages;
    int planned;
    int host_most;
    planned = 0;
    for (int f = 0; f <= FRAMES; f++)
      planned += int'(is_step(f));
    if (step_count == 0 || step_count != planned)
      slot_fail($sformatf("%0d case-3 steps counted of %0d planned", step_count, planned));
    if (step_figure("margin", 0) < 0)
      slot_fail($sformatf("no figure for N_SCAT %0d with the delays in cycle %0d", N_SCAT, case3_delay_cycle));
    host_most = 0;
    for (int w = 0; w < step_count && step_figure("margin", 0) >= 0; w++) begin
      for (int p = 0; p < 2; p++) begin
        string macro;
        macro = (p == 0) ? "even" : "odd";
        if (step_host[w][p] > host_most)
          host_most = step_host[w][p];
        if (step_readbacks[w][p] != step_figure("read-backs", p))
          slot_fail($sformatf("frame %0d, %s macro: %0d read-backs, the specification states %0d", step_frame[w], macro,
                              step_readbacks[w][p], step_figure("read-backs", p)));
        if (step_readbacks[w][p] + step_tap_reads[w][p] != step_figure("reads", p))
          slot_fail($sformatf("frame %0d, %s macro: %0d reads and read-backs, the specification states %0d", step_frame[w],
                              macro, step_readbacks[w][p] + step_tap_reads[w][p], step_figure("reads", p)));
        if (step_macro_reads[w][p] != step_figure("macro reads", p))
          slot_fail($sformatf("frame %0d, %s macro: %0d macro reads, the specification states %0d", step_frame[w], macro,
                              step_macro_reads[w][p], step_figure("macro reads", p)));
      end
      if (step_margin[w] != step_figure("margin", 0))
        slot_fail($sformatf("frame %0d: least grant margin %0d, the specification states %0d", step_frame[w], step_margin[w],
                            step_figure("margin", 0)));
      if (step_lead[w] != LEAD_WORDS)
        slot_fail($sformatf("frame %0d: a tap enters the step with %0d words, not %0d", step_frame[w], step_lead[w],
                            LEAD_WORDS));
    end
    // Case-3 frames must equal their figure, since their delays and delivery cycle are fixed and the host, the one
    // drawn input there, wins a slot only from reads due later than its own count. The other stages draw their
    // delays, so their least margin depends on the draw and must be at least the figure.
    stages = "";
    for (int i = 0; i < FIGURE_STAGES; i++) begin
      string name;
      int figure;
      name = FIGURE_STAGE[i];
      figure = stage_figure(name);
      if (figure < 0 || !stage_margin.exists(name)) begin
        slot_fail($sformatf("%s: no figure or no grant", name));
      end else begin
        if (i > 0)
          stages = {stages, ", "};
        stages = {stages, $sformatf("%0d in %s", stage_margin[name], name)};
        if (name == CASE3_FRAMES && stage_margin[name] != figure)
          slot_fail($sformatf("%s: least grant margin %0d, the specification states %0d", name, stage_margin[name],
                              figure));
        if (name != CASE3_FRAMES && stage_margin[name] < figure)
          slot_fail($sformatf("%s: least grant margin %0d, below the specification's %0d", name, stage_margin[name],
                              figure));
      end
    end
    if (read_faults > 0)
      slot_fail($sformatf("%0d macro reads not one read-back, host read or grant", read_faults));
    if (due_checked == 0 || due_faults > 0)
      slot_fail($sformatf("%0d of %0d due counts differ from the cycles to the select", due_faults, due_checked));
    $display("slot count: N_SCAT %0d, delays in cycle %0d, %0d steps: read-backs %0d and %0d, reads and read-backs %0d and %0d, macro reads %0d and %0d, host reads at most %0d, least grant margin %0d, lead %0d words; least grant margin %s; %0d due counts checked against the selects: %s",
             N_SCAT, case3_delay_cycle, step_count, step_readbacks[0][0], step_readbacks[0][1],
             step_readbacks[0][0] + step_tap_reads[0][0], step_readbacks[0][1] + step_tap_reads[0][1],
             step_macro_reads[0][0], step_macro_reads[0][1], host_most, step_margin[0], step_lead[0], stages, due_checked,
             (slot_failures == 0) ? "PASS" : "FAIL");
    errors += slot_failures;
  endtask

  // watchdog
  initial begin
    #(longint'(PERIOD) * (CYCLES + 100));
    $fatal(1, "datapath_tb: watchdog");
  end

endmodule
