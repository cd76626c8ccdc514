// Trajectory stepper
module trajectory_stepper #(
  parameter int N_SCAT = 6,
  parameter int D_MAX = 1005
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [5:0]           cycle,

  // frame controls from the registers
  input  logic [N_SCAT-1:0]    scat_en,
  input  logic [N_SCAT*10-1:0] start,
  input  logic                 swap_req,

  // host access, launched only while host_ready is 1
  output logic                 host_ready,
  input  logic                 host_launch,
  input  logic                 host_write,
  input  logic                 host_bank,
  input  logic [9:0]           host_index,
  input  logic [63:0]          host_wdata,
  output logic [63:0]          host_rdata,

  // scatterer state for the phasor unit
  output logic [N_SCAT-1:0]    enable,
  output logic [N_SCAT*16-1:0] phase,
  output logic [N_SCAT*8-1:0]  angle,
  output logic [N_SCAT*12-1:0] gain,

  output logic [N_SCAT*10-1:0] delay,
  output logic                 delay_valid,
  output logic                 active_bank,
  output logic                 swap_pending,
  output logic                 delay_clamped
);

  // Scatterer s is read in cycle 1 + s, its segment arrives in cycle 4 + s
  // and its state is written at the end of that cycle.
  localparam int FIRST_READ_CYCLE = 1;
  localparam int READ_LATENCY = 3;
  localparam int LAST_UPDATE_CYCLE = FIRST_READ_CYCLE + N_SCAT - 1 + READ_LATENCY;
  localparam int SCATTERER_BITS = (N_SCAT > 1) ? $clog2(N_SCAT) : 1;
  localparam int SCATTERER_SLOTS = 2 ** SCATTERER_BITS;

  logic frame_begin;
  assign frame_begin = (cycle == 6'd0);

  // per-scatterer state
  logic [9:0]  current [N_SCAT];
  logic [7:0]  count [N_SCAT];
  logic [15:0] phase_state [N_SCAT];
  logic [9:0]  delay_state [N_SCAT];
  logic [7:0]  angle_state [N_SCAT];
  logic [11:0] gain_state [N_SCAT];

  // trajectory macro request registers, one set per bank
  logic [7:0]  bank_addr [2];
  logic [3:0]  bank_ce [2];
  logic        bank_we [2];
  logic [63:0] bank_wdata;
  logic [63:0] macro_rdata [8];
  logic [63:0] macro_captured [8];

  // read pipeline: request, macro cycle, capture
  logic                      engine_read [READ_LATENCY];
  logic [SCATTERER_BITS-1:0] read_scatterer [READ_LATENCY];
  logic [2:0]                read_macro [READ_LATENCY];

  // engine read slot
  logic                      read_slot;
  logic [SCATTERER_BITS-1:0] slot_scatterer;
  logic                      slot_enabled;
  logic [9:0]                slot_segment;

  // Pad the selected arrays to a power of two, so that no index runs past
  // the end.
  logic [SCATTERER_SLOTS-1:0] enable_padded;
  logic [9:0]                 current_padded [SCATTERER_SLOTS];

  assign enable_padded = SCATTERER_SLOTS'(enable);

  for (genvar s = 0; s < SCATTERER_SLOTS; s++) begin : g_pad
    if (s < N_SCAT) begin : g_used
      assign current_padded[s] = current[s];
    end else begin : g_unused
      assign current_padded[s] = '0;
    end
  end

  assign read_slot = (cycle >= 6'(FIRST_READ_CYCLE)) && (cycle < 6'(FIRST_READ_CYCLE + N_SCAT));
  assign slot_scatterer = SCATTERER_BITS'(cycle - 6'(FIRST_READ_CYCLE));
  assign slot_enabled = read_slot && enable_padded[slot_scatterer];
  assign slot_segment = current_padded[slot_scatterer];

  assign host_ready = (cycle >= 6'(FIRST_READ_CYCLE + N_SCAT));

  // sample enables and swap, restart newly enabled scatterers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (frame_begin) begin
        enable <= scat_en;
      end
      if (frame_begin && (swap_pending || swap_req)) begin
        active_bank <= ~active_bank;
        swap_pending <= 1'b0;
      end else if (swap_req) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // drive the bank request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        bank_addr[b] <= '0;
        bank_ce[b] <= '0;
        bank_we[b] <= 1'b0;
      end
      bank_wdata <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= '0;
        bank_we[b] <= 1'b0;
      end
      if (slot_enabled) begin
        bank_addr[active_bank] <= slot_segment[7:0];
        bank_ce[active_bank][slot_segment[9:8]] <= 1'b1;
      end else if (host_launch) begin
        bank_addr[host_bank] <= host_index[7:0];
        bank_ce[host_bank][host_index[9:8]] <= 1'b1;
        bank_we[host_bank] <= host_write;
        bank_wdata <= host_wdata;
      end
    end
  end

  // trajectory macros, bank A then bank B
  for (genvar m = 0; m < 8; m++) begin : g_macro
    ram_1rw_256x64 u_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (bank_ce[m / 4][m % 4]),
      .we     (bank_we[m / 4]),
      .addr   (bank_addr[m / 4]),
      .wdata  (bank_wdata),
      .rdata  (macro_rdata[m])
    );
  end

  // register every macro output straight away
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 8; m++) begin
        macro_captured[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 8; m++) begin
        macro_captured[m] <= macro_rdata[m];
      end
    end
  end

  // track which macro each read used
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        engine_read[i] <= 1'b0;
        read_scatterer[i] <= '0;
        read_macro[i] <= '0;
      end
    end else begin
      engine_read[0] <= slot_enabled;
      read_scatterer[0] <= slot_scatterer;
      if (slot_enabled) begin
        read_macro[0] <= {active_bank, slot_segment[9:8]};
      end else if (host_launch) begin
        read_macro[0] <= {host_bank, host_index[9:8]};
      end
      for (int i = 1; i < READ_LATENCY; i++) begin
        engine_read[i] <= engine_read[i-1];
        read_scatterer[i] <= read_scatterer[i-1];
        read_macro[i] <= read_macro[i-1];
      end
    end
  end

  // segment fields
  logic [63:0] segment;
  logic [9:0]  segment_delay;
  logic [7:0]  segment_angle;
  logic [11:0] segment_gain;
  logic [15:0] segment_phase_step;
  logic [9:0]  segment_next;
  logic [7:0]  segment_dwell;
  logic        update;
  logic        segment_clamped;
  logic [SCATTERER_BITS-1:0] update_scatterer;

  assign segment = macro_captured[read_macro[READ_LATENCY-1]];
  assign host_rdata = segment;
  assign segment_delay = segment[9:0];
  assign segment_angle = segment[17:10];
  assign segment_gain = segment[29:18];
  assign segment_phase_step = segment[45:30];
  assign segment_next = segment[55:46];
  assign segment_dwell = segment[63:56];
  assign update = engine_read[READ_LATENCY-1];
  assign update_scatterer = read_scatterer[READ_LATENCY-1];
  assign segment_clamped = (segment_delay > 10'(D_MAX));

  // restart at cycle 0, step once per frame
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < N_SCAT; s++) begin
        current[s] <= '0;
        count[s] <= '0;
        phase_state[s] <= '0;
        delay_state[s] <= '0;
        angle_state[s] <= '0;
        gain_state[s] <= '0;
      end
      delay_clamped <= 1'b0;
    end else begin
      for (int s = 0; s < N_SCAT; s++) begin
        if (frame_begin && scat_en[s] && !enable[s]) begin
          current[s] <= start[s*10 +: 10];
          count[s] <= '0;
          phase_state[s] <= '0;
        end
        if (update && (update_scatterer == SCATTERER_BITS'(s))) begin
          phase_state[s] <= phase_state[s] + segment_phase_step;
          delay_state[s] <= segment_clamped ? 10'(D_MAX) : segment_delay;
          angle_state[s] <= segment_angle;
          gain_state[s] <= segment_gain;
          if (count[s] == segment_dwell) begin
            current[s] <= segment_next;
            count[s] <= '0;
          end else begin
            count[s] <= count[s] + 8'd1;
          end
        end
      end
      delay_clamped <= update && segment_clamped;
    end
  end

  // delays complete after the last update
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= (cycle == 6'(LAST_UPDATE_CYCLE));
    end
  end

  for (genvar s = 0; s < N_SCAT; s++) begin : g_state
    assign phase[s*16 +: 16] = phase_state[s];
    assign angle[s*8 +: 8] = angle_state[s];
    assign gain[s*12 +: 12] = gain_state[s];
    assign delay[s*10 +: 10] = delay_state[s];
  end

endmodule
