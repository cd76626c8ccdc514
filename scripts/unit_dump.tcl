# Cell and net dump for the unit picture

# inputs
foreach name {PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "unit-dump: cannot run: missing setting $name"
        exit 1
    }
}
set has_def [expr {[info exists ::env(DEF)] && $::env(DEF) ne ""}]
set has_odb [expr {[info exists ::env(ODB)] && $::env(ODB) ne ""}]
if {$has_def == $has_odb} {
    puts "unit-dump: cannot run: give DEF or ODB, not both or neither"
    exit 1
}
set layout [expr {$has_def ? $::env(DEF) : $::env(ODB)}]
if {![file readable $layout]} {
    puts "unit-dump: cannot run: missing input $layout"
    exit 1
}
file mkdir $::env(OUT_DIR)

# layout
# A DEF needs the kit's LEFs; a database holds them.
set platform $::env(PLATFORM_DIR)
if {$has_def} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
    foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    puts "unit-dump: reading $layout"
    read_def $layout
} else {
    puts "unit-dump: reading $layout"
    read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "unit-dump: cannot run: no block in $layout"
    exit 1
}
set dbu [expr {double([$block getDefUnits])}]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set file [open $::env(OUT_DIR)/outline.csv w]
puts $file "kind,x0,y0,x1,y1"
foreach {kind box} [list die $die core $core] {
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $file

# cells
# Names go unescaped; none holds a comma.
set file [open $::env(OUT_DIR)/cells.csv w]
puts $file "name,master,type,status,x0,y0,x1,y1"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" \
        [string map {\\ ""} [$inst getName]] [$master getName] [$master getType] [$inst getPlacementStatus] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    incr count
}
close $file
puts "unit-dump: $count cells"

# signal nets: drivers and loads
# One line a net: name, then instance/pin:direction for each pin, then port names.
set file [open $::env(OUT_DIR)/nets.txt w]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set fields [list [string map {\\ ""} [$net getName]] [$net getSigType]]
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        lappend fields "[string map {\\ ""} [[$iterm getInst] getName]]/[$mterm getName]:[$mterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        lappend fields "port:[string map {\\ ""} [$bterm getName]]:[$bterm getIoType]"
    }
    puts $file [join $fields " "]
    incr nets
}
close $file
puts "unit-dump: $nets signal and clock nets"

# netlist of a layout that has none of its own, such as the placed one
# Taps, fillers and end caps stay out, as in the flow's final netlist.
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
    if {![file exists $::env(NETLIST)] || [file size $::env(NETLIST)] == 0} {
        puts "unit-dump: cannot run: no netlist written to $::env(NETLIST)"
        exit 1
    }
    puts "unit-dump: netlist $::env(NETLIST)"
}
puts "unit-dump: done, files in $::env(OUT_DIR)"
