set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# floorplan and placement
# macros, bank channels and standard cells, with every net and every layer above M1
# hidden; the display controls act only in the gui, so they are given to save_image
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock}
foreach layer {V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1800 {*}$options $::env(PICTURE_PNG)
