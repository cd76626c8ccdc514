# Turaco-RTE6, the six-scatterer derivative of the Turaco-RTE echo emulator block: the specification's limits
# (requirements, 2026-12-25, at N_SCAT = 6), with the outline from the derivative's first synthesis count.
kind = "block"
kit = "asap7"
cells = 132000                  # a ceiling: twice the estimate of about 66,000 cells at six scatterers

[limits]
ir_drop_pct = 3                 # static IR drop at most 3% per rail

[routing]
top_layer = "M7"                # signals on M1 to M7 only

[power]
# SRAM power for IR, estimates from the requirements, mW per instance
macro_mw = { fakeregfile_128x64 = 1.4, fakeram_256x64 = 1.8, fakeram7_256x32 = 0.9, fakeregfile_64x64 = 0.8 }

# Periods, functional mode: core_clk 1,248 MHz; adc_fclk and the forwarded DAC clocks 624 MHz; reg_clk 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.801282

[[timing.clock]]
name = ["adc_fclk"]
modes = ["func"]
period_ns = 1.602564

[[timing.clock]]
name = ["dac_fclk*"]
modes = ["func"]
period_ns = 1.602564

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0

# Scan shift: every clock at 100 MHz; a divided clock, where the shift SDC keeps one, at half that.
[[timing.clock]]
name = ["dac_fclk*"]
modes = ["shift"]
period_ns = 20.0
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty [hold, setup] in every mode: hold 8 ps on all clocks.
[[timing.clock]]
name = ["core_clk", "dac_fclk*"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["adc_fclk"]
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# ADC lane: data valid from 260 ps before to 260 ps after each adc_fclk edge at the pins (UI 801.282 ps).
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func"]
input_ns = [0.260, 0.541282]
against = "pin"
both_edges = true

# DAC lanes: 200 ps setup and hold at the DAC plus 50 ps of top wiring, against the forwarded clock at its pin,
# so each bit switches within 150 ps of the midpoint between clock edges.
[[timing.port]]
name = ["dac0_*", "dac1_*", "dac2_*"]
modes = ["func"]
output_ns = [-0.250, 0.250]
against = "pin"
both_edges = true

# Register port, against reg_clk: input delay 4.5 ns, output delay 4.0 ns.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# Scan shift: every timed port within 40% of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode: converter lanes drive top wiring to the converters.
[[timing.port]]
name = ["dac0_*", "dac1_*", "dac2_*", "dac_fclk*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one sample in, and one out per antenna, every cycle (bench line 'FIGURE throughput_pct N').
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Latency, ADC pin to DAC pin at zero programmed delay, at most 20 core_clk cycles (bench line 'FIGURE latency_cycles N').
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline near-square, aspect at most 1.3.
[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.3

# Outline at the starting utilization of 52%, from the derivative's first synthesis:
# cells (65,279 cells, 9,624.9 um2) and the 14 macros (7,467.1 um2) fill 52% of a
# 32,869 um2 core; a near-square core between 51% and 53% full, with its 2 um
# margin ring, gives this die area.
[[goal]]
figure = "die_area_um2"
min = 33700
max = 35000
