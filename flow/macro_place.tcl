# Macro placement by the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
# Pins of the kit's macros all lie on the west edge (M4); each pair faces one
# channel, the west macro mirrored (MY).
set channel $::env(MACRO_CHANNEL_UM)

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc size_of {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a row of facing pairs from x0, top edges at top (or bottom edges at bottom).
proc place_pairs {insts x0 edge y} {
    set channel $::env(MACRO_CHANNEL_UM)
    set x $x0
    set index 0
    foreach inst $insts {
        lassign [size_of $inst] width height
        set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
        set y0 [expr {$edge eq "top" ? $y - $height : $y}]
        place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation $orientation
        set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 0)}]
        incr index
    }
    return $x
}

# trajectory banks, north-west
# Bank A's four macros form the top row, bank B's the row below it.
set trajectory [macros_of fakeram_256x64]
if {[llength $trajectory] != 8} { utl::error FLW 120 "expected 8 trajectory macros, found [llength $trajectory]" }
# Bank B's row stands a gap below bank A's: abutted, the wires to bank B's top
# pins on M4 broke spacing against bank A's edge (4 markers after detailed route).
set row_pitch [expr {[lindex [size_of [lindex $trajectory 0]] 1] + $::env(MACRO_ROW_GAP_UM)}]
set trajectory_x1 [place_pairs [lrange $trajectory 0 3] $core_x0 top $core_y1]
place_pairs [lrange $trajectory 4 7] $core_x0 top [expr {$core_y1 - $row_pitch}]

# antenna tables and oscillator file, north-east, flush with the north edge
set tables [concat [macros_of fakeram7_256x32] [macros_of fakeregfile_64x64]]
if {[llength $tables] != 4} { utl::error FLW 121 "expected 3 antenna tables and 1 oscillator file, found [llength $tables]" }
set table_width [expr {2 * $channel}]
foreach inst $tables { set table_width [expr {$table_width + [lindex [size_of $inst] 0]}] }
set table_x0 [expr {$core_x1 - $table_width}]
if {$table_x0 - $trajectory_x1 < 15} {
    utl::error FLW 122 "register port gap [expr {$table_x0 - $trajectory_x1}] um is under 15 um: the core is too narrow"
}
place_pairs $tables $table_x0 top $core_y1

# capture buffer pair, south centre, just north of the ADC lane
set capture [macros_of fakeregfile_128x64]
if {[llength $capture] != 2} { utl::error FLW 123 "expected 2 capture-buffer macros, found [llength $capture]" }
set capture_width $channel
foreach inst $capture { set capture_width [expr {$capture_width + [lindex [size_of $inst] 0]}] }
set capture_y0 [expr {$core_y0 + $::env(CAPTURE_OFFSET_UM)}]
set capture_top [expr {$capture_y0 + [lindex [size_of [lindex $capture 0]] 1]}]
if {$capture_top > $core_y1 - 2 * $row_pitch} {
    utl::error FLW 124 "capture buffer reaches the trajectory block: the core is too low"
}
place_pairs $capture [expr {($core_x0 + $core_x1 - $capture_width) / 2}] bottom $capture_y0

foreach inst [concat $trajectory $tables $capture] { $inst setPlacementStatus FIRM }
