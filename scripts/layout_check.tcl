# Floorplan and scan check

# inputs
foreach name {PLATFORM_DIR CONFIG SYNTH_NETLIST FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "layout-check: missing input $name"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
set failures 0
set results {}

# Print one figure against its limit and count a miss.
proc judge {name figure limit passed} {
    global failures results
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} { incr failures }
    lappend results [list $name $figure $limit $verdict]
    puts [format "layout-check: %-28s %-34s limit %-26s %s" $name $figure $limit $verdict]
}

proc stop {message} {
    puts "layout-check: cannot run: $message"
    exit 1
}

# flow settings: the level's file and the shared file that it includes
# A later setting overrides an earlier one, as in make.
set settings [dict create]
set setting_files {}
proc read_settings {path depth} {
    global settings setting_files
    if {$depth > 4} { stop "settings include each other from $path" }
    if {![file readable $path]} { stop "missing settings file $path" }
    puts "layout-check: reading $path"
    lappend setting_files $path
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        } elseif {[regexp {^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]} {
            read_settings [file join [file dirname $path] $name] [expr {$depth + 1}]
        } elseif {[regexp {^\s*-?include\s} $line]} {
            stop "unparsed include in $path: $line"
        }
    }
    close $file
}
read_settings $::env(CONFIG) 0
set setting_files [join $setting_files " and "]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_CHANNEL_UM
             MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y M7_BAND_PITCH_UM M7_BAND_WIDTH_UM} {
    if {![dict exists $settings $key]} { stop "$key is not set in $setting_files" }
    if {![regexp {^[A-Za-z0-9.]+$} [dict get $settings $key]]} { stop "$key = [dict get $settings $key] is not a plain value" }
}
# the level's top, which every input must hold
if {![dict exists $settings DESIGN_NAME] || ![regexp {^\w+$} [dict get $settings DESIGN_NAME]]} {
    stop "no plain DESIGN_NAME in $setting_files"
}
set design [dict get $settings DESIGN_NAME]
puts "layout-check: level $design"
foreach key {DIE_AREA CORE_AREA} {
    if {![dict exists $settings $key]} { stop "$key is not set in $setting_files" }
    if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} [dict get $settings $key] -> x0 y0 x1 y1]} {
        stop "$key = [dict get $settings $key] is not four coordinates"
    }
    dict set settings $key [list $x0 $y0 $x1 $y1]
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# starting utilisation
# The core was sized on the synthesized netlist, before the scan flops replaced
# the plain ones, so the netlist's area is taken over the floorplan's core.
puts "layout-check: reading $::env(SYNTH_NETLIST)"
set netlist_area 0.0
set netlist_cells 0
set modules {}
set file [open $::env(SYNTH_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} { lappend modules $module }
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { stop "netlist cell $cell has no LEF" }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr netlist_cells
}
close $file
if {$netlist_cells == 0} { stop "no cells read from $::env(SYNTH_NETLIST)" }
if {$modules ne [list $design]} { stop "$::env(SYNTH_NETLIST) holds modules [list $modules], not the flat $design" }

# The floorplan's core is the box of its rows.
puts "layout-check: reading $::env(FLOORPLAN_DEF)"
set file [open $::env(FLOORPLAN_DEF)]
set rows 0
set floorplan_design ""
while {[gets $file line] >= 0} {
    regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> floorplan_design
    if {![regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)} \
            $line -> site_name x y count_x count_y step]} continue
    set site NULL
    foreach lib [$db getLibs] { if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] } }
    if {$site eq "NULL"} { stop "row site $site_name has no LEF" }
    set x1 [expr {$x + ($count_x - 1) * $step + [$site getWidth]}]
    set y1 [expr {$y + $count_y * [$site getHeight]}]
    if {!$rows} { lassign [list $x $y $x1 $y1] core_x0 core_y0 core_x1 core_y1 }
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $x1)}]
    set core_y1 [expr {max($core_y1, $y1)}]
    incr rows
}
close $file
if {!$rows} { stop "no rows in $::env(FLOORPLAN_DEF)" }
if {$floorplan_design ne $design} { stop "$::env(FLOORPLAN_DEF) holds design '$floorplan_design', not $design" }
set floorplan_core [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
# The rows fill the CORE_AREA setting to within one site and one row.
lassign [dict get $settings CORE_AREA] x0 y0 x1 y1
set gap [expr {max(abs($x0 - [microns $core_x0]), abs($y0 - [microns $core_y0]), abs($x1 - [microns $core_x1]), abs($y1 - [microns $core_y1]))}]
judge core_rows_gap_um [format "%.3f" $gap] "<= 0.27" [expr {$gap <= 0.27}]
set starting [expr {100.0 * $netlist_area / $floorplan_core}]
judge starting_utilisation_pct [format "%.2f (%d cells)" $starting $netlist_cells] "52 +- 1" [expr {abs($starting - 52) <= 1}]

# placed design
puts "layout-check: reading $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)
set tech [$db getTech]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne $design} { stop "$::env(PLACED_DEF) holds design [$block getName], not $design" }
if {[llength [$block getInsts]] < 1000} { stop "the placed design holds [llength [$block getInsts]] instances" }

# outline
# The layout's own aspect is a goal of sign-off; here the setting is held.
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
set aspect_setting [expr {max($x1 - $x0, $y1 - $y0) / min($x1 - $x0, $y1 - $y0)}]
judge aspect_setting [format "%.3f" $aspect_setting] "<= 1.3" [expr {$aspect_setting <= 1.3}]
puts [format "layout-check: die %.3f x %.3f um, aspect %.3f (judged by sign-off)" \
    [microns [$die dx]] [microns [$die dy]] [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge macro_count [llength $macros] "14" [expr {[llength $macros] == 14}]

# Return the edge of a placed macro on which its signal pins lie.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict incr sums west [expr {$x - [$box xMin]}]
        dict incr sums east [expr {[$box xMax] - $x}]
        dict incr sums south [expr {$y - [$box yMin]}]
        dict incr sums north [expr {[$box yMax] - $y}]
        incr count
    }
    if {$count == 0} { return "" }
    set edge ""
    set least ""
    dict for {side sum} $sums {
        if {$least eq "" || $sum < $least} {
            set least $sum
            set edge $side
        }
    }
    return $edge
}

# Free distance from one edge of a box to the next macro or the core edge.
proc free_distance {inst edge} {
    global macros core
    set box [$inst getBBox]
    switch $edge {
        west  { set distance [expr {[$box xMin] - [$core xMin]}] }
        east  { set distance [expr {[$core xMax] - [$box xMax]}] }
        south { set distance [expr {[$box yMin] - [$core yMin]}] }
        north { set distance [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set overlap_y [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]}]
        set overlap_x [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]}]
        switch $edge {
            west  { if {$overlap_y && [$obox xMax] <= [$box xMin]} { set distance [expr {min($distance, [$box xMin] - [$obox xMax])}] } }
            east  { if {$overlap_y && [$obox xMin] >= [$box xMax]} { set distance [expr {min($distance, [$obox xMin] - [$box xMax])}] } }
            south { if {$overlap_x && [$obox yMax] <= [$box yMin]} { set distance [expr {min($distance, [$box yMin] - [$obox yMax])}] } }
            north { if {$overlap_x && [$obox yMin] >= [$box yMax]} { set distance [expr {min($distance, [$obox yMin] - [$box yMax])}] } }
        }
    }
    return $distance
}

# macro orientation: pins face a channel of logic, never a core edge or a macro
set channel [dict get $settings MACRO_CHANNEL_UM]
set facing 0
set blind {}
foreach inst $macros {
    set edge [pin_edge $inst]
    set distance [microns [free_distance $inst $edge]]
    if {$edge ne "" && $distance >= $channel - 0.01} {
        incr facing
    } else {
        lappend blind "[$inst getName] [$inst getOrient] pins $edge, [format %.2f $distance] um free"
    }
}
judge macros_facing_logic "$facing of [llength $macros]" "all, $channel um free" [expr {$facing == [llength $macros]}]
foreach line $blind { puts "layout-check:   $line" }

# keep-outs: a soft blockage on each macro's half of its pin channel
set half [expr {round($channel * $dbu / 2)}]
set kept 0
set bare {}
foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    switch $edge {
        west  { set want [list [expr {[$box xMin] - $half}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set want [list [$box xMax] [$box yMin] [expr {[$box xMax] + $half}] [$box yMax]] }
        default { set want {0 0 0 0} }
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= [lindex $want 0] && [$bbox yMin] <= [lindex $want 1]
            && [$bbox xMax] >= [lindex $want 2] && [$bbox yMax] >= [lindex $want 3]} { set found 1 }
    }
    if {$found} { incr kept } else { lappend bare [$inst getName] }
}
judge channel_keepouts "$kept of [llength $macros]" "all" [expr {$kept == [llength $macros]}]
foreach name $bare { puts "layout-check:   no keep-out in the pin channel of $name" }

# halos: no row and no standard cell within the halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            incr intruders
            puts "layout-check:   row [$row getName] enters the halo of [$inst getName]"
        }
    }
}
set cells_in_halo 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo_x && [$cbox xMax] > [$box xMin] - $halo_x
            && [$cbox yMin] < [$box yMax] + $halo_y && [$cbox yMax] > [$box yMin] - $halo_y} {
            incr cells_in_halo
        }
    }
}
judge macro_halo_intrusions "$intruders rows, $cells_in_halo cells" "0" [expr {$intruders == 0 && $cells_in_halo == 0}]

# pin sides
set terms [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side ""
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    dict set terms [$term getName] [list $side $x $y]
}
set expected_sides {
    south {adc_fclk adc_i* adc_q* dac0_* dac1_* dac2_* dac_fclk*}
    north {reg_*}
    west  {core_clk rst_n scan_en scan_in* scan_out*}
}
set misplaced {}
dict for {name place} $terms {
    set want ""
    foreach {side patterns} $expected_sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    if {$want eq ""} { lappend misplaced "$name has no side in the plan" ; continue }
    if {[lindex $place 0] ne $want} { lappend misplaced "$name on [lindex $place 0], planned $want" }
}
judge ports_on_planned_sides "[expr {[dict size $terms] - [llength $misplaced]}] of [dict size $terms]" "all" [expr {![llength $misplaced]}]
foreach line $misplaced { puts "layout-check:   $line" }
if {[dict size $terms] != 183} { judge signal_ports [dict size $terms] "183" 0 }

# converter lanes: contiguous on the south edge, clock in the middle
set south {}
dict for {name place} $terms {
    if {[lindex $place 0] eq "south"} { lappend south [list $name [lindex $place 1]] }
}
set south [lmap entry [lsort -integer -index 1 $south] { lindex $entry 0 }]
set lanes {adc {adc_fclk {adc_i* adc_q*}} dac0 {dac_fclk[0] dac0_*} dac1 {dac_fclk[1] dac1_*} dac2 {dac_fclk[2] dac2_*}}
foreach {lane spec} $lanes {
    lassign $spec clock patterns
    set positions {}
    set index 0
    foreach name $south {
        set member [expr {$name eq $clock}]
        foreach pattern $patterns { if {[string match $pattern $name]} { set member 1 } }
        if {$member} { lappend positions $index }
        incr index
    }
    if {![llength $positions]} { judge lane_${lane} "no pins" "contiguous" 0 ; continue }
    set first [lindex $positions 0]
    set last [lindex $positions end]
    set contiguous [expr {$last - $first + 1 == [llength $positions]}]
    set clock_index [lsearch -exact $south $clock]
    set middle [expr {$clock_index - $first == ([llength $positions] - 1) / 2}]
    judge lane_$lane "[llength $positions] pins, clock at [expr {$clock_index - $first}]" \
        "contiguous, clock at [expr {([llength $positions] - 1) / 2}]" [expr {$contiguous && $middle}]
}

# routing layers
set top [dict get $settings MAX_ROUTING_LAYER]
judge max_routing_layer $top "M7" [expr {$top eq "M7"}]

# reserved M7 bands: a third of the tracks, free of supply
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} { stop "no M7 tracks in the placed DEF" }
set tracks [$grid getGridX]
if {![llength $tracks]} { stop "no vertical M7 tracks in the placed DEF" }
# A routed layout no longer holds the bands, which the flow drops after
# routing: BANDS_DEF then names the placed DEF of its flow run.
set bands {}
if {[info exists ::env(BANDS_DEF)] && $::env(BANDS_DEF) ne ""} {
    puts "layout-check: M7 bands from $::env(BANDS_DEF)"
    set file [open $::env(BANDS_DEF)]
    set text [read $file]
    close $file
    foreach {- x0 y0 x1 y1} [regexp -all -inline {\- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text] {
        if {$y0 > [$die yMin] || $y1 < [$die yMax]} continue
        lappend bands [list $x0 $x1]
    }
} else {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set reserved 0
foreach x $tracks {
    foreach band $bands {
        if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} { incr reserved ; break }
    }
}
set share [expr {double($reserved) / [llength $tracks]}]
judge m7_reserved_tracks [format "%d of %d (%.1f%%)" $reserved [llength $tracks] [expr {100 * $share}]] \
    ">= 33.3%" [expr {$share >= 1.0 / 3}]
set pitch [expr {round([dict get $settings M7_BAND_PITCH_UM] * $dbu)}]
set width [expr {round([dict get $settings M7_BAND_WIDTH_UM] * $dbu)}]
set odd 0
foreach band $bands {
    set band_width [expr {[lindex $band 1] - [lindex $band 0]}]
    if {$band_width != $width && [lindex $band 0] != [$die xMin]} { incr odd }
}
judge m7_bands "[llength $bands] bands, $odd off the setting" "[dict get $settings M7_BAND_WIDTH_UM] um wide" \
    [expr {[llength $bands] > 0 && $odd == 0}]
set straps_in_bands 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
            foreach band $bands {
                if {[$sbox xMin] < [lindex $band 1] && [$sbox xMax] > [lindex $band 0]} { incr straps_in_bands }
            }
        }
    }
}
judge m7_straps_in_bands $straps_in_bands "0" [expr {$straps_in_bands == 0}]

# scan chains
# A cell with one signal input and one signal output passes the chain or the
# clock through: buffers, inverters and hold delay cells.
proc pass_through {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} { return $iterm }
    }
    return NULL
}

# Follow a clock pin back to its port; returns {port inversions}.
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach term [$net getBTerms] { return [list [$term getName] $inversions] }
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[pass_through $master]} {
            if {[string match *INV* [$master getName]]} { incr inversions }
            set net [[signal_pin $inst INPUT] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Scan inputs reached from a net through pass-through cells; also scan ports.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || $current in $seen} continue
        lappend seen $current
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
                lappend found [list flop $inst]
            } elseif {[pass_through $master]} {
                lappend nets [[signal_pin $inst OUTPUT] getNet]
            }
        }
    }
    return $found
}

set flops {}
set latches 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} { lappend flops $inst }
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { incr latches }
}
judge plain_flops_and_latches $latches "0" [expr {$latches == 0}]

# domain and edge of every flop
set domain [dict create]
set rootless 0
foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {![llength $root]} { incr rootless ; continue }
    lassign $root port inversions
    set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != ($inversions % 2)}]
    dict set domain $inst [list $port $falling]
}
judge flops_without_clock_port $rootless "0" [expr {$rootless == 0}]

# Follow a data pin back through pass-through cells to the flop or port that drives it.
proc data_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
        if {![pass_through [$inst getMaster]]} { return "" }
        set net [[signal_pin $inst INPUT] getNet]
    }
    return ""
}

# Functional loads of a net through pass-through cells, scan inputs left out.
proc data_readers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || $current in $seen} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set inst [$iterm getInst]
            if {[pass_through [$inst getMaster]]} {
                lappend nets [[signal_pin $inst OUTPUT] getNet]
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# synchroniser first stages: by the wrapper's instance names, and every flop that
# takes its data straight from another domain's flop or from rst_n and feeds
# only the data pin of one flop
set first_stages {}
set named 0
foreach inst $flops {
    set first 0
    if {[string match *sync.stage1* [$inst getName]]} {
        set first 1
        incr named
    }
    set root [data_root [$inst findITerm D]]
    set foreign [expr {$root eq "rst_n"}]
    if {$root ne "" && [dict exists $domain $root] && [dict exists $domain $inst]
        && [lindex [dict get $domain $root] 0] ne [lindex [dict get $domain $inst] 0]} { set foreign 1 }
    if {$foreign} {
        set readers [data_readers [[$inst findITerm QN] getNet]]
        if {[llength $readers] == 1 && [lindex $readers 0 1] eq "D"} { set first 1 }
    }
    if {$first} { lappend first_stages $inst }
}
puts "layout-check: [llength $first_stages] synchroniser first stages, $named of them by name"
if {!$named} { stop "no synchroniser first stage found by name" }

set chain_domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 adc_fclk 7 reg_clk}
set on_chain [dict create]
set chain_faults 0
foreach {index clock} $chain_domains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} { judge chain_$index "no scan_in port" "stitched" 0 ; continue }
    set net [$scan_in getNet]
    set order {}
    set ended ""
    set fault ""
    while {$fault eq "" && $ended eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set fault "[llength $loads] chain loads after [llength $order] flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        if {[dict exists $on_chain $item]} { set fault "[$item getName] is on two chains or a loop" ; break }
        dict set on_chain $item $index
        lappend order $item
        set net [[$item findITerm QN] getNet]
    }
    if {$fault eq "" && $ended ne "scan_out\[$index\]"} { set fault "ends on $ended" }
    if {$fault eq "" && ![llength $order]} { set fault "holds no flop" }

    # one domain, falling edges first, no first stage at the end
    set foreign 0
    set falling_late 0
    set falling_count 0
    set seen_rising 0
    foreach inst $order {
        if {![dict exists $domain $inst]} { incr foreign ; continue }
        lassign [dict get $domain $inst] port falling
        if {$port ne $clock} { incr foreign }
        if {$falling} {
            incr falling_count
            if {$seen_rising} { incr falling_late }
        } else {
            set seen_rising 1
        }
    }
    set last_first_stage [expr {[llength $order] && [lindex $order end] in $first_stages}]
    set figure "[llength $order] flops on $clock, $falling_count falling"
    if {$fault ne ""} { set figure "$figure; $fault" }
    if {$foreign} { set figure "$figure; $foreign from other domains" }
    if {$falling_late} { set figure "$figure; $falling_late falling after rising" }
    if {$last_first_stage} { set figure "$figure; ends on [[lindex $order end] getName]" }
    set passed [expr {$fault eq "" && !$foreign && !$falling_late && !$last_first_stage}]
    if {!$passed} { incr chain_faults }
    judge chain_$index $figure "one domain, falling first" $passed
}

set off_chain 0
foreach inst $flops {
    if {![dict exists $on_chain $inst]} {
        incr off_chain
        if {$off_chain <= 5} { puts "layout-check:   [$inst getName] is on no chain" }
    }
}
judge flops_on_chains "[dict size $on_chain] of [llength $flops]" "all" [expr {$off_chain == 0 && [llength $flops] > 0}]

# falling-edge flops in all
set falling_total 0
dict for {inst place} $domain { if {[lindex $place 1]} { incr falling_total } }
puts "layout-check: $falling_total falling-edge flops in all"

# verdict
puts "layout-check: [llength $results] checks, $failures failed"
if {$failures} {
    puts "layout-check: FAIL"
    exit 1
}
puts "layout-check: PASS"
exit 0
