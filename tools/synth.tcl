# Turaco-RTE synthesis script for gatesyn
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner libraries, LVT and RVT
# The first file sets the units (ps, fF); the macros' Liberty (ns, pF) comes last.
set lib_dir $platform/lib/NLDM
foreach vt {L R} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# barred cells
# DFFHQx4 and DFFLQx4 have Q and no scan twin; every other flop swaps to SDFH or SDFL
# after the floorplan. No flop has an asynchronous set or reset, and there are no
# latches. The fractional-drive cells are barred by the platform for congestion.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# registers kept by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# Inferred gates use ICGx1, whose test enable the scan step connects to scan_en.
# At 8 bits a gate a first build had 918 gates for 7,000 bits; 16 bits halves the
# gated branches that the tree must balance.
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 16
set_thread_count $::env(NUM_CORES)

# design and constraints, from the project root
lassign $argv out_dir
set top $::env(TOP)
read_rtl -top $top {*}[lrange $argv 1 end]
read_sdc -read_dir /opt/signoff flow/turaco_rte.sdc
synthesize -effort high

file mkdir $out_dir
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
