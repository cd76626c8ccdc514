# Lane test ECO, shift mode at FF

set platform $::env(PLATFORM_DIR)
source $::env(ECO_EDITS)
set ::env(CORNER) FF
source flow/read_corner.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc flow/turaco_rte_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(ECO_STATE)

# start cells locked as in the first session
edits_open
foreach inst [$block getInsts] {
    if {![dict exists $::eco_start_status [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    $inst setDoNotTouch 1
}

foreach step {scan_hold fill} {
    utl::info FLW 470 "ECO: step $step"
    source flow/eco/$step.tcl
}

extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(ECO_OUTPUT)
