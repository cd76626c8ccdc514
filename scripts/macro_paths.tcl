# Macro paths and memory clock gate enables

# Worst setup and hold slack at the macros' inputs, setup from their read data,
# and the clock-gating checks at each memory clock gate's enable, at one corner
# a session, with the layout's parasitics and the constraints' derates.

# inputs
foreach name {PLATFORM_DIR LEVEL ODB SPEF SDC CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "macro-paths: missing setting $name"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "macro-paths: missing input $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { puts "macro-paths: corner $corner is neither SS nor FF" ; exit 1 }
set tag "macro-paths $corner:"

proc stop {message} {
    puts "$::tag cannot run: $message"
    exit 1
}


# libraries, design, constraints, parasitics
source flow/read_corner.tcl
puts "$tag reading $::env(ODB)"
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
if {$design ne $::env(LEVEL)} { stop "$::env(ODB) holds design $design, not the level $::env(LEVEL)" }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "$tag parasitics from $::env(SPEF)"
read_spef $::env(SPEF)

# macro pins by direction
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] != 14} { stop "found [llength $macros] macros, not 14" }
set inputs {}
set outputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin name]
        if {[regexp {clk} $name]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
}

set output [open $::env(OUT) w]
puts $output "# corner group slack_ps endpoint"

# Worst path of a group; returns {slack endpoint}.
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    # Slack comes in the first library's unit, ps in this kit.
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc record {group entry} {
    if {![llength $entry]} { stop "no timed path for $group" }
    lassign $entry slack endpoint
    puts [format "%s %-28s %+8.1f ps at %s" $::tag $group $slack $endpoint]
    puts $::output [list $::corner $group [format "%.1f" $slack] $endpoint]
}

record hold_to_macro_inputs [worst -path_delay min -to $inputs]
record setup_to_macro_inputs [worst -path_delay max -to $inputs]
record setup_from_macro_outputs [worst -path_delay max -through $outputs]

# clock-gating checks at each memory clock gate
# Release 1.2 has none: GATES gives the count expected.
set expected [expr {[info exists ::env(GATES)] ? $::env(GATES) : 13}]
set gates [get_cells -quiet -hierarchical *u_clock_gate.u_cell]
if {[llength $gates] != $expected} { stop "found [llength $gates] memory clock gates, not $expected" }
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set name [regsub {\.u_clock_gate\.u_cell$} [get_full_name $gate] ""]
    record "gate_setup $name" [worst -path_delay max -to $enable]
    record "gate_hold $name" [worst -path_delay min -to $enable]
}
close $output
puts "$tag PASS"
exit 0
