# ECO repair on the routed design

set platform $::env(PLATFORM_DIR)

# libraries at both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_${tag}_nldm_2*.lib*] \
            [lmap macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} { string cat $platform/lib/NLDM/$macro.lib }]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/turaco_rte.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics, as sign-off reads them
# Fillers go first: removing them afterwards drops the parasitics.
remove_fillers
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 3

# cells and pins before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# the last violations
# Setup repair runs only where setup fails: on a routed design that meets it,
# a repair resized 4,669 cells on paths that met and sent 11,586 nets to the
# router. Hold is aimed 5 ps past zero, as the 8 ps uncertainty already stands
# in the SDC.
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup -setup_margin 0 -verbose }

# slew and load with extracted wires, under the part's margin
# Hold repair after global routing can hang a weak buffer on a long bus: on the
# derivative's first layout (run rte6a) three hold buffers on the trajectory
# macros' shared buses came 0.7 to 7.3 ps over the 320 ps slew limit at SS.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PERCENT) -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# wires of every net whose pins changed, moved or were resized
# Nets that the repair changed may have lost their wires already.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} { set touched 1 }
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr changed }
        continue
    }
    if {!$touched} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
}
utl::info FLW 220 "ECO: $changed nets to route again"

# routes for those nets, filler cells, supplies
global_route -end_incremental
if {$changed} {
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
check_placement
global_connect

# timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUTPUT)
