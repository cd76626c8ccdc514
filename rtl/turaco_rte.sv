// Turaco-RTE echo emulator top
module turaco_rte #(
  parameter int          N_SCAT = 4,
  parameter logic [31:0] ID     = 32'h5254_4503
) (
  // clock, reset, test
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ADC lane
  input  logic        adc_fclk,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,

  // DAC lanes
  output logic [9:0]  dac0_i,
  output logic [9:0]  dac0_q,
  output logic [9:0]  dac1_i,
  output logic [9:0]  dac1_q,
  output logic [9:0]  dac2_i,
  output logic [9:0]  dac2_q,
  output logic [2:0]  dac_fclk,

  // register port
  input  logic        reg_clk,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // domain resets
  logic core_rst;
  logic adc_rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  reset_sync u_adc_reset (
    .clk      (adc_fclk),
    .rst_n_in (rst_n),
    .rst      (adc_rst)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .rst      (reg_rst)
  );

  // ADC lane and elastic buffer
  logic [31:0] adc_pair;
  logic        adc_pair_valid;
  logic [15:0] in_sample;
  logic        eb_running;
  logic        eb_overflow;
  logic        eb_underflow;
  logic        eb_stall;
  logic        recentre;

  adc_lane u_adc_lane (
    .clk        (adc_fclk),
    .rst        (adc_rst),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .pair       (adc_pair),
    .pair_valid (adc_pair_valid)
  );

  elastic_buffer u_elastic_buffer (
    .wclk       (adc_fclk),
    .wrst       (adc_rst),
    .pair       (adc_pair),
    .pair_valid (adc_pair_valid),
    .rclk       (core_clk),
    .rrst       (core_rst),
    .recentre   (recentre),
    .sample     (in_sample),
    .running    (eb_running),
    .overflow   (eb_overflow),
    .underflow  (eb_underflow),
    .stall      (eb_stall)
  );

  // register port and registers
  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  logic                 swap_req;
  logic [N_SCAT-1:0]    scat_en;
  logic [11:0]          shift;
  logic [N_SCAT*10-1:0] start;
  logic [3:0]           lane_test;
  logic                 cb_req;
  logic [7:0]           cb_addr;
  logic                 cb_ack;
  logic [63:0]          cb_rdata;
  logic                 me_req;
  logic                 me_we;
  logic [15:0]          me_addr;
  logic [63:0]          me_wdata;
  logic                 me_ack;
  logic [63:0]          me_rdata;
  logic                 delay_clamped;
  logic                 active_write;
  logic                 tap_miss;
  logic                 active_bank;
  logic                 swap_pending;
  logic [2:0]           sat_event;
  logic [31:0]          frame_count;

  csr #(
    .N_SCAT (N_SCAT),
    .ID     (ID)
  ) u_csr (
    .clk           (core_clk),
    .rst           (core_rst),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .recentre      (recentre),
    .swap_req      (swap_req),
    .scat_en       (scat_en),
    .shift         (shift),
    .start         (start),
    .lane_test     (lane_test),
    .cb_req        (cb_req),
    .cb_addr       (cb_addr),
    .cb_ack        (cb_ack),
    .cb_rdata      (cb_rdata),
    .me_req        (me_req),
    .me_we         (me_we),
    .me_addr       (me_addr),
    .me_wdata      (me_wdata),
    .me_ack        (me_ack),
    .me_rdata      (me_rdata),
    .eb_overflow   (eb_overflow),
    .eb_underflow  (eb_underflow),
    .eb_stall      (eb_stall),
    .eb_running    (eb_running),
    .delay_clamped (delay_clamped),
    .active_write  (active_write),
    .tap_miss      (tap_miss),
    .active_bank   (active_bank),
    .swap_pending  (swap_pending),
    .sat_event     (sat_event),
    .frame_count   (frame_count)
  );

  // motion engine
  logic                     frame_start;
  logic [N_SCAT*10-1:0]     next_delay;
  logic                     next_delay_valid;
  logic [N_SCAT*3*24-1:0]   next_phasor;
  logic [N_SCAT-1:0]        next_enable;
  logic [11:0]              next_shift;
  logic                     next_param_valid;

  motion_engine #(
    .N_SCAT (N_SCAT)
  ) u_motion_engine (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .scat_en          (scat_en),
    .shift            (shift),
    .start            (start),
    .swap_req         (swap_req),
    .me_req           (me_req),
    .me_we            (me_we),
    .me_addr          (me_addr),
    .me_wdata         (me_wdata),
    .me_ack           (me_ack),
    .me_rdata         (me_rdata),
    .frame_start      (frame_start),
    .frame_count      (frame_count),
    .next_delay       (next_delay),
    .next_delay_valid (next_delay_valid),
    .next_phasor      (next_phasor),
    .next_enable      (next_enable),
    .next_shift       (next_shift),
    .next_param_valid (next_param_valid),
    .active_bank      (active_bank),
    .swap_pending     (swap_pending),
    .delay_clamped    (delay_clamped),
    .active_write     (active_write)
  );

  // echo datapath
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

  capture_buffer #(
    .N_SCAT (N_SCAT)
  ) u_capture_buffer (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .sample         (in_sample),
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
      .clk              (core_clk),
      .rst              (core_rst),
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

  assign tap_miss = |tap_miss_bus;

  for (genvar a = 0; a < 3; a++) begin : g_combiner
    antenna_combiner #(
      .N_SCAT (N_SCAT)
    ) u_antenna_combiner (
      .clk              (core_clk),
      .rst              (core_rst),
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

  // DAC lanes
  logic [9:0] dac_i [3];
  logic [9:0] dac_q [3];

  for (genvar a = 0; a < 3; a++) begin : g_dac
    dac_lane u_dac_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .data_i      (combined_i[a]),
      .data_q      (combined_q[a]),
      .test_enable (lane_test[a]),
      .mark        (lane_test[3]),
      .dac_i       (dac_i[a]),
      .dac_q       (dac_q[a]),
      .dac_fclk    (dac_fclk[a])
    );
  end

  assign dac0_i = dac_i[0];
  assign dac0_q = dac_q[0];
  assign dac1_i = dac_i[1];
  assign dac1_q = dac_q[1];
  assign dac2_i = dac_i[2];
  assign dac2_q = dac_q[2];

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
