# Delays of the final layout at one corner, as SDF

# One corner a session: with several corners loaded, the generated clocks mix them.
foreach name {PLATFORM_DIR CORNER ODB SPEF SDC SDF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write-sdf: missing setting $name"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "write-sdf: missing input $::env($name)"
        exit 1
    }
}
if {$::env(CORNER) ni {SS FF}} {
    puts "write-sdf: corner $::env(CORNER) is neither SS nor FF"
    exit 1
}

# libraries
puts "write-sdf $::env(CORNER): libraries"
source [file join [file dirname [info script]] read_corner.tcl]

# design and constraints
puts "write-sdf $::env(CORNER): reading $::env(ODB)"
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Time clock nets with their real slews.
set_propagated_clock [all_clocks]

# parasitics
puts "write-sdf $::env(CORNER): parasitics from $::env(SPEF)"
read_spef $::env(SPEF)

# delays
puts "write-sdf $::env(CORNER): writing $::env(SDF)"
write_sdf -divider . -digits 3 -no_version $::env(SDF)
if {![file exists $::env(SDF)] || [file size $::env(SDF)] == 0} {
    puts "write-sdf: no SDF written"
    exit 1
}
puts "write-sdf $::env(CORNER): done, [file size $::env(SDF)] bytes"
