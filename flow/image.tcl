# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Hide the supply nets so that cells and macros show
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
