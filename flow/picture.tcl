# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros, pins and M7 bands; no supply wiring
save_image -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement false} $::env(PNG)
