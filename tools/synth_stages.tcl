# Synthesis again, with its inner stages for equivalence

# The stages guide eqcheck and change nothing in the netlist. Make compares
# this run's netlist with the flow's.
foreach name {TOP STAGES_DIR OUT_DIR RTL_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "synth-stages: missing setting $name"
        exit 1
    }
}
puts "synth-stages: $::env(TOP), stages in $::env(STAGES_DIR)"
rename synthesize gatesyn_synthesize
proc synthesize {args} {
    gatesyn_synthesize {*}$args -stages $::env(STAGES_DIR)
}

# tools/synth.tcl takes the top from TOP
set argv [concat [list $::env(OUT_DIR)] $::env(RTL_FILES)]
source tools/synth.tcl
