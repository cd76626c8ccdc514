# Placed timing at the slow corner, functional mode

set platform $::env(PLATFORM_DIR)
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_SS_nldm_*.lib*] \
        [lmap macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} { string cat $platform/lib/NLDM/$macro.lib }]] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc flow/turaco_rte.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1

# legality and supply
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
