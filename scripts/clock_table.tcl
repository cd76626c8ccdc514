# core_clk sink table: each sink's arrival and its branch of the tree

# inputs
foreach name {PLATFORM_DIR LEVEL ODB SDC CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock-table: missing setting $name"
        exit 1
    }
}
foreach name {ODB SDC} {
    if {![file readable $::env($name)]} {
        puts "clock-table: missing input $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { puts "clock-table: corner $corner is neither SS nor FF" ; exit 1 }
set tag "clock-table $corner:"
proc stop {message} {
    puts "$::tag cannot run: $message"
    exit 1
}
proc ps {seconds} { expr {$seconds * 1e12} }

# libraries of the corner, design, constraints, parasitics
set platform $::env(PLATFORM_DIR)
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_\[LRS\]*VT_${corner}_nldm_2*.lib*]
if {[llength $libraries] < 15} { stop "found [llength $libraries] $corner libraries" }
foreach lib [lsort $libraries] { read_liberty $lib }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
puts "$tag reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} { stop "$::env(ODB) holds [$block getName], not $::env(LEVEL)" }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# the flow's clock wire estimate at the tree stage (clock preparation step)
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch -glob $parasitics {
    placement { estimate_parasitics -placement }
    global_routing {
        # the routes of the stage are on the database; the estimate reads them
        estimate_parasitics -global_routing
    }
    *.spef {
        if {![file readable $parasitics]} { stop "no parasitics file $parasitics" }
        read_spef $parasitics
    }
    default { stop "parasitics $parasitics is none of placement, global_routing or a SPEF file" }
}
puts "$tag parasitics: $parasitics"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# latest arrival of the active edge at a pin, from core_clk's ideal edge
proc late_latency {pin transition} {
    set best ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator $transition max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set start [$path start_path]
            if {$start eq "NULL" || $start eq ""} continue
            if {[get_full_name [$start pin]] ne "core_clk"} continue
            set latency [ps [expr {[$path arrival] - [$start arrival]}]]
            if {$best eq "" || $latency > $best} { set best $latency }
        }
        $iterator finish
    }
    return $best
}

# driver of a net in the database, or {}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}
# clock input of a tree cell: the signal input that carries the clock
proc clock_input {inst} {
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL" && $clk ne ""} { return $clk }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *clk* [[$iterm getNet] getName]]} { return $iterm }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
    }
    return {}
}
# total wire of a net: routed length if it has wires, else its bounding box
proc net_wire_um {net} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { return [expr {double([$wire getLength]) / $::dbu}] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0.0 }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

# the chain of tree cells above a sink, leaf first: {inst master x y fanout wire_um input_late}
set chain_cache [dict create]
proc chain_of {net} {
    global chain_cache
    set name [$net getName]
    if {[dict exists $chain_cache $name]} { return [dict get $chain_cache $name] }
    set driver [net_driver $net]
    if {$driver eq {}} {
        dict set chain_cache $name {}
        return {}
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set input [clock_input $inst]
    set above {}
    set input_late ""
    if {$input ne {}} {
        set above [chain_of [$input getNet]]
        set pin [get_pins -quiet [$inst getName]/[[$input getMTerm] getName]]
        if {[llength $pin]} { set input_late [late_latency $pin rise] }
    }
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set entry [list [$inst getName] [[$inst getMaster] getName] [format %.1f [expr {double($x) / $::dbu}]] \
        [format %.1f [expr {double($y) / $::dbu}]] $fanout [format %.1f [net_wire_um $net]] \
        [expr {$input_late eq "" ? "-" : [format %.1f $input_late]}]]
    set chain [linsert $above 0 $entry]
    dict set chain_cache $name $chain
    return $chain
}

# sinks: flop clock pins, macro clock pins, gated macro clock pins
set gates [get_cells -quiet -hierarchical *u_clock_gate.u_cell]
if {[llength $gates] != 13} { stop "found [llength $gates] memory clock gates, not 13" }
set sinks [get_pins -quiet -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"]
if {[llength $sinks] < 1000} { stop "core_clk reaches [llength $sinks] sinks" }
set output [open $::env(OUT) w]
puts $output "# kind\tpin\tlate_ps\tchain (leaf first: inst master x y fanout wire_um input_late_ps)"
set count 0
set missing 0
set listed [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[string match SDFL* $cell] || [string match DFFL* $cell] ? "fall" : "rise"}]
    set late [late_latency $pin $edge]
    if {$late eq ""} { incr missing ; continue }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} { stop "no database pin $name" }
    set kind [expr {[string match fake* $cell] ? "macro" : "flop"}]
    set chain [chain_of [$iterm getNet]]
    if {[string match *u_clock_gate.u_cell [lindex $chain 0 0]]} { set kind gated }
    puts $output [format "%s\t%s\t%.1f\t%s" $kind $name $late [join [lmap entry $chain { join $entry , }] " "]]
    dict set listed $name 1
    incr count
}
# macro clock pins that the register search leaves out (write clocks)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $listed [string map {\\ {}} $name]]} continue
        if {[$iterm getNet] eq "NULL"} { stop "macro clock pin $name is not connected" }
        set late [late_latency [get_pins $name] rise]
        if {$late eq ""} { stop "macro clock pin $name has no core_clk arrival" }
        set name [get_full_name [get_pins $name]]
        set chain [chain_of [$iterm getNet]]
        set kind [expr {[string match *u_clock_gate.u_cell [lindex $chain 0 0]] ? "gated" : "macro"}]
        puts $output [format "%s\t%s\t%.1f\t%s" $kind $name $late [join [lmap entry $chain { join $entry , }] " "]]
        incr count
    }
}
close $output
if {$missing} { stop "$missing sinks have no core_clk arrival" }
puts "$tag $count sinks written to $::env(OUT)"
