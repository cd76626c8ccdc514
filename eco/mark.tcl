# Marked lane test pattern: metal-only patch on the release 1.1 spare cells

# Every cell below is a spare cell of release 1.1 (spare_<group>_<name>), taken
# off its tie net; pins of the 1.1 layout are named by start:INST/PIN. No cell is
# added, removed, moved or resized. Register outputs are QN.

proc bracket {name} { string map {[ \\[ ] \\]} $name }

# csr: mark register (LANE_TEST bit 3), group 19 beside the LANE_TEST registers
# next = reset ? 0 : (write ? wdata[3] : mark); the OAI22 gives the mux from QN pins
set write_data3 [bracket {u_reg_port.acc_wdata[3]$_DFFE_PP_}]
spare_cell 19 oai22 [list A1 start:eco_csr_write_n/Y A2 start:$write_data3/QN \
    B1 start:eco_csr_write/Y B2 start:spare_19_flop/QN Y new:mark_mux]
spare_cell 19 inverter0 [list A new:mark_mux Y new:mark_mux_n]
spare_cell 19 nor0 [list A new:mark_mux_n B start:eco_csr_lane_next0/B Y new:mark_next]
spare_cell 19 flop [list D new:mark_next]

# csr read data, group 41 beside the read-data registers
# bit 3: LANE_TEST read returns mark
spare_cell 41 nor0 [list A start:[bracket {u_csr.lane_test_selected$_DFFE_PP_}]/QN B start:spare_19_flop/QN Y new:mark_selected]
spare_cell 41 ao22_0 [list A1 start:eco_csr_id_read/A A2 new:mark_selected B1 start:eco_csr_rdata3/Y B2 start:eco_csr_rdata3/Y Y new:rdata3]
spare_rewire [bracket {u_csr.acc_rdata[3]$_SDFFE_PP0P_}] D new:rdata3
# bit 0: ID 0x52544503, a 1 where 1.1 read 0
spare_cell 41 ao22_1 [list A1 start:eco_csr_id_read/Y A2 start:eco_csr_id_read/Y B1 start:eco_csr_rdata0/Y B2 start:eco_csr_rdata0/Y Y new:rdata0]
spare_rewire [bracket {u_csr.acc_rdata[0]$_SDFFE_PP0P_}] D new:rdata0

# mark to the lanes: a one-cycle path of some 200 um from the csr to the south
# edge, in QN polarity, through spare buffers on the way
spare_cell 32 buffer0 [list A start:spare_19_flop/QN Y new:mark_qn_centre]
spare_cell 22 buffer0 [list A new:mark_qn_centre Y new:mark_qn_west]
set mark_qn {mark_qn_west mark_qn_west mark_qn_centre}

# lanes: groups by each lane's select and parity
set lane_group {1 7 14}
for {set lane 0} {$lane < 3} {incr lane} {
    set group [lindex $lane_group $lane]
    set cell eco_lane$lane
    # mark state through the parity select: mark in odd cycles, else the state
    spare_cell $group oai22 [list A1 start:${cell}_select/A1 A2 new:[lindex $mark_qn $lane] \
        B1 start:${cell}_select/B1 B2 start:spare_${group}_flop/QN Y new:lane${lane}_mark_select]
    spare_cell $group inverter0 [list A new:lane${lane}_mark_select Y new:lane${lane}_mark_select_n]
    spare_cell $group nor0 [list A new:lane${lane}_mark_select_n B start:${cell}_active/B Y new:lane${lane}_mark_next]
    spare_cell $group flop [list D new:lane${lane}_mark_next]
    # marked ones: odd-cycle ones where the marked code clears a bit of 0x333
    spare_cell $group ao22_0 [list A1 new:lane${lane}_mark_select A2 start:${cell}_ones_odd/Y \
        B1 new:lane${lane}_mark_select_n B2 start:${cell}_ones_even/Y Y new:lane${lane}_ones_marked]
    # I bit 0 (0x332) and Q bit 1 (0x331): only the AO21s' B pins move
    spare_rewire ${cell}_i0 B new:lane${lane}_ones_marked
    spare_rewire ${cell}_q1 B new:lane${lane}_ones_marked
}
