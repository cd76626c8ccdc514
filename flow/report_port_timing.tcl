# Port timing of the final layout at one corner

# The figures that the timing view's converter-lane arcs stand for, from the
# constraints that the view was written from, one corner a session.

# inputs
foreach name {PLATFORM_DIR ODB SPEF SDC CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port-timing: missing setting $name"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "port-timing: missing input $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
set tag "port-timing $corner:"

proc stop {message} {
    puts "$::tag cannot run: $message"
    exit 1
}

proc ps {seconds} { expr {$seconds * 1e12} }

# design, parasitics, constraints
puts "$tag reading $::env(ODB)"
source [file join [file dirname [info script]] read_corner.tcl]
read_db $::env(ODB)
read_spef $::env(SPEF)
# The clock trees are built, so the constraints take propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set core [get_clocks -quiet core_clk]
set adc [get_clocks -quiet adc_fclk]
if {[llength $core] != 1 || [llength $adc] != 1} { stop "no clock core_clk or adc_fclk in $::env(SDC)" }
set core_period [$core period]
lassign [$core waveform] core_rise core_fall

set adc_ports [get_ports -quiet {adc_i[*] adc_q[*]}]
set dac_ports [get_ports -quiet {dac0_i[*] dac0_q[*] dac1_i[*] dac1_q[*] dac2_i[*] dac2_q[*]}]
set clock_ports [get_ports -quiet {dac_fclk[*]}]
if {[llength $adc_ports] != 16 || [llength $dac_ports] != 60 || [llength $clock_ports] != 3} {
    stop "found [llength $adc_ports] ADC, [llength $dac_ports] DAC and [llength $clock_ports] forwarded clock ports, not 16, 60 and 3"
}

# one figure a line: corner kind port clock edge transition figure [endpoint]
set output [open $::env(OUT) w]
puts $output "# corner kind port clock edge transition figure endpoint; ps and fF"

proc line {kind port clock edge transition figure {endpoint ""}} {
    puts $::output [string trimright [format "%s %s %s %s %s %s %.3f %s" \
        $::corner $kind $port $clock $edge $transition $figure $endpoint]]
}

proc edge_name {transition} {
    switch -- $transition {
        "^" - rise { return rising }
        "v" - fall { return falling }
    }
    stop "unknown clock transition $transition"
}

# slews at the ports and loads on the outputs
# The view's tables are read at these slews and loads.
foreach port [concat [get_ports {adc_fclk core_clk}] $adc_ports] {
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
        foreach min_max {max min} {
            line slew [get_full_name $port] - $min_max $transition [ps [$pin slew $transition $min_max]]
        }
    }
}
foreach port [concat $dac_ports $clock_ports] {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    line load [get_full_name $port] - - - [expr {$load * 1e15}]
}

# ADC lane: setup and hold requirement at each pin
# As the view defines its arcs: the data delay from the pin to the capture flop,
# less the clock delay from the clock pin, plus the flop's setup; the clock
# delay less the data delay plus the flop's hold. Uncertainty and the budgets
# of the constraints stay out.
puts "$tag ADC lane setup and hold"
foreach port $adc_ports {
    set name [get_full_name $port]
    set worst [dict create]
    foreach transition {rise fall} {
        foreach min_max {max min} {
            set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                    -group_path_count 100 -endpoint_path_count 10] {
                if {![$path_end is_check]} continue
                set points [get_property $path_end points]
                set data [ps [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]]
                set clock [ps [$path_end target_clk_delay]]
                set margin [ps [$path_end margin]]
                set figure [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                set clock_name [get_name [$path_end target_clk]]
                set edge [edge_name [[$path_end target_clk_edge] transition]]
                set key [list $kind $clock_name $edge $transition]
                if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $figure [get_full_name [get_property $path_end endpoint]]]
                }
            }
        }
    }
    foreach kind {setup hold} {
        foreach edge {rising falling} {
            foreach transition {rise fall} {
                if {![dict exists $worst [list $kind adc_fclk $edge $transition]]} {
                    stop "no $kind check of $name on the $edge edge of adc_fclk, data $transition"
                }
            }
        }
    }
    dict for {key value} $worst {
        lassign $key kind clock_name edge transition
        lassign $value figure endpoint
        line $kind $name $clock_name $edge $transition $figure $endpoint
    }
}

# DAC lanes: clock-to-output from the core_clk pin
# Arrivals count from the launching edge of the first period.
puts "$tag DAC lanes clock-to-output"
foreach port $dac_ports {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
        set base [expr {$edge eq "rise" ? $core_rise : $core_fall}]
        foreach transition {rise fall} {
            foreach min_max {max min} {
                set figure ""
                foreach path_end [find_timing_paths -${edge}_from $core -${transition}_to $port -path_delay $min_max \
                        -group_path_count 10 -endpoint_path_count 10] {
                    set delay [ps [expr {[[$path_end path] arrival] - $base}]]
                    if {$figure eq "" || ($min_max eq "max" && $delay > $figure) || ($min_max eq "min" && $delay < $figure)} {
                        set figure $delay
                    }
                }
                if {$figure eq ""} continue
                incr found
                line [expr {$min_max eq "max" ? "late" : "early"}] $name core_clk [edge_name $edge] $transition $figure
            }
        }
    }
    if {$found < 4} { stop "$name has $found clock-to-output figures from core_clk, 4 at least" }
}

# forwarded clocks: insertion from the core_clk pin to each dac_fclk pin
# Each is a generated clock on its port. Its insertion is the capture clock delay
# of its lane's output checks: early at setup, late at hold.
puts "$tag forwarded clocks"
foreach lane {0 1 2} {
    set clock [get_clocks -quiet dac_fclk$lane]
    if {[llength $clock] != 1} { stop "no clock dac_fclk$lane" }
    lassign [$clock waveform] clock_rise clock_fall
    set figures [dict create]
    foreach path_end [find_timing_paths -to [get_ports "dac${lane}_i\[*\] dac${lane}_q\[*\]"] \
            -path_delay min_max -group_path_count 200 -endpoint_path_count 4] {
        if {[get_name [$path_end target_clk]] ne "dac_fclk$lane"} continue
        set transition [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set delay [ps [$path_end target_clk_delay]]
        set kind [expr {[$path_end min_max] eq "min" ? "late" : "early"}]
        set key [list $kind $transition]
        if {![dict exists $figures $key] || ($kind eq "late" && $delay > [dict get $figures $key])
            || ($kind eq "early" && $delay < [dict get $figures $key])} {
            dict set figures $key $delay
        }
    }
    # core_clk edge under each forwarded edge
    foreach transition {rise fall} {
        set time [expr {fmod($transition eq "rise" ? $clock_rise : $clock_fall, $core_period)}]
        if {abs($time - $core_rise) < 1e-13} {
            set edge rising
        } elseif {abs($time - $core_fall) < 1e-13} {
            set edge falling
        } else {
            stop "the $transition edge of dac_fclk$lane is on no core_clk edge"
        }
        foreach kind {late early} {
            if {![dict exists $figures [list $kind $transition]]} {
                stop "no $kind $transition insertion of dac_fclk$lane"
            }
            line $kind "dac_fclk\[$lane\]" core_clk $edge $transition [dict get $figures [list $kind $transition]]
        }
    }
}

close $output
puts "$tag written to $::env(OUT)"
exit 0
