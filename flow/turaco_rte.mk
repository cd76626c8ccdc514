# Turaco-RTE settings, release 2.0 (N_SCAT = 4)

export DESIGN_NAME = turaco_rte
export DESIGN_NICKNAME = turaco_rte
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# outline
# The outline of releases 1.0 to 1.2, which the top takes without change: 52% of
# the core held the first synthesis's cells and the macros, height over width
# 0.95 gave room for the 83 um trajectory block beside the table row, and a 2 um
# margin rings the core. The same rows come out: 600 of 3,164 sites.
export DIE_AREA = 0 0 174.952 166.404
export CORE_AREA = 2 2 172.952 164.404

# pins
# Lane pins at 0.96 um with 4 um between lanes; clock, reset and scan pins on
# the west edge at 1.08 um.
export LANE_PIN_PITCH_UM = 0.96
export LANE_GAP_UM = 4.0
export WEST_PIN_PITCH_UM = 1.08

# macros
# Each pair of macros faces one 8 um channel: room for their pins' wiring and for
# about five hold buffers at every macro input.
export MACRO_CHANNEL_UM = 8
# Gap between the trajectory banks' rows: four cell rows, which the macros'
# 1 um row halo leaves empty.
export MACRO_ROW_GAP_UM = 1.08
# The capture buffer stands 12 um north of the core's south edge, room for the
# ADC capture flops and the elastic buffer under it.
export CAPTURE_OFFSET_UM = 12.0

# top's routes over the block
# A third of M7's tracks, in vertical bands of 7.68 um every 23.04 um (120 of 360
# tracks), stays empty of signal and supply.
export M7_BAND_PITCH_UM = 23.04
export M7_BAND_WIDTH_UM = 7.68

# power grid
# M5 and M6 at 2.7 um and two M7 pairs 7 um apart in each band period: with 5.4 um
# pitches and one M7 pair, sign-off read 7.7% (VDD) and 9.1% (VSS) of drop at the
# oscillator file.
export PDN_M5_PITCH_UM = 2.7
export PDN_M6_PITCH_UM = 2.7
export PDN_M7_PAIR_UM = 7.0

# placement
export PLACE_DENSITY = 0.62
# Combiners are left to the placer, as in release 2.0.
export COMBINER_REGIONS = 0
# Setup repair on the placement works on every failing endpoint.
export REPAIR_TNS_PERCENT = 100

# spare cells
# Besides the anchors at the lanes, combiners and csr, a grid of 6 x 6 points
# (the core cut in 7 each way) clear of the macros: 42 groups.
export SPARE_GRID_DIVISIONS = 7

# clock trees
# BUFx12-class LVT cells for the tree, which came to 210 to 225 ps of mean
# insertion at SS and leaves the DAC lanes' forwarded clocks within 420 ps.
# The tree builder's bounds: skew held to 50 ps of the 80 ps limit, the rest left
# for routing; clock pin slew to 60 ps, sign-off's limit at the typical corner,
# met at the slow one. The make include of the tools turns them into options.
# BUFx8 and BUFx12f only: with BUFx4f and BUFx6f allowed, release 3.3's netlist
# got 782 core_clk buffers, mostly BUFx4f leaves of about 24 sinks, and the
# logic power on the workload came to 19.27 mW against the 19.0 mW goal (runs
# rte33c and s33); with these two it got 463 (run rte33d), as release 2.0 got
# 495 with BUFx8 leaves of about 40 sinks.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx12f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export CTS_MAX_SKEW_PS = 50
export CTS_MAX_SLEW_PS = 60
# Each memory clock gate pair, the lone gate and the ungated macro get a clock
# buffer of their own on the tree net, of the levels below, and of the cells
# below, that brings their macro clock pins nearest the registers' mean
# arrival. With the gates hung on the input nets of their nearest leaf buffers
# (run rte33a), the trajectory macros' pins came last and the core_clk skew
# was 66.6 ps at SS on the final layout; own drivers gave 40.7 ps (run rte33b).
export MACRO_CLOCK_DRIVERS = own
export MACRO_DRIVER_CELLS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MACRO_DRIVER_LEVELS = 0 1 2
# the two gates of a macro pair stand 3.2 um apart
export MACRO_DRIVER_GROUP_UM = 10

# timing repair at both corners
# Setup margin against the change from estimates to extraction; hold margin
# for the fast corner's SRAM inputs and the derates.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# final layout
# The flow's own: release 2.0 met every target without the ECO stage.
export FINAL_VARIANT = base
