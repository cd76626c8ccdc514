# Clock tree report at one corner

set platform $::env(PLATFORM_DIR)
set corner [dict get {slow SS fast FF} $::env(CORNER)]
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_\[LR\]VT_${corner}_nldm_2*.lib*] \
        [lmap macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} { string cat $platform/lib/NLDM/$macro.lib }]] {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/turaco_rte.sdc
source $platform/setRC.tcl
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $::env(PARASITICS) }
}

# Return the mid-point of early and late arrival at a pin for one clock edge
# and transition, less the edge's time: {clock ^|v} and r|f.
proc arrival {pin clock edge transition} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head [format {(%s %s) } $clock $edge]
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        if {![regexp "$transition (\[-0-9.]+):(\[-0-9.]+)" $line -> early late]} { return "" }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        return [expr {($early + $late) / 2 - $edge_time}]
    }
    return ""
}

# Return the scan flops that start the paths to a port.
proc port_flops {port} {
    set flops {}
    foreach pin [get_fanin -to $port -levels 8] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} { lappend flops $cell }
    }
    return $flops
}

proc summary {values} {
    set values [lsort -real $values]
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]
}

# register latencies per clock, rising and falling flops, macros apart
set latency [dict create]
foreach clock {core_clk adc_fclk reg_clk} {
    set flops {}
    set macros {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set cell [get_cells -of_objects $pin]
        set name [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match ICG* $name]} continue
        set edge [expr {[string match SDFL* $name] ? "v" : "^"}]
        set time [arrival $pin $clock $edge [expr {$edge eq "^" ? "r" : "f"}]]
        if {$time eq ""} continue
        if {[string match fake* $name]} { lappend macros $time } else {
            lappend flops $time
            dict set latency [get_full_name $pin] $time
        }
    }
    lassign [summary $flops] count mean low high
    set ::clock_mean($clock) $mean
    puts [format "clock %s %s: %d flops, insertion mean %.1f min %.1f max %.1f, skew %.1f ps" \
        $clock $corner $count $mean $low $high [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [summary $macros] count mean low high
        puts [format "clock %s %s: %d macro clock pins, %.1f to %.1f ps" $clock $corner $count $low $high]
    }
}

# DAC lanes: data and divider flops, forwarded clock at its pin
set pins {}
foreach lane {0 1 2} {
    set data {}
    foreach port [get_ports "dac${lane}_i* dac${lane}_q*"] {
        foreach flop [port_flops $port] {
            lappend data [dict get $latency [get_full_name [get_pins -of_objects $flop -filter "is_clock"]]]
        }
    }
    lassign [summary $data] count mean low high
    set divider [get_pins -of_objects [port_flops [get_ports "dac_fclk\[$lane\]"]] -filter "is_clock"]
    set divider_time [dict get $latency [get_full_name $divider]]
    set rise [arrival [get_ports "dac_fclk\[$lane\]"] dac_fclk$lane ^ r]
    set fall [arrival [get_ports "dac_fclk\[$lane\]"] dac_fclk$lane v f]
    lappend pins $rise $fall
    puts [format "lane dac%d %s: %d data flops %.1f to %.1f ps (mean %+.1f from core_clk's), divider %.1f ps, dac_fclk insertion rise %.1f fall %.1f ps" \
        $lane $corner $count $low $high [expr {$mean - $::clock_mean(core_clk)}] $divider_time $rise $fall]
}
lassign [summary $pins] count mean low high
puts [format "lane dac %s: forwarded clocks %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]

# ADC lane: data minus clock delay from the pins to each capture flop
set differences {}
foreach port [get_ports {adc_i[*] adc_q[*]}] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {![string match */D [get_full_name $pin]]} continue
        set flop [get_cells -of_objects $pin]
        set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
        set clock_delay [dict get $latency [get_full_name $clock_pin]]
        # data launched on the rising edge, whichever edge captures it
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        regexp {\(adc_fclk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            set data_delay [expr {(($early - 260.0) + ($late - 541.282)) / 2}]
            lappend differences [expr {$data_delay - $clock_delay}]
        }
        dict set capture [get_full_name $clock_pin] $clock_delay
    }
}
lassign [summary $differences] count mean low high
puts [format "lane adc %s: data minus clock delay %+.1f to %+.1f ps over 32 bits" $corner $low $high]
lassign [summary [dict values $capture]] count mean low high
puts [format "lane adc %s: %d capture flops %.1f to %.1f ps, %+.1f to %+.1f from adc_fclk's mean" $corner $count $low $high \
    [expr {$low - $::clock_mean(adc_fclk)}] [expr {$high - $::clock_mean(adc_fclk)}]]

# timing at this corner
report_worst_slack -max
report_worst_slack -min
report_tns
