// Motion engine
module motion_engine #(
  parameter int N_SCAT = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // controls from the registers
  input  logic [N_SCAT-1:0]      scat_en,
  input  logic [11:0]            shift,
  input  logic [N_SCAT*10-1:0]   start,
  input  logic                   swap_req,

  // host port
  input  logic                   me_req,
  input  logic                   me_we,
  input  logic [15:0]            me_addr,
  input  logic [63:0]            me_wdata,
  output logic                   me_ack,
  output logic [63:0]            me_rdata,

  // frame sequence
  output logic                   frame_start,
  output logic [31:0]            frame_count,

  // parameters of the next frame
  output logic [N_SCAT*10-1:0]   next_delay,
  output logic                   next_delay_valid,
  output logic [N_SCAT*3*24-1:0] next_phasor,
  output logic [N_SCAT-1:0]      next_enable,
  output logic [11:0]            next_shift,
  output logic                   next_param_valid,

  // status
  output logic                   active_bank,
  output logic                   swap_pending,
  output logic                   delay_clamped,
  output logic                   active_write
);

  localparam int D_MAX = 1005;
  localparam int HOST_LATENCY = 3;

  // frame sequencer
  logic [5:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      frame_start <= 1'b1;
      frame_count <= '0;
    end else begin
      cycle <= cycle + 6'd1;
      frame_start <= (cycle == 6'd63);
      if (cycle == 6'd63) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // sample the output shifts at cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      next_shift <= '0;
    end else if (cycle == 6'd0) begin
      next_shift <= shift;
    end
  end

  // decode the host address
  logic is_trajectory;
  logic is_oscillator;
  logic is_table;

  assign is_trajectory = (me_addr[15:11] == 5'b00010);
  assign is_oscillator = (me_addr[15:6] == 10'b0001_1000_00);
  assign is_table = (me_addr[15:10] == 6'b000111) && (me_addr[9:8] != 2'd3);

  // launch one host access at a time
  logic host_busy;
  logic request;
  logic trajectory_ready;
  logic table_ready;
  logic refused;
  logic trajectory_launch;
  logic table_launch;
  logic other_launch;
  logic oscillator_arm;
  logic oscillator_done;
  logic [63:0] trajectory_rdata;
  logic [31:0] table_rdata;
  logic [63:0] oscillator_rdata;

  assign request = me_req && !host_busy;
  assign refused = request && is_trajectory && trajectory_ready && me_we && (me_addr[10] == active_bank);
  assign trajectory_launch = request && is_trajectory && trajectory_ready && !refused;
  assign table_launch = request && is_table && table_ready;
  assign other_launch = request && !is_trajectory && !is_oscillator && !is_table;
  assign oscillator_arm = request && is_oscillator && (cycle == 6'd63);

  // Macro accesses return in a fixed number of cycles. A refused write and
  // an address that names no word take the same path.
  logic [HOST_LATENCY-1:0] host_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_return <= '0;
    end else begin
      host_return <= {host_return[HOST_LATENCY-2:0], trajectory_launch || table_launch || other_launch || refused};
    end
  end

  // acknowledge with read data
  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy <= 1'b0;
      me_ack <= 1'b0;
      me_rdata <= '0;
      active_write <= 1'b0;
    end else begin
      active_write <= refused;
      if (me_ack) begin
        host_busy <= 1'b0;
      end else if (trajectory_launch || table_launch || other_launch || refused || oscillator_arm) begin
        host_busy <= 1'b1;
      end
      me_ack <= host_return[HOST_LATENCY-1] || oscillator_done;
      if (oscillator_done) begin
        me_rdata <= oscillator_rdata;
      end else if (host_return[HOST_LATENCY-1]) begin
        if (is_trajectory) begin
          me_rdata <= trajectory_rdata;
        end else if (is_table) begin
          me_rdata <= {32'd0, table_rdata};
        end else begin
          me_rdata <= '0;
        end
      end
    end
  end

  // units
  logic [N_SCAT-1:0]    enable;
  logic [N_SCAT*16-1:0] phase;
  logic [N_SCAT*8-1:0]  angle;
  logic [N_SCAT*12-1:0] gain;
  logic [N_SCAT*16-1:0] osc_sum;

  assign next_enable = enable;

  trajectory_stepper #(
    .N_SCAT(N_SCAT),
    .D_MAX (D_MAX)
  ) u_stepper (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cycle        (cycle),
    .scat_en      (scat_en),
    .start        (start),
    .swap_req     (swap_req),
    .host_ready   (trajectory_ready),
    .host_launch  (trajectory_launch),
    .host_write   (me_we),
    .host_bank    (me_addr[10]),
    .host_index   (me_addr[9:0]),
    .host_wdata   (me_wdata),
    .host_rdata   (trajectory_rdata),
    .enable       (enable),
    .phase        (phase),
    .angle        (angle),
    .gain         (gain),
    .delay        (next_delay),
    .delay_valid  (next_delay_valid),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .delay_clamped(delay_clamped)
  );

  oscillator_sweep #(
    .N_SCAT(N_SCAT)
  ) u_sweep (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .cycle     (cycle),
    .host_arm  (oscillator_arm),
    .host_write(me_we),
    .host_entry(me_addr[5:0]),
    .host_wdata(me_wdata),
    .host_done (oscillator_done),
    .host_rdata(oscillator_rdata),
    .osc_sum   (osc_sum)
  );

  phasor_unit #(
    .N_SCAT(N_SCAT)
  ) u_phasor (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cycle       (cycle),
    .enable      (enable),
    .phase       (phase),
    .angle       (angle),
    .gain        (gain),
    .osc_sum     (osc_sum),
    .host_ready  (table_ready),
    .host_launch (table_launch),
    .host_write  (me_we),
    .host_table  (me_addr[9:8]),
    .host_row    (me_addr[7:0]),
    .host_wdata  (me_wdata[31:0]),
    .host_rdata  (table_rdata),
    .phasor      (next_phasor),
    .phasor_valid(next_param_valid)
  );

endmodule
