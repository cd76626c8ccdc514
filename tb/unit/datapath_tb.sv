// Echo datapath unit testbench
`timescale 1ps / 1ps

module datapath_tb #(
  parameter int N_SCAT = 6
);

  localparam int PERIOD = 802;
  localparam int FRAMES = 150;
  localparam int CYCLES = FRAMES * 64;
  localparam int D_MAX = 1005;

  // Select of output m happens in cycle m + SELECT_OFFSET; the DAC flop launches it in cycle m + LATENCY.
  int select_offset = 6;
  int latency = 13;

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
    .fetch_req      (fetch_req),
    .fetch_row      (fetch_row),
    .fetch_deadline (fetch_deadline),
    .fetch_grant    (fetch_grant),
    .fetch_data     (fetch_data)
  );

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
      .fetch_grant      (fetch_grant[2*s +: 2]),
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

  // scenario of frame f, in stages
  function automatic string stage_name(int f);
    if (f <= 8)   return "delays 0 to 12";
    if (f <= 14)  return "delays 12 and 13";
    if (f <= 20)  return "D_MAX";
    if (f <= 44)  return "steps of one";
    if (f <= 60)  return "steps of hundreds";
    if (f <= 72)  return "case 3, 105 to 505";
    if (f <= 90)  return "distinct delays in phase";
    return "random";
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
          delay_cycle[f] = 16;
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

  // reference: the specification's output function
  function automatic logic [15:0] input_sample(int n);
    if (n < 0)
      return '0;
    return samples[n];
  endfunction

  task automatic reference(input int m, input int a, output logic [9:0] y_i, output logic [9:0] y_q, output bit saturated);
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
      if (enable_of[f][s]) begin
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
  string stage;

  initial begin
    void'($value$plusargs("select_offset=%d", select_offset));
    void'($value$plusargs("latency=%d", latency));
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
    for (int f = 1; f <= FRAMES; f++)
      plan_frame(f);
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
            reference(m, a, y_i, y_q, saturated);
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
      end

      // misses and margins
      for (int s = 0; s < N_SCAT; s++) begin
        if (tap_miss_bus[s]) begin
          if (misses < 10)
            $display("cycle %0d: tap %0d missed a sample", cycle, s);
          misses++;
        end
      end

      @(posedge clk);
      #1;
      cycle++;
    end
    $display("checked %0d DAC samples, %0d saturated; %0d host reads, longest %0d cycles", checked, saturations, host_reads, host_wait_max);
    foreach (margin_min_of_stage[name])
      $display("smallest margin, %s: %0d cycles", name, margin_min_of_stage[name]);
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

  // watchdog
  initial begin
    #(longint'(PERIOD) * (CYCLES + 100));
    $fatal(1, "datapath_tb: watchdog");
  end

endmodule
