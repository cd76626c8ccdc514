// Tap engine
module tap_engine #(
  parameter int LEAD_WORDS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,

  // next frame, from the motion engine
  input  logic [9:0]    next_delay,
  input  logic          next_delay_valid,
  input  logic [71:0]   next_phasor,
  input  logic          next_enable,
  input  logic          next_param_valid,

  // capture buffer, parity p at [p]
  input  logic [255:0]  window,
  input  logic [8:0]    written_word,
  input  logic [10:0]   sample_count,
  output logic [1:0]    fetch_req,
  output logic [13:0]   fetch_row,
  output logic [11:0]   fetch_deadline,
  input  logic [1:0]    fetch_grant,
  input  logic [127:0]  fetch_data,

  // rotated sample, antenna a at [a*42 +: 42] as {re[20:0], im[20:0]}
  output logic [125:0]  product,
  output logic          product_first,
  output logic          tap_miss
);

  localparam int SLOT_BITS = $clog2(LEAD_WORDS);
  localparam logic [9:0] WINDOW_DELAY_MAX = 10'd12;

  // frame timing
  logic [5:0] frame_cycle;
  logic       switch_next;

  assign switch_next = (frame_cycle == 6'd63);

  always_ff @(posedge clk) begin
    if (rst)
      frame_cycle <= '0;
    else if (frame_start)
      frame_cycle <= 6'd1;
    else
      frame_cycle <= frame_cycle + 6'd1;
  end

  // Position is the sample that this cycle's select takes, c - 6 - d in cycle c, modulo 2,048.
  logic        current;
  logic        window_mode;
  logic [10:0] position;
  logic [9:0]  delay;
  logic        first;
  logic        jumped;
  logic        from_last;
  logic        sample_ok;
  logic [63:0] last_word;
  logic        last_valid;

  // stream buffers, two of them: the running stream and the next frame's
  logic [1:0][8:0]                       head;
  logic [1:0][8:0]                       limit;
  logic [1:0]                            limit_on;
  logic [1:0]                            fetch_on;
  logic [1:0][LEAD_WORDS-1:0][63:0]      slot_data;
  logic [1:0][LEAD_WORDS-1:0]            slot_full;
  logic [1:0][LEAD_WORDS-1:0]            slot_pending;

  // next frame's stream, planned when its delay arrives
  logic [9:0]  delay_input;
  logic        delay_input_valid;
  logic        planned_valid;
  logic [10:0] planned_position;
  logic [9:0]  planned_delay;
  logic        planned_window;
  logic        planned_from_last;

  // select
  logic                 at_head;
  logic                 consume;
  logic [SLOT_BITS-1:0] head_slot;
  logic [63:0]          source_word;
  logic                 source_ready;
  logic                 miss;
  logic [15:0]          selected;

  assign at_head = jumped ? ~from_last : (position[1:0] == 2'd0);
  assign consume = ~window_mode & at_head;
  assign head_slot = head[current][SLOT_BITS-1:0];
  assign source_word = at_head ? slot_data[current][head_slot] : last_word;
  assign source_ready = at_head ? slot_full[current][head_slot] : last_valid;
  assign miss = ~window_mode & ~source_ready;

  always_comb begin
    if (~sample_ok | miss)
      selected = '0;
    else if (window_mode)
      selected = window[position[3:0]*16 +: 16];
    else
      selected = source_word[position[1:0]*16 +: 16];
  end

  // advance the stream, and jump to the planned one at the frame's first select
  logic        jump_next;
  logic [9:0]  delay_next;
  logic [10:0] ok_threshold;

  assign jump_next = switch_next & planned_valid;
  assign delay_next = jump_next ? planned_delay : delay;
  // The next select takes x[c + 1 - 6 - d], which exists once c, the count of samples received, reaches d + 5.
  assign ok_threshold = {1'b0, delay_next} + 11'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
      window_mode <= 1'b1;
      position <= -11'd6;
      delay <= '0;
      first <= 1'b1;
      jumped <= 1'b0;
      from_last <= 1'b0;
      sample_ok <= 1'b0;
      last_word <= '0;
      last_valid <= 1'b0;
    end else begin
      first <= switch_next;
      jumped <= jump_next;
      delay <= delay_next;
      sample_ok <= (sample_count >= ok_threshold);
      if (jump_next) begin
        position <= planned_position;
        window_mode <= planned_window;
        from_last <= planned_from_last;
        if (~planned_window)
          current <= ~current;
      end else begin
        position <= position + 11'd1;
      end
      if (consume) begin
        last_word <= source_word;
        last_valid <= source_ready;
      end
    end
  end

  // plan the next frame's stream: its first sample, and whether that sample lies in the last word used
  logic [10:0] frame_last;
  logic [10:0] start_position;
  logic [8:0]  last_index;
  logic        plan_window;
  logic        start_in_last;
  logic [8:0]  start_head;

  assign frame_last = position + {5'd0, ~frame_cycle};
  assign start_position = frame_last + {1'b0, delay} + 11'd1 - {1'b0, delay_input};
  assign last_index = frame_last[10:2];
  assign plan_window = (delay_input <= WINDOW_DELAY_MAX);
  assign start_in_last = ~window_mode & ~plan_window & (start_position[10:2] == last_index);
  assign start_head = start_in_last ? last_index + 9'd1 : start_position[10:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_input <= '0;
      delay_input_valid <= 1'b0;
      planned_valid <= 1'b0;
      planned_position <= '0;
      planned_delay <= '0;
      planned_window <= 1'b1;
      planned_from_last <= 1'b0;
    end else begin
      delay_input_valid <= next_delay_valid;
      if (next_delay_valid)
        delay_input <= next_delay;
      if (delay_input_valid) begin
        planned_valid <= 1'b1;
        planned_position <= start_position;
        planned_delay <= delay_input;
        planned_window <= plan_window;
        planned_from_last <= start_in_last;
      end else if (jump_next) begin
        planned_valid <= 1'b0;
      end
    end
  end

  // requests of the last cycle, and reads in flight
  logic [1:0]      request_valid;
  logic [1:0]      request_buffer;
  logic [1:0][8:0] request_word;
  logic [1:0][5:0] request_deadline;
  logic [1:0]      asked_valid;
  logic [1:0]      asked_buffer;
  logic [1:0][8:0] asked_word;
  logic [1:0]      flight_valid;
  logic [1:0]      flight_buffer;
  logic [1:0][8:0] flight_word;
  logic [1:0]      arrive_valid;
  logic [1:0]      arrive_buffer;
  logic [1:0][8:0] arrive_word;

  // A grant or a fill counts only while its word is still in the buffer's span; after a miss a late read is dropped.
  logic [1:0] granted;
  logic [1:0] grant_in_span;
  logic [1:0] arrive_in_span;
  logic [8:0] grant_offset;
  logic [8:0] arrive_offset;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      granted[p] = fetch_grant[p] & asked_valid[p];
      grant_offset = asked_word[p] - head[asked_buffer[p]];
      grant_in_span[p] = granted[p] & (grant_offset < 9'(LEAD_WORDS));
      arrive_offset = arrive_word[p] - head[arrive_buffer[p]];
      arrive_in_span[p] = arrive_valid[p] & (arrive_offset < 9'(LEAD_WORDS));
    end
  end

  // buffer control
  logic                       plan_target;
  logic [1:0][SLOT_BITS-1:0]  grant_slot;
  logic [1:0][SLOT_BITS-1:0]  arrive_slot;

  assign plan_target = ~current;

  for (genvar p = 0; p < 2; p++) begin : g_slot
    assign grant_slot[p] = asked_word[p][SLOT_BITS-1:0];
    assign arrive_slot[p] = arrive_word[p][SLOT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      limit <= '0;
      limit_on <= '0;
      fetch_on <= '0;
      slot_data <= '0;
      slot_full <= '0;
      slot_pending <= '0;
    end else begin
      // reads granted and reads returned
      for (int p = 0; p < 2; p++) begin
        if (grant_in_span[p])
          slot_pending[asked_buffer[p]][grant_slot[p]] <= 1'b1;
        if (arrive_in_span[p] & slot_pending[arrive_buffer[p]][arrive_slot[p]]) begin
          slot_data[arrive_buffer[p]][arrive_slot[p]] <= fetch_data[p*64 +: 64];
          slot_full[arrive_buffer[p]][arrive_slot[p]] <= 1'b1;
          slot_pending[arrive_buffer[p]][arrive_slot[p]] <= 1'b0;
        end
      end

      // consume the head word into the last word
      if (consume) begin
        head[current] <= head[current] + 9'd1;
        slot_full[current][head_slot] <= 1'b0;
        slot_pending[current][head_slot] <= 1'b0;
      end

      // the running stream stops at the frame's last word; the next stream starts empty
      if (delay_input_valid) begin
        if (~window_mode) begin
          limit[current] <= last_index;
          limit_on[current] <= 1'b1;
        end
        if (~plan_window) begin
          head[plan_target] <= start_head;
          limit_on[plan_target] <= 1'b0;
          fetch_on[plan_target] <= 1'b1;
          slot_full[plan_target] <= '0;
          slot_pending[plan_target] <= '0;
        end
      end

      // the old stream is finished at the frame boundary
      if (jump_next)
        fetch_on[current] <= 1'b0;
    end
  end

  // next word to fetch, per buffer and per macro, by the cycle in which it is first needed
  logic [1:0][1:0]      found;
  logic [1:0][1:0][8:0] found_word;
  logic [1:0][1:0][6:0] found_deadline;
  logic [6:0]           base;
  logic                 offset;
  logic [1:0]           lane;
  logic [8:0]           written_span;
  logic [8:0]           limit_span;
  logic [8:0]           word;
  logic [SLOT_BITS-1:0] slot;
  logic                 eligible;
  logic [7:0]           due;
  logic [1:0]           taken;

  always_comb begin
    found = '0;
    found_word = '0;
    found_deadline = '0;
    for (int p = 0; p < 2; p++) begin
      taken[p] = grant_in_span[p];
    end
    for (int b = 0; b < 2; b++) begin
      if (b == 32'(current)) begin
        base = 7'd0;
        offset = ~at_head;
        lane = position[1:0];
      end else begin
        base = 7'd64 - {1'b0, frame_cycle};
        offset = planned_from_last;
        lane = planned_position[1:0];
      end
      written_span = written_word - head[b];
      limit_span = limit[b] - head[b];
      for (int i = 0; i < LEAD_WORDS; i++) begin
        word = head[b] + 9'(i);
        slot = SLOT_BITS'(word);
        eligible = fetch_on[b];
        eligible = eligible & ~slot_full[b][slot] & ~slot_pending[b][slot];
        for (int p = 0; p < 2; p++) begin
          if (taken[p] & (asked_buffer[p] == b[0]) & (grant_slot[p] == slot))
            eligible = 1'b0;
        end
        if ((i == 0) & (b == 32'(current)) & consume)
          eligible = 1'b0;
        if (written_span[8] | (written_span < 9'(i)))
          eligible = 1'b0;
        if (limit_on[b] & (limit_span[8] | (limit_span < 9'(i))))
          eligible = 1'b0;
        due = 8'(4 * (i + 32'(offset))) - {6'd0, lane};
        if (due[7])
          due = '0;
        if (eligible & ~found[b][word[0]]) begin
          found[b][word[0]] = 1'b1;
          found_word[b][word[0]] = word;
          found_deadline[b][word[0]] = base + due[6:0];
        end
      end
    end
  end

  // choose between the running and the next stream, earliest first
  logic [1:0]      pick_next;
  logic [1:0]      next_request_valid;
  logic [1:0]      next_request_buffer;
  logic [1:0][8:0] next_request_word;
  logic [1:0][6:0] next_request_deadline;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_next[p] = found[~current][p] & (~found[current][p] | (found_deadline[~current][p] < found_deadline[current][p]));
      next_request_valid[p] = found[0][p] | found[1][p];
      next_request_buffer[p] = pick_next[p] ? ~current : current;
      next_request_word[p] = pick_next[p] ? found_word[~current][p] : found_word[current][p];
      next_request_deadline[p] = pick_next[p] ? found_deadline[~current][p] : found_deadline[current][p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_buffer <= '0;
      request_word <= '0;
      request_deadline <= '0;
      asked_valid <= '0;
      asked_buffer <= '0;
      asked_word <= '0;
      flight_valid <= '0;
      flight_buffer <= '0;
      flight_word <= '0;
      arrive_valid <= '0;
      arrive_buffer <= '0;
      arrive_word <= '0;
    end else begin
      request_valid <= next_request_valid;
      request_buffer <= next_request_buffer;
      request_word <= next_request_word;
      for (int p = 0; p < 2; p++) begin
        if (next_request_deadline[p][6])
          request_deadline[p] <= '1;
        else
          request_deadline[p] <= next_request_deadline[p][5:0];
      end
      asked_valid <= request_valid;
      asked_buffer <= request_buffer;
      asked_word <= request_word;
      flight_valid <= granted;
      flight_buffer <= asked_buffer;
      flight_word <= asked_word;
      arrive_valid <= flight_valid;
      arrive_buffer <= flight_buffer;
      arrive_word <= flight_word;
    end
  end

  assign fetch_req = request_valid;

  for (genvar p = 0; p < 2; p++) begin : g_request
    assign fetch_row[p*7 +: 7] = request_word[p][7:1];
    assign fetch_deadline[p*6 +: 6] = request_deadline[p];
  end

  // Phasor and enable wait until the frame's first sample passes the rotators. They may arrive in any cycle of a
  // frame but cycle 0, in which the first sample of the frame is still on its way to the rotators.
  logic [71:0] phasor_pending;
  logic        enable_pending;
  logic [71:0] phasor_active;
  logic        enable_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      phasor_pending <= '0;
      enable_pending <= 1'b0;
    end else if (next_param_valid) begin
      phasor_pending <= next_phasor;
      enable_pending <= next_enable;
    end
  end

  // select stage
  logic [15:0] selected_sample;
  logic        selected_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_sample <= '0;
      selected_first <= 1'b0;
      tap_miss <= 1'b0;
    end else begin
      selected_sample <= selected;
      selected_first <= first;
      tap_miss <= miss;
    end
  end

  // sample register at each rotator
  logic [2:0][15:0] rotator_sample;
  logic             rotator_first;
  logic             enable_now;

  assign enable_now = selected_first ? enable_pending : enable_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      phasor_active <= '0;
      enable_active <= 1'b0;
      rotator_sample <= '0;
      rotator_first <= 1'b0;
    end else begin
      if (selected_first) begin
        phasor_active <= phasor_pending;
        enable_active <= enable_pending;
      end
      for (int a = 0; a < 3; a++) begin
        rotator_sample[a] <= enable_now ? selected_sample : '0;
      end
      rotator_first <= selected_first;
    end
  end

  // complex multiply, two stages
  logic signed [2:0][19:0] product_ii;
  logic signed [2:0][19:0] product_qq;
  logic signed [2:0][19:0] product_iq;
  logic signed [2:0][19:0] product_qi;
  logic                    multiply_first;
  logic signed [2:0][20:0] product_re;
  logic signed [2:0][20:0] product_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
      multiply_first <= 1'b0;
      product_re <= '0;
      product_im <= '0;
      product_first <= 1'b0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        product_ii[a] <= $signed(rotator_sample[a][15:8]) * $signed(phasor_active[a*24+12 +: 12]);
        product_qq[a] <= $signed(rotator_sample[a][7:0]) * $signed(phasor_active[a*24 +: 12]);
        product_iq[a] <= $signed(rotator_sample[a][15:8]) * $signed(phasor_active[a*24 +: 12]);
        product_qi[a] <= $signed(rotator_sample[a][7:0]) * $signed(phasor_active[a*24+12 +: 12]);
        product_re[a] <= 21'($signed(product_ii[a])) - 21'($signed(product_qq[a]));
        product_im[a] <= 21'($signed(product_iq[a])) + 21'($signed(product_qi[a]));
      end
      multiply_first <= rotator_first;
      product_first <= multiply_first;
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_product
    assign product[a*42 +: 42] = {product_re[a], product_im[a]};
  end

endmodule
