# Pin placement by the team's order

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Lay out ports along an edge of the die at a fixed pitch, starting at first.
proc place_row {names edge first pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_x0 [expr {double([$die xMin]) / $dbu}]
    set die_y0 [expr {double([$die yMin]) / $dbu}]
    set die_y1 [expr {double([$die yMax]) / $dbu}]
    set position $first
    foreach name $names {
        switch $edge {
            south { place_pin -pin_name $name -layer M5 -location [list $position $die_y0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $position $die_y1] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list $die_x0 $position] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bits {bus width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

# converter lanes, south edge
# Each lane is contiguous with its clock in the middle. The ADC lane sits at the
# centre, under the capture buffer; lanes 0 and 1 lie west of it and lane 2 east,
# so that no combiner is more than two lanes from the centre.
set lane_pitch $::env(LANE_PIN_PITCH_UM)
set lane_gap $::env(LANE_GAP_UM)
set lanes [dict create]
foreach lane {0 1 2} {
    dict set lanes dac$lane [concat [bits dac${lane}_i 10] [list "dac_fclk\[$lane\]"] [bits dac${lane}_q 10]]
}
dict set lanes adc [concat [bits adc_i 8] [list adc_fclk] [bits adc_q 8]]
set south_order {dac0 dac1 adc dac2}

set adc_width [expr {([llength [dict get $lanes adc]] - 1) * $lane_pitch}]
set centre [expr {($die_x0 + $die_x1) / 2}]
set adc_first [expr {$centre - $adc_width / 2}]
set west_width 0
foreach name [lrange $south_order 0 [expr {[lsearch $south_order adc] - 1}]] {
    set west_width [expr {$west_width + [llength [dict get $lanes $name]] * $lane_pitch + $lane_gap}]
}
set position [expr {$adc_first - $west_width}]
foreach name $south_order {
    set pins [dict get $lanes $name]
    place_row $pins south $position $lane_pitch
    set position [expr {$position + [llength $pins] * $lane_pitch + $lane_gap}]
}

# register port, north edge, between the trajectory block and the table row
# The gap follows from the macro widths and the channel of the macro placement.
set channel $::env(MACRO_CHANNEL_UM)
set db [ord::get_db]
set trajectory_width [expr {4 * [microns [[$db findMaster fakeram_256x64] getWidth]] + 2 * $channel}]
set table_width [expr {3 * [microns [[$db findMaster fakeram7_256x32] getWidth]] \
    + [microns [[$db findMaster fakeregfile_64x64] getWidth]] + 2 * $channel}]
set gap_x0 [expr {[microns [$core xMin]] + $trajectory_width}]
set gap_x1 [expr {[microns [$core xMax]] - $table_width}]
set register_pins [concat [list reg_req reg_we] [bits reg_addr 16] [bits reg_wdata 32] \
    [list reg_clk] [list reg_ack] [bits reg_rdata 32]]
set register_pitch [expr {($gap_x1 - $gap_x0) / ([llength $register_pins] + 1)}]
if {$register_pitch < 0.192} {
    utl::error FLW 101 "register port needs [llength $register_pins] pins in [expr {$gap_x1 - $gap_x0}] um of the north edge"
}
place_row $register_pins north [expr {$gap_x0 + $register_pitch}] $register_pitch

# clock, reset and test, west edge, core_clk in the middle
set west_pins [concat [lreverse [bits scan_out 8]] [list rst_n core_clk scan_en] [bits scan_in 8]]
set west_pitch $::env(WEST_PIN_PITCH_UM)
set west_first [expr {($die_y0 + $die_y1) / 2 - ([llength $west_pins] - 1) * $west_pitch / 2}]
place_row $west_pins west $west_first $west_pitch

# every port placed
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 102 "port [$term getName] has no place in the pin order"
    }
}
