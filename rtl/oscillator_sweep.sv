// Oscillator sweep
module oscillator_sweep #(
  parameter int N_SCAT = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [5:0]           cycle,

  // host access, armed in cycle 63 for the next sweep
  input  logic                 host_arm,
  input  logic                 host_write,
  input  logic [5:0]           host_entry,
  input  logic [63:0]          host_wdata,
  output logic                 host_done,
  output logic [63:0]          host_rdata,

  // sums of the last complete sweep
  output logic [N_SCAT*16-1:0] osc_sum
);

  localparam int ROM_LATENCY = 3;

  // sweep reads: entry k in cycle k
  logic [5:0]  read_index;
  logic [63:0] read_data;
  logic        host_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
    end else begin
      read_index <= cycle + 6'd1;
    end
  end

  // read-modify-write pipeline: macro cycle, then the captured entry
  logic        valid_read;
  logic [5:0]  index_read;
  logic        tag_read;
  logic        valid_entry;
  logic [5:0]  index_entry;
  logic        tag_entry;
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      index_read <= '0;
      tag_read <= 1'b0;
      valid_entry <= 1'b0;
      index_entry <= '0;
      tag_entry <= 1'b0;
      entry <= '0;
    end else begin
      valid_read <= 1'b1;
      index_read <= read_index;
      tag_read <= host_armed;
      valid_entry <= valid_read;
      index_entry <= index_read;
      tag_entry <= tag_read;
      entry <= read_data;
    end
  end

  // entry fields
  logic [15:0] entry_phase;
  logic [15:0] entry_step;
  logic [11:0] entry_amp;
  logic [2:0]  entry_owner;
  logic        entry_on;
  logic [15:0] next_phase;
  logic [63:0] writeback;
  logic        contributes;

  assign entry_phase = entry[15:0];
  assign entry_step = entry[31:16];
  assign entry_amp = entry[43:32];
  assign entry_owner = entry[46:44];
  assign entry_on = entry[47];
  assign next_phase = entry_on ? entry_phase + entry_step : entry_phase;
  assign writeback = {entry[63:16], next_phase};
  assign contributes = valid_entry && entry_on;

  // The host access is armed before entry 0 of its sweep is read, so the
  // tag keeps it off the write-backs of the sweep before.
  assign host_done = host_armed && valid_entry && tag_entry && (index_entry == host_entry);
  assign host_rdata = writeback;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_armed <= 1'b0;
    end else if (host_arm) begin
      host_armed <= 1'b1;
    end else if (host_done) begin
      host_armed <= 1'b0;
    end
  end

  // write back, with the host word in place of the entry it names
  logic        write_enable;
  logic [5:0]  write_index;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_index <= '0;
      write_data <= '0;
    end else begin
      write_enable <= valid_entry;
      write_index <= index_entry;
      write_data <= (host_done && host_write) ? host_wdata : writeback;
    end
  end

  ram_1r1w_64x64 u_ram (
    .clk    (clk),
    .scan_en(scan_en),
    .ren    (1'b1),
    .raddr  (read_index),
    .rdata  (read_data),
    .wen    (write_enable),
    .waddr  (write_index),
    .wdata  (write_data)
  );

  // sine of the new phase
  logic [11:0] sine;

  sine_rom u_sine (
    .clk  (clk),
    .rst  (rst),
    .index(next_phase[15:6]),
    .value(sine)
  );

  // carry amplitude and owner beside the table lookup
  logic        contribute_delay [ROM_LATENCY];
  logic        last_delay [ROM_LATENCY];
  logic [11:0] amp_delay [ROM_LATENCY];
  logic [2:0]  owner_delay [ROM_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ROM_LATENCY; i++) begin
        contribute_delay[i] <= 1'b0;
        last_delay[i] <= 1'b0;
        amp_delay[i] <= '0;
        owner_delay[i] <= '0;
      end
    end else begin
      contribute_delay[0] <= contributes;
      last_delay[0] <= valid_entry && (index_entry == 6'd63);
      amp_delay[0] <= entry_amp;
      owner_delay[0] <= entry_owner;
      for (int i = 1; i < ROM_LATENCY; i++) begin
        contribute_delay[i] <= contribute_delay[i-1];
        last_delay[i] <= last_delay[i-1];
        amp_delay[i] <= amp_delay[i-1];
        owner_delay[i] <= owner_delay[i-1];
      end
    end
  end

  // amplitude times sine
  logic [23:0] product;

  pipelined_multiplier #(
    .UNSIGNED_WIDTH   (12),
    .MULTIPLIER_WIDTH (12),
    .MULTIPLIER_SIGNED(1'b1)
  ) u_multiplier (
    .clk         (clk),
    .rst         (rst),
    .multiplicand(amp_delay[ROM_LATENCY-1]),
    .multiplier  (sine),
    .product     (product)
  );

  logic       contribute_product [2];
  logic       last_product [2];
  logic [2:0] owner_product [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        contribute_product[i] <= 1'b0;
        last_product[i] <= 1'b0;
        owner_product[i] <= '0;
      end
    end else begin
      contribute_product[0] <= contribute_delay[ROM_LATENCY-1];
      last_product[0] <= last_delay[ROM_LATENCY-1];
      owner_product[0] <= owner_delay[ROM_LATENCY-1];
      contribute_product[1] <= contribute_product[0];
      last_product[1] <= last_product[0];
      owner_product[1] <= owner_product[0];
    end
  end

  // Accumulate per owner and hand over after entry 63. An owner of N_SCAT
  // or more matches no accumulator, so its entry adds nothing.
  logic [15:0] contribution;
  logic [15:0] accumulator [N_SCAT];
  logic [15:0] accumulated [N_SCAT];
  logic [15:0] sum [N_SCAT];

  assign contribution = {product[23], product[23:9]};

  always_comb begin
    for (int s = 0; s < N_SCAT; s++) begin
      if (contribute_product[1] && (owner_product[1] == 3'(s))) begin
        accumulated[s] = accumulator[s] + contribution;
      end else begin
        accumulated[s] = accumulator[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < N_SCAT; s++) begin
        accumulator[s] <= '0;
        sum[s] <= '0;
      end
    end else begin
      for (int s = 0; s < N_SCAT; s++) begin
        if (last_product[1]) begin
          accumulator[s] <= '0;
          sum[s] <= accumulated[s];
        end else begin
          accumulator[s] <= accumulated[s];
        end
      end
    end
  end

  for (genvar s = 0; s < N_SCAT; s++) begin : g_sum
    assign osc_sum[s*16 +: 16] = sum[s];
  end

endmodule
