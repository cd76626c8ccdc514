# Turaco-RTE6 settings (N_SCAT = 6)

export DESIGN_NAME = turaco_rte6
export DESIGN_NICKNAME = turaco_rte6
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# outline
# 52% of the core holds the first synthesis's cells (65,279 cells, 9,624.9 um2)
# and the 14 macros (7,467.1 um2): 32,850 um2, near-square at 180.0 x 182.5 um,
# with the 2 um margin ring round it. 184.0 um of width holds eight M7 bands of
# the top, 33.4% of the tracks.
export DIE_AREA = 0 0 184.0 186.5
export CORE_AREA = 2 2 182.0 184.5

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
# Each combiner's registers stay in a region as wide as its DAC lane's pins,
# 5 um north of the lane region, filled to half. On the lane region (trial c1),
# the port buffers moved off the pins and lane 0's forwarded clock came to
# 426.1 ps at SS; 35 x 30 um regions (trial c2) were left nearly empty, with
# the registers on their edges.
export COMBINER_REGIONS = 1
export COMBINER_REGION_GAP_UM = 5
export COMBINER_REGION_DENSITY = 0.5
# Setup repair on the placement works on every failing endpoint.
export REPAIR_TNS_PERCENT = 100

# spare cells
# The core is 18% larger than turaco_rte's, so the grid cuts it in 8 each way
# (7 x 7 points, those clear of the macros) to keep 2.0's spare density.
export SPARE_GRID_DIVISIONS = 8

# clock trees
# BUFx12-class LVT cells for the tree, which came to 210 to 225 ps of mean
# insertion at SS and leaves the DAC lanes' forwarded clocks within 420 ps.
# The tree builder's bounds: skew held to 50 ps of the 80 ps limit, the rest left
# for routing; clock pin slew to 60 ps, sign-off's limit at the typical corner,
# met at the slow one. The make include of the tools turns them into options.
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx12f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export CTS_MAX_SKEW_PS = 50
export CTS_MAX_SLEW_PS = 60
# Each memory clock gate pair, the lone gate and the ungated macro get a clock
# buffer of their own on the tree net, of the levels below, and of the cells
# below, that brings their macro clock pins nearest the registers' mean
# arrival. With the gates hung straight on nets one level up (run rte6e), the
# gates' pins and wires made the registers below those nets up to 37 ps late:
# 76.0 ps of skew at SS on the final layout, 79.0 ps at the tree stage; own
# drivers gave 35.0 ps at the tree stage on the same tree (trial x2).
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
# The ECO stage on the routed layout fixes the last violations with extracted
# wires. The first layout (run rte6a) left three hold buffers on the trajectory
# macros' shared buses up to 7.3 ps over the 320 ps slew limit at SS; repair
# aims 5% under the limit.
export FINAL_VARIANT = eco
export ECO_SLEW_MARGIN_PERCENT = 5
