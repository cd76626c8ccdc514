# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros, pins and M7 bands; no supply wiring
# The die with a 4 um margin at 0.3 um a pixel, about 600 pixels wide, so that
# marks can be drawn over the picture at known places.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list [expr {double([$die xMin]) / $dbu - 4}] [expr {double([$die yMin]) / $dbu - 4}] \
    [expr {double([$die xMax]) / $dbu + 4}] [expr {double([$die yMax]) / $dbu + 4}]]
save_image -area $area -resolution 0.3 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement false} $::env(PNG)
