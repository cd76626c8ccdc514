// Turaco-RTE6, six-scatterer part
module turaco_rte6 (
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

  turaco_rte #(
    .N_SCAT (6),
    .ID     (32'h5254_3601)
  ) u_rte (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_fclk  (adc_fclk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .dac0_i    (dac0_i),
    .dac0_q    (dac0_q),
    .dac1_i    (dac1_i),
    .dac1_q    (dac1_q),
    .dac2_i    (dac2_i),
    .dac2_q    (dac2_q),
    .dac_fclk  (dac_fclk),
    .reg_clk   (reg_clk),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

endmodule
