// Turaco-RTE echo emulator top
module turaco_rte #(
  parameter int N_SCAT = 6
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

  // units are instantiated here once they exist
  assign scan_out = '0;

endmodule
