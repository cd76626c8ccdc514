# Lane test ECO on the release 1.0 layout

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
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# timing of the start layout
report_worst_slack -max
report_worst_slack -min

# the start layout's fillers, so that those clear of every new cell come back
set ::eco_start_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} continue
    lappend ::eco_start_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# the session of incremental placement and routing opens before the edits
edits_open

foreach step {patch spares place scan clock repair route} {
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

# the start cells' placement status and the new scan nets, for the shift-mode session
set state [open $::env(ECO_STATE) w]
puts $state [list set ::eco_start_status $::eco_start_status]
puts $state [list set ::eco_scan_net_names [lmap net $::eco_scan_nets { $net getName }]]
puts $state [list set ::eco_start_fillers $::eco_start_fillers]
close $state
write_db $::env(ECO_OUTPUT)
