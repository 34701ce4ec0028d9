# spare rule
# one group on every square of a 15 um grid whose rows cover at least half of it, at a
# place within the square that has free sites, lies clear of the cells on paths within
# 10 ps of failing, and is near an ungated net of each clock that the square needs
set pitch 15.0
set min_row_share 0.5
set keepout_margin_ps 10.0
set keepout_distance 1.5
set clock_reach 8.0
set fabric_reach_from 15.0
set group_kinds {
    dff  SDFHx1_ASAP7_75t_R
    icg  ICGx1_ASAP7_75t_SL
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R
    buf1 BUFx2_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R
}
set first_row_kinds {dff icg tielo tiehi}
set group_area 0.0
foreach {kind master_name} $group_kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
puts [format "spares: a group holds %d cells on %.3f um2" [expr {[llength $group_kinds] / 2}] $group_area]

# 1 um bins
proc bin_key {x y} {
    return "[expr {int(floor($x))}],[expr {int(floor($y))}]"
}

# free area around a place, 6 by 3 bins
proc free_area {free x y} {
    set total 0.0
    for {set i [expr {int(floor($x)) - 3}]} {$i <= int(floor($x)) + 2} {incr i} {
        for {set j [expr {int(floor($y)) - 1}]} {$j <= int(floor($y)) + 1} {incr j} {
            if {[dict exists $free "$i,$j"]} {
                set total [expr {$total + max(0.0, [dict get $free "$i,$j"])}]
            }
        }
    }
    return $total
}

# bins within a distance of the keep-out's cells
proc keep_bin_map {block names distance} {
    set unit [$block getDbUnitsPerMicron]
    set bins [dict create]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {int(floor([$box xMin] / double($unit) - $distance))}]
        set x1 [expr {int(floor([$box xMax] / double($unit) + $distance))}]
        set y0 [expr {int(floor([$box yMin] / double($unit) - $distance))}]
        set y1 [expr {int(floor([$box yMax] / double($unit) + $distance))}]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                dict set bins "$x,$y" 1
            }
        }
    }
    return $bins
}
