# Marked lane test ECO on the release 1.1 layout, in metal only

set platform $::env(PLATFORM_DIR)
source $::env(ECO_EDITS)

# libraries at both corners: SS for setup, FF for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_${tag}_nldm_2*.lib*] \
            [lmap macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} { string cat $platform/lib/NLDM/$macro.lib }]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc flow/turaco_rte.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# the six lane flops whose AO21 B pins move: I bit 0 and Q bit 1 of each lane
set lane_ends {}
foreach lane {0 1 2} {
    lappend lane_ends [get_pins "g_dac\\\[$lane\\\].u_dac_lane.dac_i\\\[0\\\]\$_SDFF_PP0_/D"] \
        [get_pins "g_dac\\\[$lane\\\].u_dac_lane.dac_q\\\[1\\\]\$_SDFF_PP0_/D"]
}

# timing of the start layout, extracted
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
utl::info FLW 507 "ECO: changed lane flops before the change, SS setup and FF hold"
report_checks -path_delay max -to $lane_ends -group_path_count 10 -format end -corner slow
report_checks -path_delay min -to $lane_ends -group_path_count 10 -format end -corner fast

# the start layout's fillers and decaps, which come back after routing
set ::eco_start_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} continue
    lappend ::eco_start_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# the session of incremental routing opens before the edits
edits_open

foreach step {spare_patch lock metal_route unlock refill} {
    utl::info FLW 470 "ECO: step $step"
    source flow/eco/$step.tcl
}

# timing after the ECO, extracted
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
# the changed lane flops and mark registers, SS setup and FF hold
utl::info FLW 508 "ECO: changed lane flops and mark registers after the change, SS setup and FF hold"
set ends $lane_ends
foreach group {19 1 7 14} { lappend ends [get_pins spare_${group}_flop/D] }
report_checks -path_delay max -to $ends -group_path_count 10 -format end -corner slow
report_checks -path_delay min -to $ends -group_path_count 10 -format end -corner fast
report_checks -path_delay max -to [get_pins spare_1_flop/D] -corner slow
write_db $::env(ECO_OUTPUT)
