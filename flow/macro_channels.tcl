# Macro pin channels kept for hold buffers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set half_channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu / 2)}]

# keep global placement out of each macro's half of its pin channel
# The blockages are soft: repair and legalisation may still put buffers there.
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $half_channel}]
    } else {
        set x0 [expr {[$box xMin] - $half_channel}]
        set x1 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
    incr kept
}
utl::info FLW 130 "kept pin channels free at $kept macros"
