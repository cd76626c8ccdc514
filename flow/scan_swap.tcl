# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# The plain flops keep their names, clock, data and output; SE joins scan_en and
# SI stays open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { utl::error FLW 110 "$name has no scan twin" }
    set connections {}
    foreach pin {CLK D QN} { lappend connections $pin [[$inst findITerm $pin] getNet] }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 111 "swapped $swapped flops for scan flops"

# leftover plain flops
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        utl::error FLW 112 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# test enable of inferred clock gates
# Synthesis ties their SE low; scan shift needs every gate open. The memory
# clock gates (u_clock_gate in the RAM wrappers) keep theirs tied low: in shift
# their enables are 0 and the macros get no clock.
set opened 0
set kept_low 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_clock_gate.u_cell [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept_low
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tie ""
    foreach driver [$net getITerms] {
        if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} { set tie [$driver getInst] }
    }
    if {$tie eq ""} { utl::error FLW 113 "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low" }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr opened
}
utl::info FLW 114 "joined $opened inferred clock gates to scan_en"
utl::info FLW 115 "kept $kept_low memory clock gates off scan_en, test enable tied low"
