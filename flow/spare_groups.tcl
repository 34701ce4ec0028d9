# regions
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]
set macro_top $core_y0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($unit))}]
    }
}
set north_from [expr {$core_y1 - 20.0}]
proc region_of {y} {
    if {$y >= $::north_from} {
        return north
    } elseif {$y >= $::macro_top} {
        return upper
    }
    return channel
}

# group places
set squares_x [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set squares_y [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set targets {}
set unreached 0
for {set j 0} {$j < $squares_y} {incr j} {
    for {set i 0} {$i < $squares_x} {incr i} {
        set x0 [expr {$core_x0 + $i * $pitch}]
        set y0 [expr {$core_y0 + $j * $pitch}]
        set x1 [expr {min($x0 + $pitch, $core_x1)}]
        set y1 [expr {min($y0 + $pitch, $core_y1)}]
        set rows 0
        for {set x [expr {int(floor($x0))}]} {$x < $x1} {incr x} {
            for {set y [expr {int(floor($y0))}]} {$y < $y1} {incr y} {
                if {[dict exists $row_bins "$x,$y"]} {
                    incr rows
                }
            }
        }
        if {$rows < $min_row_share * $pitch * $pitch} continue
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set needs_fabric 0
        if {[region_of $centre_y] eq "north"} {
            set fabric [nearest_clock_net $fabric_buckets $centre_x $centre_y $reach_levels $fabric_reach_from]
            if {[lindex $fabric 3] >= 0} {
                set needs_fabric 1
            }
        }
        set best {}
        set best_score 1e9
        for {set x [expr {$x0 + 3.5}]} {$x <= $x1 - 3.0} {set x [expr {$x + 1.0}]} {
            for {set y [expr {$y0 + 1.5}]} {$y <= $y1 - 1.5} {set y [expr {$y + 1.0}]} {
                if {![dict exists $row_bins [bin_key $x $y]]} continue
                set kept 0
                for {set i_bin [expr {int(floor($x)) - 3}]} {$i_bin <= int(floor($x)) + 3} {incr i_bin} {
                    for {set j_bin [expr {int(floor($y)) - 2}]} {$j_bin <= int(floor($y)) + 1} {incr j_bin} {
                        if {[dict exists $keep_bins "$i_bin,$j_bin"]} {
                            set kept 1
                        }
                    }
                }
                if {$kept} continue
                set room [free_area $free $x $y]
                if {$room < 1.5 * $group_area} continue
                set core_net [nearest_clock_net $core_buckets $x $y $reach_levels $clock_reach]
                set reached [expr {[lindex $core_net 3] >= 0}]
                if {$needs_fabric} {
                    set fabric_net [nearest_clock_net $fabric_buckets $x $y $reach_levels $clock_reach]
                    if {[lindex $fabric_net 3] < 0} {
                        set reached 0
                    }
                }
                # a place in clock reach always wins; among those, the square's centre and room
                set score [expr {abs($x - $centre_x) + abs($y - $centre_y) - 0.5 * $room + ($reached ? 0 : 1000)}]
                if {$score < $best_score} {
                    set best_score $score
                    set best [list $x $y $reached $needs_fabric]
                }
            }
        }
        if {![llength $best]} {
            puts "spares: square $i,$j has rows but no free place outside the keep-out"
            continue
        }
        if {![lindex $best 2]} {
            puts "spares: square $i,$j has its best place [lrange $best 0 1] beyond clock reach (fabric needed: $needs_fabric)"
            incr unreached
        }
        lappend targets $best
    }
}
puts "spares: [llength $targets] groups on $squares_x by $squares_y squares of $pitch um, $unreached beyond clock reach at their target"

# spare cells
# every input is tied low, the clock pins too, so a spare flop is on no clock and no chain
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set spares {}
set spare_nets {}
set group 0
foreach target $targets {
    lassign $target x y reached needs_fabric
    incr group
    set prefix [format "spare_%s_g%03d" [region_of $y] $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    lappend spare_nets $low
    set first_x [expr {$x - 1.4}]
    set second_x [expr {$x - 1.4}]
    foreach {kind master_name} $group_kinds {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$kind in $first_row_kinds} {
            set place_x $first_x
            set place_y $y
            set first_x [expr {$first_x + double([$master getWidth]) / $unit}]
        } else {
            set place_x $second_x
            set place_y [expr {$y - 0.27}]
            set second_x [expr {$second_x + double([$master getWidth]) / $unit}]
        }
        $inst setLocation [expr {int($place_x * $unit)}] [expr {int($place_y * $unit)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
                $iterm connect $low
            }
        }
        lappend spares $inst
    }
}
puts "spares: [llength $spares] spare cells in [llength $targets] groups, [llength $spare_nets] tie nets"

# legalize the spares alone
# the keep-out stands as placement blockages while the spares are legalized, and every
# other cell is locked
set blockages {}
set margin [expr {int($keepout_distance * $unit)}]
foreach name [dict keys $keep_cells] {
    set box [[$block findInst $name] getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "spares: cell $name moved or changed"
        incr moved
    }
}
if {$moved} {
    error "spares: $moved placed cells moved or changed"
}

