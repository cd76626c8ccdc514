# Libraries of one corner

# The flow's release of each cell family is the oldest one in the kit (a later
# SIMPLE release stands beside it). Every Vt is read, so that any cell links.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {R L SL} {
        set releases [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_2*.lib*]]
        if {![llength $releases]} { utl::error FLW 300 "no $corner library for ${family} ${vt}VT" }
        read_liberty [lindex $releases 0]
    }
}

# The macros have one typical view, read at every corner.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
