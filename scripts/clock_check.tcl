# Clock tree and converter lane check

# inputs
foreach name {PLATFORM_DIR LEVEL ODB SDC CORNER MODE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock-check: missing setting $name"
        exit 1
    }
}
foreach name {ODB SDC} {
    if {![file readable $::env($name)]} {
        puts "clock-check: missing input $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} { puts "clock-check: corner $corner is neither SS nor FF" ; exit 1 }
if {$mode ni {func shift}} { puts "clock-check: mode $mode is neither func nor shift" ; exit 1 }
set tag "clock-check $corner $mode:"
set failures 0
set checks 0

proc stop {message} {
    puts "$::tag cannot run: $message"
    exit 1
}

# Print one figure against its limit and count a miss.
proc judge {name figure limit passed} {
    incr ::checks
    if {!$passed} { incr ::failures }
    puts [format "%s %-30s %-28s limit %-18s %s" $::tag $name $figure $limit [expr {$passed ? "pass" : "FAIL"}]]
}

proc ps {seconds} { expr {$seconds * 1e12} }

# libraries of the corner: every Vt that the layout may hold
set platform $::env(PLATFORM_DIR)
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_\[LRS\]*VT_${corner}_nldm_2*.lib*]
if {[llength $libraries] < 15} { stop "found [llength $libraries] $corner libraries" }
foreach lib [lsort $libraries] { read_liberty $lib }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# design, constraints, parasitics
puts "$tag reading $::env(ODB)"
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
if {$design ne $::env(LEVEL)} { stop "$::env(ODB) holds design $design, not the level $::env(LEVEL)" }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} { stop "no parasitics file $::env(SPEF)" }
    puts "$tag parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "$tag parasitics estimated from the placement"
    estimate_parasitics -placement
}

set core [get_clocks -quiet core_clk]
if {[llength $core] != 1} { stop "no clock core_clk in $::env(SDC)" }
set core_period [get_property $core period]
set output [open $::env(OUT) w]
puts $output "# corner mode kind name figures"

# Latency of the active edge at a clock pin from the ideal edge of its
# clock at the port; returns {latency port edge} or {}.
proc pin_latency {pin transition min_max} {
    set best {}
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator $transition $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set start [$path start_path]
            if {$start eq "NULL" || $start eq ""} continue
            set latency [ps [expr {[$path arrival] - [$start arrival]}]]
            set port [get_full_name [$start pin]]
            if {![llength $best] || ($min_max eq "max" && $latency > [lindex $best 0])
                || ($min_max eq "min" && $latency < [lindex $best 0])} {
                set best [list $latency $port [ps [$start arrival]]]
            }
        }
        $iterator finish
    }
    return $best
}

# Active transition at a sink's clock pin.
proc active_edge {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match SDFL* $cell] || [string match DFFL* $cell] ? "fall" : "rise"}
}

# macro clock pins behind the memory clock gates
# In shift every gate's enable is 0 (scan_en = 1 by case analysis), so these
# pins carry no clock there, as the gates are meant to do.
set gates [get_cells -quiet -hierarchical *u_clock_gate.u_cell]
if {[llength $gates] != 13} { stop "found [llength $gates] memory clock gates, not 13" }
set gated_names [dict create]
foreach gate $gates {
    set gate_output [get_pins -of_objects $gate -filter "name == GCLK"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $gate_output]] {
        if {[get_property $pin direction] eq "input"} { dict set gated_names [get_full_name $pin] 1 }
    }
}

# core_clk sinks: flop and macro clock pins
puts "$tag core_clk sinks"
set sinks [get_pins -quiet -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"]
if {[llength $sinks] < 1000} { stop "core_clk reaches [llength $sinks] sinks" }
set late {}
set early {}
set strays 0
set gated_in_shift 0
foreach pin $sinks {
    if {$mode eq "shift" && [dict exists $gated_names [get_full_name $pin]]} {
        incr gated_in_shift
        continue
    }
    set edge [active_edge $pin]
    set latest [pin_latency $pin $edge max]
    set earliest [pin_latency $pin $edge min]
    if {![llength $latest] || [lindex $latest 1] ne "core_clk"} { incr strays ; continue }
    lappend late [list [lindex $latest 0] [get_full_name $pin]]
    lappend early [lindex $earliest 0]
}
judge core_clk_sinks_timed "[llength $late] of [expr {[llength $sinks] - $gated_in_shift}]" "all" [expr {$strays == 0}]
set late [lsort -real -index 0 $late]
set insertion [lindex $late end 0]
set skew [expr {$insertion - [lindex $late 0 0]}]
judge core_clk_insertion_ps [format "%.1f" $insertion] "<= 350" [expr {$insertion <= 350}]
judge core_clk_skew_ps [format "%.1f" $skew] "<= 80" [expr {$skew <= 80}]
puts [format "%s core_clk latest sink %s, earliest %s" $tag [lindex $late end 1] [lindex $late 0 1]]
puts [format "%s core_clk early latencies %.1f to %.1f ps (not judged)" $tag \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# memory clock gates and the macro clock pins that they drive
# Each gated pin is a core_clk sink above; here its arrival through the gate and
# its slew are listed, and the slew is held to the macros' Liberty limit.
puts "$tag memory clock gates"
set macro_slew_limit 227.0
set gated_pins 0
set worst_gated_slew 0.0
set worst_gated_pin ""
set unclocked 0
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set gate_output [get_pins -of_objects $gate -filter "name == GCLK"]
    set gate_arrival [pin_latency $gate_clock rise max]
    set macro_pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $gate_output]] {
        if {[get_property $pin direction] ne "input"} continue
        lappend macro_pins $pin
    }
    if {![llength $macro_pins]} { stop "[get_full_name $gate] drives no pin" }
    foreach pin $macro_pins {
        incr gated_pins
        set latest [pin_latency $pin rise max]
        set earliest [pin_latency $pin rise min]
        if {![llength $latest] || [lindex $latest 1] ne "core_clk" || ![llength $gate_arrival]} {
            incr unclocked
            if {$mode eq "func"} { puts "$tag gated pin [get_full_name $pin] has no core_clk arrival" }
            continue
        }
        if {$mode eq "shift"} { puts "$tag gated pin [get_full_name $pin] is clocked in shift" }
        set slew [ps [tcl::mathfunc::max [$pin slew rise max] [$pin slew fall max]]]
        if {$slew > $worst_gated_slew} {
            set worst_gated_slew $slew
            set worst_gated_pin [get_full_name $pin]
        }
        puts [format "%s gated %-62s gate CLK %.1f ps, pin late %.1f early %.1f ps, slew %.1f ps" $tag \
            [get_full_name $pin] [lindex $gate_arrival 0] [lindex $latest 0] [lindex $earliest 0] $slew]
        puts $output [format "%s %s gated %s gate_clock=%.1f late=%.1f early=%.1f slew=%.1f" $corner $mode [get_full_name $pin] \
            [lindex $gate_arrival 0] [lindex $latest 0] [lindex $earliest 0] $slew]
    }
}
if {$mode eq "func"} {
    judge gated_macro_pins_timed "[expr {$gated_pins - $unclocked}] of $gated_pins" "all 15" [expr {$unclocked == 0 && $gated_pins == 15}]
    judge gated_macro_pin_slew_ps [format "%.1f" $worst_gated_slew] "<= $macro_slew_limit" [expr {$worst_gated_slew <= $macro_slew_limit}]
    puts "$tag worst gated pin slew at $worst_gated_pin"
} else {
    judge gated_macro_pins_unclocked "$unclocked of $gated_pins" "all 15" [expr {$unclocked == 15 && $gated_pins == 15}]
}
puts $output [format "%s %s core_clk latency late_min=%.2f late_max=%.2f early_min=%.2f early_max=%.2f sinks=%d" \
    $corner $mode [lindex $late 0 0] $insertion [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]]

# Data delay from the input pin and clock delay from the clock pin of a
# capture path end: {data clock}.
proc data_point {path_end} {
    set points [get_property $path_end points]
    set data [ps [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]]
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} { return {} }
    set start [$clock_path start_path]
    set clock [ps [expr {[$clock_path arrival] - [$start arrival]}]]
    list $data $clock
}

# Switching time of an output after the clock edge that launched it. The
# points of a path count from the start of the launching cycle; the time must lie
# between the launching flop's clock latency and half a period after it.
proc switch_time {path_end} {
    global core_period
    set points [get_property $path_end points]
    set launch [get_pins -quiet [get_full_name [[lindex $points 0] pin]]]
    if {![llength $launch]} { return {} }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $launch] -filter "is_register_clock"]
    set latency [pin_latency $clock_pin [active_edge $clock_pin] [$path_end min_max]]
    if {![llength $latency]} { return {} }
    lassign $latency delay port edge
    set time [expr {[ps [[lindex $points end] arrival]] - $edge}]
    set after [expr {$time - $delay}]
    if {$after <= 0 || $after >= $core_period / 2} {
        stop [format "output %s switches %.1f ps after its flop's clock" [get_full_name [[lindex $points end] pin]] $after]
    }
    return $time
}

# ADC lane: data delay minus clock delay at each capture flop
puts "$tag ADC lane"
set worst_adc 0.0
set adc_points 0
foreach port [get_ports {adc_i[*] adc_q[*]}] {
    set name [get_full_name $port]
    set endpoints {}
    foreach min_max {max min} {
        foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 8 -endpoint_path_count 2] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {$endpoint ni $endpoints} { lappend endpoints $endpoint }
            lassign [data_point $path_end] data clock
            if {$data eq ""} continue
            set difference [expr {$data - $clock}]
            if {abs($difference) > abs($worst_adc)} { set worst_adc $difference }
            incr adc_points
            puts $output [format "%s %s adc %s %s endpoint=%s data=%.2f clock=%.2f difference=%.2f" \
                $corner $mode $name $min_max $endpoint $data $clock $difference]
        }
    }
    # one capture flop on each adc_fclk edge
    if {[llength $endpoints] != 2} { stop "$name reaches [llength $endpoints] capture flops, not 2" }
}
if {$adc_points < 64} { stop "ADC lane gave $adc_points capture paths, 64 expected at least" }
judge adc_data_minus_clock_ps [format "%+.1f worst of %d" $worst_adc $adc_points] "within +-100" [expr {abs($worst_adc) <= 100}]

# forwarded clocks: core_clk pin to dac_fclk pin
# In the functional mode each is a generated clock on its port, so its insertion
# is the capture clock delay of its lane's output checks; in shift mode the port
# is an output on core_clk.
puts "$tag DAC lanes"
set insertions {}
foreach lane {0 1 2} {
    set late ""
    set early ""
    if {$mode eq "func"} {
        foreach path_end [find_timing_paths -to [get_ports "dac${lane}_i\[*\] dac${lane}_q\[*\]"] \
                -path_delay min_max -group_path_count 200 -endpoint_path_count 1] {
            set delay [ps [$path_end target_clk_delay]]
            if {[$path_end min_max] eq "min"} {
                if {$late eq "" || $delay > $late} { set late $delay }
            } else {
                if {$early eq "" || $delay < $early} { set early $delay }
            }
        }
    } else {
        foreach path_end [find_timing_paths -to [get_ports "dac_fclk\[$lane\]"] -path_delay min_max \
                -group_path_count 4 -endpoint_path_count 2] {
            set time [switch_time $path_end]
            if {$time eq ""} continue
            if {[$path_end min_max] eq "max"} {
                if {$late eq "" || $time > $late} { set late $time }
            } else {
                if {$early eq "" || $time < $early} { set early $time }
            }
        }
    }
    if {$late eq "" || $early eq ""} { stop "no insertion found for dac_fclk\[$lane\]" }
    dict set insertions $lane [list $early $late]
    judge dac_fclk${lane}_insertion_ps [format "%.1f (early %.1f)" $late $early] "<= 420" [expr {$late <= 420}]
    puts $output [format "%s %s fclk dac_fclk\[%d\] early=%.2f late=%.2f" $corner $mode $lane $early $late]
}
set lates [lmap {lane pair} $insertions { lindex $pair 1 }]
set earlies [lmap {lane pair} $insertions { lindex $pair 0 }]
set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
set spread_early [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]
judge dac_fclk_spread_ps [format "%.1f (early %.1f)" $spread $spread_early] "<= 100" \
    [expr {$spread <= 100 && $spread_early <= 100}]

# DAC switching window, reported and not judged: sign-off holds the port budgets
# Each bit switches at its time after the launching core_clk edge; the midpoint
# between forwarded clock edges falls at the forwarded clock's insertion.
set outside 0
set window_points 0
set worst_window 0.0
foreach lane {0 1 2} {
    lassign [dict get $insertions $lane] early late
    foreach port [get_ports "dac${lane}_i\[*\] dac${lane}_q\[*\]"] {
        set name [get_full_name $port]
        set times {}
        foreach min_max {max min} {
            set path_end [lindex [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} { stop "no path to $name" }
            set time [switch_time $path_end]
            if {$time eq ""} { stop "no launching flop for $name" }
            dict set times $min_max $time
        }
        set latest [expr {[dict get $times max] - $early}]
        set earliest [expr {[dict get $times min] - $late}]
        foreach offset [list $latest $earliest] {
            if {abs($offset) > abs($worst_window)} { set worst_window $offset }
        }
        if {abs($latest) > 150 || abs($earliest) > 150} { incr outside }
        incr window_points
        puts $output [format "%s %s dac %s switch_min=%.2f switch_max=%.2f window_early=%.2f window_late=%.2f" \
            $corner $mode $name [dict get $times min] [dict get $times max] $earliest $latest]
    }
}
puts [format "%s %-30s %-28s report    %-18s %s" $tag dac_window_ps [format "%+.1f worst of %d" $worst_window $window_points] \
    "+-150" [expr {$outside ? "$outside bits outside" : "all inside"}]]

# clock-path slew limit, where the constraints set one
set limit ""
set file [open $::env(SDC)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string is double -strict $word]} {
            set value $word
            break
        }
    }
    if {$value eq ""} { stop "unparsed line in $::env(SDC): $line" }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
}
close $file

# Every pin of a clock tree: from each clock port through buffers, inverters and
# clock gates to the clock pins of flops and macros.
proc clock_tree_pins {} {
    set found [dict create]
    set nets {}
    foreach port {core_clk adc_fclk reg_clk} { lappend nets [get_nets -quiet $port] }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "" || [dict exists $found net:[get_full_name $net]]} continue
        dict set found net:[get_full_name $net] {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            dict set found [get_full_name $pin] $pin
            if {[get_property $pin is_register_clock]} continue
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $reference]} continue
            if {[string match ICG* $reference] && [get_property $pin name] ne "CLK"} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                dict set found [get_full_name $output] $output
                lappend nets [get_nets -quiet -of_objects $output]
            }
        }
    }
    set pins {}
    dict for {name pin} $found { if {![string match net:* $name]} { lappend pins $pin } }
    return $pins
}

if {$limit eq ""} {
    puts "$tag clock_path_slew_ps             the constraints set no clock-path slew limit: nothing to hold"
} else {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [clock_tree_pins]
    if {[llength $pins] < 1000} { stop "the clock trees hold [llength $pins] pins" }
    foreach pin $pins {
        set slew [ps [tcl::mathfunc::max [$pin slew rise max] [$pin slew fall max]]]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    judge clock_path_slew_ps [format "%.1f at %d pins, %d over" $worst [llength $pins] $over] "<= $limit" [expr {$over == 0}]
    puts "$tag worst clock-path slew at $worst_pin"
}

close $output
puts "$tag $checks checks, $failures failed"
if {$failures} {
    puts "$tag FAIL"
    exit 1
}
puts "$tag PASS"
exit 0
