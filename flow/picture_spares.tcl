set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# the die alone, as in the release picture, so that a micron maps to a fixed share of
# the image's width
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock}
foreach layer {V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set width_um [expr {double([$die dx]) / $unit}]
set height_um [expr {double([$die dy]) / $unit}]
set pixels 1800
save_image -area [list 0 0 $width_um $height_um] -width $pixels {*}$options $::env(PICTURE_PNG)

# one outline a spare group, drawn over the image afterwards
set scale [expr {$pixels / $width_um}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_g[0-9]+} [$inst getName] group]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $edges
}
set draw [open $::env(PICTURE_DRAW) w]
dict for {group edges} $groups {
    lassign $edges x0 y0 x1 y1
    set left [expr {int($x0 / double($unit) * $scale) - 4}]
    set right [expr {int($x1 / double($unit) * $scale) + 4}]
    set top [expr {int(($height_um - $y1 / double($unit)) * $scale) - 4}]
    set bottom [expr {int(($height_um - $y0 / double($unit)) * $scale) + 4}]
    puts $draw "rectangle $left,$top $right,$bottom"
}
close $draw
puts "picture: [dict size $groups] spare groups outlined"
