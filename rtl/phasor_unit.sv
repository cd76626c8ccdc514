// Phasor unit
module phasor_unit #(
  parameter int N_SCAT = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [5:0]             cycle,

  // scatterer state after this frame's step
  input  logic [N_SCAT-1:0]      enable,
  input  logic [N_SCAT*16-1:0]   phase,
  input  logic [N_SCAT*8-1:0]    angle,
  input  logic [N_SCAT*12-1:0]   gain,
  input  logic [N_SCAT*16-1:0]   osc_sum,

  // host access to the antenna tables, launched only while host_ready is 1
  output logic                   host_ready,
  input  logic                   host_launch,
  input  logic                   host_write,
  input  logic [1:0]             host_table,
  input  logic [7:0]             host_row,
  input  logic [31:0]            host_wdata,
  output logic [31:0]            host_rdata,

  output logic [N_SCAT*3*24-1:0] phasor,
  output logic                   phasor_valid
);

  // Pair p = 3s + a reads table a in cycle FIRST_READ_CYCLE + p and enters
  // the arithmetic three cycles later. Scatterer 0's angle is written at the
  // end of cycle 4 and the oscillator sums at the end of cycle 6.
  localparam int FIRST_READ_CYCLE = 5;
  localparam int PAIRS = 3 * N_SCAT;
  localparam int READ_LATENCY = 3;
  localparam int ARITHMETIC_LATENCY = 6;
  localparam int LAST_WRITE_CYCLE = FIRST_READ_CYCLE + PAIRS - 1 + READ_LATENCY + ARITHMETIC_LATENCY;
  localparam int SCATTERER_BITS = (N_SCAT > 1) ? $clog2(N_SCAT) : 1;
  localparam int SCATTERER_SLOTS = 2 ** SCATTERER_BITS;

  // Unpack the scatterer state into arrays padded to a power of two, so
  // that no index runs past the end.
  logic [SCATTERER_SLOTS-1:0] enable_padded;
  logic [15:0] phase_of [SCATTERER_SLOTS];
  logic [7:0]  angle_of [SCATTERER_SLOTS];
  logic [11:0] gain_of [SCATTERER_SLOTS];
  logic [15:0] osc_of [SCATTERER_SLOTS];

  assign enable_padded = SCATTERER_SLOTS'(enable);

  for (genvar s = 0; s < SCATTERER_SLOTS; s++) begin : g_unpack
    if (s < N_SCAT) begin : g_used
      assign phase_of[s] = phase[s*16 +: 16];
      assign angle_of[s] = angle[s*8 +: 8];
      assign gain_of[s] = gain[s*12 +: 12];
      assign osc_of[s] = osc_sum[s*16 +: 16];
    end else begin : g_unused
      assign phase_of[s] = '0;
      assign angle_of[s] = '0;
      assign gain_of[s] = '0;
      assign osc_of[s] = '0;
    end
  end

  // pair counters over the read window
  logic                      read_window;
  logic [SCATTERER_BITS-1:0] pair_scatterer;
  logic [1:0]                pair_antenna;
  logic                      pair_enabled;

  assign read_window = (cycle >= 6'(FIRST_READ_CYCLE)) && (cycle < 6'(FIRST_READ_CYCLE + PAIRS));
  assign pair_enabled = read_window && enable_padded[pair_scatterer];
  assign host_ready = !read_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_scatterer <= '0;
      pair_antenna <= '0;
    end else if (!read_window) begin
      pair_scatterer <= '0;
      pair_antenna <= '0;
    end else if (pair_antenna == 2'd2) begin
      pair_scatterer <= pair_scatterer + 1'b1;
      pair_antenna <= '0;
    end else begin
      pair_antenna <= pair_antenna + 2'd1;
    end
  end

  // table request registers
  logic [7:0]  table_addr [3];
  logic        table_ce [3];
  logic        table_we [3];
  logic [31:0] table_wdata;
  logic [31:0] table_rdata [3];
  logic [31:0] table_captured [3];
  logic [31:0] table_choice [4];

  // a fourth word pads the select
  assign table_choice[0] = table_captured[0];
  assign table_choice[1] = table_captured[1];
  assign table_choice[2] = table_captured[2];
  assign table_choice[3] = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int a = 0; a < 3; a++) begin
        table_addr[a] <= '0;
        table_ce[a] <= 1'b0;
        table_we[a] <= 1'b0;
      end
      table_wdata <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        table_ce[a] <= 1'b0;
        table_we[a] <= 1'b0;
      end
      if (pair_enabled) begin
        table_addr[pair_antenna] <= angle_of[pair_scatterer];
        table_ce[pair_antenna] <= 1'b1;
      end else if (host_launch) begin
        table_addr[host_table] <= host_row;
        table_ce[host_table] <= 1'b1;
        table_we[host_table] <= host_write;
        table_wdata <= host_wdata;
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_table
    ram_1rw_256x32 u_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (table_ce[a]),
      .we     (table_we[a]),
      .addr   (table_addr[a]),
      .wdata  (table_wdata),
      .rdata  (table_rdata[a])
    );
  end

  // register every table output straight away
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int a = 0; a < 3; a++) begin
        table_captured[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 3; a++) begin
        table_captured[a] <= table_rdata[a];
      end
    end
  end

  // track each read to its captured word
  logic                      read_pair [READ_LATENCY];
  logic [SCATTERER_BITS-1:0] read_scatterer [READ_LATENCY];
  logic [1:0]                read_table [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_pair[i] <= 1'b0;
        read_scatterer[i] <= '0;
        read_table[i] <= '0;
      end
    end else begin
      read_pair[0] <= pair_enabled;
      read_scatterer[0] <= pair_scatterer;
      if (pair_enabled) begin
        read_table[0] <= pair_antenna;
      end else if (host_launch) begin
        read_table[0] <= host_table;
      end
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_pair[i] <= read_pair[i-1];
        read_scatterer[i] <= read_scatterer[i-1];
        read_table[i] <= read_table[i-1];
      end
    end
  end

  logic [31:0]               table_entry;
  logic                      entry_valid;
  logic [SCATTERER_BITS-1:0] entry_scatterer;
  logic [1:0]                entry_antenna;

  assign table_entry = table_choice[read_table[READ_LATENCY-1]];
  assign host_rdata = table_entry;
  assign entry_valid = read_pair[READ_LATENCY-1];
  assign entry_scatterer = read_scatterer[READ_LATENCY-1];
  assign entry_antenna = read_table[READ_LATENCY-1];

  // stage 0: angle sum and gain operands
  logic [15:0] theta;
  logic [9:0]  theta_index;
  logic [11:0] gain_operand;
  logic [11:0] table_gain_operand;

  assign theta = phase_of[entry_scatterer] + osc_of[entry_scatterer] + table_entry[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      theta_index <= '0;
      gain_operand <= '0;
      table_gain_operand <= '0;
    end else begin
      theta_index <= theta[15:6];
      gain_operand <= gain_of[entry_scatterer];
      table_gain_operand <= table_entry[27:16];
    end
  end

  // stages 1 to 3: sine, cosine and gain product
  logic [9:0]         sine_index;
  logic [9:0]         cosine_index;
  logic [11:0]        sine;
  logic [11:0]        cosine;
  logic [23:0]        gain_product;
  logic [10:0]        amplitude;

  assign sine_index = theta_index;
  assign cosine_index = theta_index + 10'd256;

  sine_rom u_sine (
    .clk  (clk),
    .rst  (rst),
    .index(sine_index),
    .value(sine)
  );

  sine_rom u_cosine (
    .clk  (clk),
    .rst  (rst),
    .index(cosine_index),
    .value(cosine)
  );

  pipelined_multiplier #(
    .UNSIGNED_WIDTH   (12),
    .MULTIPLIER_WIDTH (12),
    .MULTIPLIER_SIGNED(1'b0)
  ) u_gain (
    .clk         (clk),
    .rst         (rst),
    .multiplicand(gain_operand),
    .multiplier  (table_gain_operand),
    .product     (gain_product)
  );

  // The product is at most 4095 * 4095, so A fits 11 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      amplitude <= '0;
    end else begin
      amplitude <= gain_product[23:13];
    end
  end

  // stages 4 and 5: amplitude times cosine and sine
  logic [22:0] product_i;
  logic [22:0] product_q;

  pipelined_multiplier #(
    .UNSIGNED_WIDTH   (11),
    .MULTIPLIER_WIDTH (12),
    .MULTIPLIER_SIGNED(1'b1)
  ) u_multiplier_i (
    .clk         (clk),
    .rst         (rst),
    .multiplicand(amplitude),
    .multiplier  (cosine),
    .product     (product_i)
  );

  pipelined_multiplier #(
    .UNSIGNED_WIDTH   (11),
    .MULTIPLIER_WIDTH (12),
    .MULTIPLIER_SIGNED(1'b1)
  ) u_multiplier_q (
    .clk         (clk),
    .rst         (rst),
    .multiplicand(amplitude),
    .multiplier  (sine),
    .product     (product_q)
  );

  // stage 6: round half up and write the pair's phasor
  logic [22:0] rounded_i;
  logic [22:0] rounded_q;

  assign rounded_i = product_i + 23'd1024;
  assign rounded_q = product_q + 23'd1024;

  logic                      pair_valid [ARITHMETIC_LATENCY];
  logic [SCATTERER_BITS-1:0] pair_scatterer_delay [ARITHMETIC_LATENCY];
  logic [1:0]                pair_antenna_delay [ARITHMETIC_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ARITHMETIC_LATENCY; i++) begin
        pair_valid[i] <= 1'b0;
        pair_scatterer_delay[i] <= '0;
        pair_antenna_delay[i] <= '0;
      end
    end else begin
      pair_valid[0] <= entry_valid;
      pair_scatterer_delay[0] <= entry_scatterer;
      pair_antenna_delay[0] <= entry_antenna;
      for (int i = 1; i < ARITHMETIC_LATENCY; i++) begin
        pair_valid[i] <= pair_valid[i-1];
        pair_scatterer_delay[i] <= pair_scatterer_delay[i-1];
        pair_antenna_delay[i] <= pair_antenna_delay[i-1];
      end
    end
  end

  logic                      write_pair;
  logic [SCATTERER_BITS-1:0] write_scatterer;
  logic [1:0]                write_antenna;

  assign write_pair = pair_valid[ARITHMETIC_LATENCY-1];
  assign write_scatterer = pair_scatterer_delay[ARITHMETIC_LATENCY-1];
  assign write_antenna = pair_antenna_delay[ARITHMETIC_LATENCY-1];

  // Disabled scatterers keep their last phasors.
  always_ff @(posedge clk) begin
    if (rst) begin
      phasor <= '0;
    end else begin
      for (int s = 0; s < N_SCAT; s++) begin
        for (int a = 0; a < 3; a++) begin
          if (write_pair && (write_scatterer == SCATTERER_BITS'(s)) && (write_antenna == 2'(a))) begin
            phasor[(s*3+a)*24 +: 24] <= {rounded_i[22:11], rounded_q[22:11]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phasor_valid <= 1'b0;
    end else begin
      phasor_valid <= (cycle == 6'(LAST_WRITE_CYCLE));
    end
  end

endmodule
