# Spans of the worst setup path and the tap-to-combiner buses

# inputs
# PARASITICS=placement times a placed layout by its estimates, with ideal
# clocks and no SPEF; otherwise the SPEF of a routed layout.
set placed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ni {placement extraction}} {
    puts "spans: cannot run: PARASITICS is $::env(PARASITICS), not placement or extraction"
    exit 1
}
foreach name [concat {PLATFORM_DIR CORNER SDC OUT} [expr {$placed ? {} : {SPEF}}]] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spans: cannot run: missing setting $name"
        exit 1
    }
}
set has_def [expr {[info exists ::env(DEF)] && $::env(DEF) ne ""}]
set has_odb [expr {[info exists ::env(ODB)] && $::env(ODB) ne ""}]
if {$has_def == $has_odb} {
    puts "spans: cannot run: give DEF or ODB, not both or neither"
    exit 1
}
set layout [expr {$has_def ? $::env(DEF) : $::env(ODB)}]
foreach path [concat [list $layout $::env(SDC)] [expr {$placed ? {} : [list $::env(SPEF)]}]] {
    if {![file readable $path]} {
        puts "spans: cannot run: missing input $path"
        exit 1
    }
}
set corner $::env(CORNER)
set antennas 3
# product_re and product_im of one antenna, 21 bits each (tap_engine.sv)
set part_bits 21

proc stop {message} {
    puts "spans: cannot run: $message"
    exit 1
}

# libraries, layout, constraints, parasitics
source [file join [file dirname [info script]] .. flow read_corner.tcl]
set platform $::env(PLATFORM_DIR)
puts "spans: reading $layout"
if {$has_def} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
    foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "no block in $layout" }
set dbu [expr {double([$block getDefUnits])}]
if {$placed} {
    # ideal clocks before the tree
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    puts "spans: parasitics estimated from the placement"
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    # The SDC's port budgets count from the built tree's mean arrival.
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    puts "spans: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
}

set output [open $::env(OUT) w]
puts $output "# spans at $corner, constraints $::env(SDC), layout $layout, parasitics $parasitics"
puts $output "# lengths and coordinates in um, slack in ps"

proc um {value} { format "%.2f" [expr {$value / $::dbu}] }
# a length, or - where none was measured
proc um_or_none {value} {
    if {$value eq ""} { return "-" }
    um $value
}

# Location of a timing pin: {x y} in DBU.
proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [sta::sta_to_db_port [$pin port]]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { stop "no layout pin for [get_full_name $pin]" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Location of a layout pin: {x y} in DBU.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc box_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# worst setup path
puts "spans: worst setup path"
set path_ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} { stop "no setup path" }
set worst [lindex $path_ends 0]
set slack [expr {[$worst slack] * 1e12}]
if {![string is double -strict $slack]} { stop "slack of the worst path is $slack" }
set points [get_property $worst points]
set pins {}
foreach point $points {
    set pin [$point pin]
    set xy [pin_xy $pin]
    lappend pins [list [get_full_name $pin] $xy]
}
set start_pin [lindex $pins 0]
set end_pin [lindex $pins end]
set start_cell [get_full_name [get_property $worst startpoint]]
set end_cell [get_full_name [get_property $worst endpoint]]
set span [manhattan [lindex $start_pin 1] [lindex $end_pin 1]]
set box [box_of [lmap pin $pins { lindex $pin 1 }]]
set group [get_property [get_property $worst endpoint_clock] full_name]
puts $output [format "path slack %.2f group %s start %s end %s pins %d" $slack $group $start_cell $end_cell [llength $pins]]
foreach pin $pins {
    lassign [lindex $pin 1] x y
    puts $output "path_pin [lindex $pin 0] [um $x] [um $y]"
}
lassign $box x0 y0 x1 y1
puts $output "path span [um $span] box [um $x0] [um $y0] [um $x1] [um $y1]"
puts [format "spans: worst setup path %.2f ps from %s to %s, %s um start to end, box %s x %s um" \
    $slack [lindex $start_pin 0] [lindex $end_pin 0] [um $span] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
# the worst path ending in each clock, for context
foreach path_end $path_ends {
    puts $output [format "group_worst %.2f %s %s" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Output pin of a cell instance.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Bus sinks of a flop: the first cells past buffers and inverters, scan inputs set apart.
# Returns {sinks scan_sinks nets}, sinks as {pin_name x y}.
proc bus_fanout {inst} {
    set sinks {}
    set scan {}
    set nets {}
    set driver [output_iterm $inst]
    if {$driver eq ""} { stop "[$inst getName] has no output" }
    set queue [list $driver]
    while {[llength $queue]} {
        set queue [lassign $queue out]
        set net [$out getNet]
        if {$net eq "NULL" || $net eq ""} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [output_iterm $load]
            } elseif {$pin eq "SI"} {
                lappend scan [$load getName]/$pin
            } else {
                lappend sinks [list [$load getName]/$pin {*}[iterm_xy $iterm]]
            }
        }
    }
    list $sinks $scan $nets
}

# Routed length of nets in DBU; a placed layout has none.
proc wire_length {nets} {
    if {$::placed} { return "" }
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set part [$wire getLength]
        if {![string is wideinteger -strict $part]} { stop "routed length of [$net getName] reads $part in this tool" }
        incr length $part
    }
    return $length
}

# tap-to-combiner buses: tap s, antenna a, bits product_re[a*21+k] and product_im[a*21+k]
# Product flops by the end of their names, after any level path (u_rte. in the
# derivative); tap engines counted from them, one per scatterer.
set product_flops [dict create]
set level_paths [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*?)g_tap\[(\d+)\]\.u_tap_engine\.product_(re|im)\[(\d+)\]\$_SDFF_PP0_$} $name -> level s part bit]} continue
    if {$level ne "" && [string index $level end] ne "."} continue
    set key [list $s $part $bit]
    if {[dict exists $product_flops $key]} { stop "two flops for product_${part}\[$bit\] of tap $s" }
    dict set product_flops $key $inst
    dict incr level_paths $level
}
if {![dict size $product_flops]} { stop "no tap engine's product flop" }
if {[dict size $level_paths] != 1} { stop "product flops under several paths: [dict keys $level_paths]" }
set level_path [lindex [dict keys $level_paths] 0]
set taps [lsort -integer -unique [lmap key [dict keys $product_flops] { lindex $key 0 }]]
set n_scat [llength $taps]
if {[lindex $taps end] != $n_scat - 1} {
    stop "product flops of tap engines [join $taps {, }] only: a tap engine is missing"
}
foreach key [dict keys $product_flops] {
    if {[lindex $key 2] >= $antennas * $part_bits} {
        stop "product_[lindex $key 1]\[[lindex $key 2]\] of tap [lindex $key 0]: more than $antennas antennas"
    }
}
puts "spans: tap-to-combiner buses of $n_scat tap engines[expr {$level_path eq "" ? "" : " below $level_path"}]"
set widest {}
for {set s 0} {$s < $n_scat} {incr s} {
    for {set a 0} {$a < $antennas} {incr a} {
        set bits 0
        set sources {}
        set all_points {}
        set longest 0
        set longest_bit ""
        set longest_wire 0
        set scan_count 0
        set flops {}
        foreach part {re im} {
            for {set k 0} {$k < $part_bits} {incr k} {
                set bit [expr {$a * $part_bits + $k}]
                if {![dict exists $product_flops [list $s $part $bit]]} {
                    # a bit that synthesis removed or renamed
                    puts $output "bus_missing tap $s combiner $a product_${part}\[$bit\]"
                    continue
                }
                set inst [dict get $product_flops [list $s $part $bit]]
                incr bits
                lappend flops [get_cells [string map {\\ ""} [$inst getName]]]
                set source [iterm_xy [output_iterm $inst]]
                lassign [bus_fanout $inst] sinks scan nets
                if {![llength $sinks]} { stop "product_${part}\[$bit\] of tap $s reaches no cell" }
                incr scan_count [llength $scan]
                lappend all_points $source
                set far 0
                foreach sink $sinks {
                    lassign $sink pin x y
                    set far [expr {max($far, [manhattan $source [list $x $y]])}]
                    lappend all_points [list $x $y]
                    puts $output "bus_sink tap $s combiner $a $pin [um $x] [um $y]"
                }
                set length [wire_length $nets]
                set q [get_pins -of_objects [lindex $flops end] -filter "direction == output"]
                set bit_slack [expr {[get_property $q slack_max]}]
                puts $output [format "bus_bit tap %d combiner %d product_%s\[%d\] source %s %s sinks %d far %s wire %s slack %.2f" \
                    $s $a $part $bit [um [lindex $source 0]] [um [lindex $source 1]] [llength $sinks] [um $far] [um_or_none $length] $bit_slack]
                if {$far > $longest} { set longest $far ; set longest_bit "product_${part}\[$bit\]" }
                if {$length ne ""} { set longest_wire [expr {max($longest_wire, $length)}] }
            }
        }
        if {!$bits} { stop "no product flop of tap $s for antenna $a" }
        # worst setup path from the bus flops into the combiner
        set ends [find_timing_paths -from $flops -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} { stop "no setup path from the bus of tap $s to combiner $a" }
        set bus_slack [expr {[[lindex $ends 0] slack] * 1e12}]
        set bus_end [get_full_name [get_property [lindex $ends 0] endpoint]]
        lassign [box_of $all_points] x0 y0 x1 y1
        set line [format "bus tap %d combiner %d bits %d longest %s (%s) wire_max %s box %s %s %s %s (%s x %s) slack %.2f end %s scan_sinks %d" \
            $s $a $bits [um $longest] $longest_bit [um_or_none [expr {$placed ? "" : $longest_wire}]] [um $x0] [um $y0] [um $x1] [um $y1] \
            [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $bus_slack $bus_end $scan_count]
        puts $output $line
        puts "spans: $line"
        if {![llength $widest] || $bits > [lindex $widest 0] || ($bits == [lindex $widest 0] && $longest > [lindex $widest 1])} {
            set widest [list $bits $longest $s $a]
        }
    }
}
lassign $widest bits longest s a
puts $output "widest tap $s combiner $a bits $bits longest [um $longest]"
puts "spans: widest bus tap $s to combiner $a, $bits bits, longest source to sink [um $longest] um (ties in width go to the longer)"
close $output
puts "spans: done, figures in $::env(OUT)"
