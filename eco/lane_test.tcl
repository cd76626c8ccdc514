# Lane test pattern: netlist patch on the release 1.0 layout

# Each changed register keeps its release 1.0 next-state logic, and a select in
# front of its D pin adds the new terms. Leaves are registers of the start
# layout, found by name, since the two flat syntheses share no gate names.
# Register outputs are QN, so a register's value is taken through an inverter.

proc bracket {name} { string map {[ \\[ ] \\]} $name }
proc qn {register} { return "start:[bracket $register]/QN" }
proc d {register} { return "start:[bracket $register]/D" }

# csr and register port registers
set state0 {u_csr.state[0]$_SDFFE_PP0P_}
set state1 {u_csr.state[1]$_SDFFE_PP0P_}
set request {u_reg_port.acc_req$_SDFF_PP0_}
set write_flag {u_reg_port.acc_we$_DFFE_PP_}
set unmapped_flag {u_csr.sticky[3]$_SDFF_PP0_}
proc address {bit} { return "u_reg_port.acc_addr\[$bit\]\$_DFFE_PP_" }
proc write_data {bit} { return "u_reg_port.acc_wdata\[$bit\]\$_DFFE_PP_" }
proc target {bit} { return "u_csr.target\[$bit\]\$_DFFE_PP_" }
proc index {bit} { return "u_csr.index\[$bit\]\$_DFFE_PP_" }
proc read_data {bit} { return "u_csr.acc_rdata\[$bit\]\$_SDFFE_PP0P_" }
proc lane_test {bit} { return "u_csr.lane_test\[$bit\]\$_SDFFE_PP0P_" }
set selected {u_csr.lane_test_selected$_DFFE_PP_}

# execute: state EXECUTE (1) of IDLE 0, EXECUTE 1, WAIT 2
patch_cell eco_csr_state1 INVx1_ASAP7_75t_L [list A [qn $state1] Y new:state1]
patch_cell eco_csr_execute NOR2x1_ASAP7_75t_L [list A [qn $state0] B new:state1 Y new:execute]
patch_cell eco_csr_execute_n INVx1_ASAP7_75t_L [list A new:execute Y new:execute_n]
patch_cell eco_csr_we INVx1_ASAP7_75t_L [list A [qn $write_flag] Y new:we]

# read performed: execute, no write, out of reset
patch_cell eco_csr_read NOR3x1_ASAP7_75t_L [list A new:execute_n B new:we C reset Y new:read]

# LANE_TEST selected: address 0x0006, taken with the request
patch_cell eco_csr_address1 INVx1_ASAP7_75t_L [list A [qn [address 1]] Y new:address1]
patch_cell eco_csr_address2 INVx1_ASAP7_75t_L [list A [qn [address 2]] Y new:address2]
patch_cell eco_csr_zero0 AND4x1_ASAP7_75t_L [list A [qn [address 0]] B [qn [address 3]] C [qn [address 4]] D [qn [address 5]] Y new:zero0]
patch_cell eco_csr_zero1 AND4x1_ASAP7_75t_L [list A [qn [address 6]] B [qn [address 7]] C [qn [address 8]] D [qn [address 9]] Y new:zero1]
patch_cell eco_csr_zero2 AND4x1_ASAP7_75t_L [list A [qn [address 10]] B [qn [address 11]] C [qn [address 12]] D [qn [address 13]] Y new:zero2]
patch_cell eco_csr_zero3 AND4x1_ASAP7_75t_L [list A [qn [address 14]] B [qn [address 15]] C new:address1 D new:address2 Y new:zero3]
patch_cell eco_csr_address6 AND4x1_ASAP7_75t_L [list A new:zero0 B new:zero1 C new:zero2 D new:zero3 Y new:address6]
patch_cell eco_csr_request INVx1_ASAP7_75t_L [list A [qn $request] Y new:request]
patch_cell eco_csr_selected_q INVx1_ASAP7_75t_L [list A new:selected_qn Y new:selected]
patch_cell eco_csr_selected_next AO22x1_ASAP7_75t_L [list A1 new:request A2 new:address6 B1 [qn $request] B2 new:selected Y new:selected_next]
patch_flop [bracket $selected] [list D new:selected_next QN new:selected_qn]

# LANE_TEST register: written when selected, cleared by the core reset
patch_cell eco_csr_write AND3x1_ASAP7_75t_L [list A new:execute B new:we C new:selected Y new:lane_write]
patch_cell eco_csr_write_n INVx1_ASAP7_75t_L [list A new:lane_write Y new:lane_write_n]
for {set bit 0} {$bit < 3} {incr bit} {
    patch_cell eco_csr_wdata$bit INVx1_ASAP7_75t_L [list A [qn [write_data $bit]] Y new:wdata$bit]
    patch_cell eco_csr_lane$bit INVx1_ASAP7_75t_L [list A new:lane_qn$bit Y new:lane$bit]
    patch_cell eco_csr_lane_mux$bit AOI22x1_ASAP7_75t_L [list A1 new:lane_write A2 new:wdata$bit B1 new:lane_write_n B2 new:lane$bit Y new:lane_mux_n$bit]
    patch_cell eco_csr_lane_next$bit NOR2x1_ASAP7_75t_L [list A new:lane_mux_n$bit B reset Y new:lane_next$bit]
    patch_flop [bracket [lane_test $bit]] [list D new:lane_next$bit QN new:lane_qn$bit]
}

# target codes: ID 0, SAT_COUNT 6, START 7, UNMAPPED 11
foreach bit {0 1 3} {
    patch_cell eco_csr_target$bit INVx1_ASAP7_75t_L [list A [qn [target $bit]] Y new:target$bit]
}
patch_cell eco_csr_target_id AND4x1_ASAP7_75t_L [list A [qn [target 0]] B [qn [target 1]] C [qn [target 2]] D [qn [target 3]] Y new:target_id]
patch_cell eco_csr_target_unmapped AND4x1_ASAP7_75t_L [list A new:target0 B new:target1 C [qn [target 2]] D new:target3 Y new:target_unmapped]

# unmapped flag: an access to LANE_TEST no longer sets it
patch_cell eco_csr_lane_access AND3x1_ASAP7_75t_L [list A new:selected B new:execute C new:target_unmapped Y new:lane_access]
patch_cell eco_csr_lane_access_n INVx1_ASAP7_75t_L [list A new:lane_access Y new:lane_access_n]
patch_cell eco_csr_keep NOR2x1_ASAP7_75t_L [list A new:lane_access_n B reset Y new:keep]
patch_cell eco_csr_keep_n INVx1_ASAP7_75t_L [list A new:keep Y new:keep_n]
patch_cell eco_csr_flag INVx1_ASAP7_75t_L [list A [qn $unmapped_flag] Y new:flag]
patch_cell eco_csr_flag_next AO22x1_ASAP7_75t_L [list A1 new:keep A2 new:flag B1 new:keep_n B2 [d $unmapped_flag] Y new:flag_next]
patch_drive [bracket $unmapped_flag] D new:flag_next

# read data: ID 0x52544502, LANE_TEST in bits 2:0, and 0 from SAT_COUNT index 3
# and START indexes 4 to 7, which have no counter or scatterer
patch_cell eco_csr_id_read AND2x2_ASAP7_75t_L [list A new:read B new:target_id Y new:id_read]
for {set bit 0} {$bit < 3} {incr bit} {
    patch_cell eco_csr_lane_read$bit AND3x1_ASAP7_75t_L [list A new:read B new:selected C new:lane$bit Y new:lane_read$bit]
    patch_cell eco_csr_index$bit INVx1_ASAP7_75t_L [list A [qn [index $bit]] Y new:index$bit]
}
patch_cell eco_csr_target2 INVx1_ASAP7_75t_L [list A [qn [target 2]] Y new:target2]
patch_cell eco_csr_target_sat AND4x1_ASAP7_75t_L [list A [qn [target 0]] B new:target1 C new:target2 D [qn [target 3]] Y new:target_sat]
patch_cell eco_csr_target_start AND4x1_ASAP7_75t_L [list A new:target0 B new:target1 C new:target2 D [qn [target 3]] Y new:target_start]
patch_cell eco_csr_sat_none AND4x1_ASAP7_75t_L [list A new:read B new:target_sat C new:index0 D new:index1 Y new:sat_none]
patch_cell eco_csr_start_none AND3x1_ASAP7_75t_L [list A new:read B new:target_start C new:index2 Y new:start_none]
patch_cell eco_csr_sat_none_n INVx1_ASAP7_75t_L [list A new:sat_none Y new:sat_none_n]
patch_cell eco_csr_none_n NOR2x1_ASAP7_75t_L [list A new:sat_none B new:start_none Y new:none_n]
patch_cell eco_csr_none_id_n NOR3x1_ASAP7_75t_L [list A new:sat_none B new:start_none C new:id_read Y new:none_id_n]
patch_cell eco_csr_one1 OR2x2_ASAP7_75t_L [list A new:id_read B new:lane_read1 Y new:one1]
patch_cell eco_csr_rdata0 AO21x1_ASAP7_75t_L [list A1 [d [read_data 0]] A2 new:none_id_n B new:lane_read0 Y new:rdata0]
patch_cell eco_csr_rdata1 AO21x1_ASAP7_75t_L [list A1 [d [read_data 1]] A2 new:none_n B new:one1 Y new:rdata1]
patch_cell eco_csr_rdata2 AO21x1_ASAP7_75t_L [list A1 [d [read_data 2]] A2 new:none_n B new:lane_read2 Y new:rdata2]
for {set bit 3} {$bit < 16} {incr bit} {
    set mask [expr {$bit < 10 ? "none_n" : "sat_none_n"}]
    patch_cell eco_csr_rdata$bit AND2x2_ASAP7_75t_L [list A [d [read_data $bit]] B new:$mask Y new:rdata$bit]
}
for {set bit 0} {$bit < 16} {incr bit} {
    patch_drive [bracket [read_data $bit]] D new:rdata$bit
}

# DAC lanes: pattern on even-cycle boundaries, 0x333 on even cycles, 0x0CC on odd
set even_pattern 0x333
for {set lane 0} {$lane < 3} {incr lane} {
    set prefix "g_dac\[$lane\].u_dac_lane"
    set cell eco_lane${lane}

    # A lane's select and parity stand by its data flops.
    patch_near "${cell}_" [bracket "$prefix.dac_"]
    patch_near [bracket "$prefix.phase"] [bracket "$prefix.dac_"]
    patch_near [bracket "$prefix.pattern_on"] [bracket "$prefix.dac_"]

    # cycle parity
    patch_cell ${cell}_phase INVx1_ASAP7_75t_L [list A new:lane${lane}_phase_qn Y new:lane${lane}_phase]
    patch_cell ${cell}_phase_next NOR2x1_ASAP7_75t_L [list A new:lane${lane}_phase B reset Y new:lane${lane}_phase_next]
    patch_flop [bracket "$prefix.phase\$_SDFF_PP0_"] [list D new:lane${lane}_phase_next QN new:lane${lane}_phase_qn]

    # select: the test enable in odd cycles, else the pattern state
    patch_cell ${cell}_select OAI22x1_ASAP7_75t_L [list A1 new:lane${lane}_phase_qn A2 new:lane_qn$lane \
        B1 new:lane${lane}_phase B2 new:lane${lane}_on_qn Y new:lane${lane}_select]
    patch_cell ${cell}_select_n INVx1_ASAP7_75t_L [list A new:lane${lane}_select Y new:lane${lane}_select_n]
    patch_cell ${cell}_active NOR2x1_ASAP7_75t_L [list A new:lane${lane}_select_n B reset Y new:lane${lane}_active]
    patch_cell ${cell}_active_n INVx1_ASAP7_75t_L [list A new:lane${lane}_active Y new:lane${lane}_active_n]
    patch_flop [bracket "$prefix.pattern_on\$_SDFF_PP0_"] [list D new:lane${lane}_active QN new:lane${lane}_on_qn]

    # pattern bits: 1 in even cycles where the even code has a 1, in odd cycles elsewhere
    patch_cell ${cell}_ones_even NOR2x1_ASAP7_75t_L [list A new:lane${lane}_active_n B new:lane${lane}_phase_qn Y new:lane${lane}_ones_even]
    patch_cell ${cell}_ones_odd NOR2x1_ASAP7_75t_L [list A new:lane${lane}_active_n B new:lane${lane}_phase Y new:lane${lane}_ones_odd]

    # data flops: the echo word while inactive
    foreach part {i q} {
        for {set bit 0} {$bit < 10} {incr bit} {
            set flop [bracket "$prefix.dac_$part\[$bit\]\$_SDFF_PP0_"]
            set ones [expr {(($even_pattern >> $bit) & 1) ? "ones_even" : "ones_odd"}]
            patch_cell ${cell}_${part}$bit AO21x1_ASAP7_75t_L [list A1 "start:$flop/D" A2 new:lane${lane}_active_n \
                B new:lane${lane}_$ones Y new:lane${lane}_${part}$bit]
            patch_drive $flop D new:lane${lane}_${part}$bit
        }
    }
}
