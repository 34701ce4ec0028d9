# places for spare cells under wires that stay where they are
# a spare may sit where the start layout's metal 2 leaves its own metal 2 clear (the flop
# and the clock gate draw there) and leaves each connected pin at least one free spot on
# a metal 2 track for a via. Clearances: 0.06 um along a track (end of line), and on the
# next track only near a wire's end (corner spacing); a wire running past on the next
# track is at the rule's spacing already.
set spare_clear_along 60
set spare_clear_corner 30
set spare_via_half_length 50
set spare_via_half_height 10

# metal 2 boxes by 2 um bucket, with their nets: from ordinary wires or from special ones
proc metal2_map {block layer special} {
    set map [dict create]
    set unit [$block getDbUnitsPerMicron]
    set boxes {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$special} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
                    }
                }
            }
        }
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                }
            }
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / (2 * $unit)}]} {$i <= $x1 / (2 * $unit)} {incr i} {
            for {set j [expr {$y0 / (2 * $unit)}]} {$j <= $y1 / (2 * $unit)} {incr j} {
                dict lappend map "$i,$j" $box
            }
        }
    }
    return $map
}

# a master's shapes on a layer at a place: its obstructions and pins, or the pins that
# carry a net alone
proc placed_boxes {master x y orient layer {pins {}} {obstructions 1}} {
    set boxes {}
    if {$obstructions} {
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[llength $pins] && [$mterm getName] ni $pins} continue
        if {!$obstructions && ![llength $pins]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set placed {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        switch $orient {
            R0 { lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
            MX { lappend placed [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
            MY { lappend placed [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
            R180 { lappend placed [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
            default { error "orientation $orient" }
        }
    }
    return $placed
}

proc map_boxes {map unit x0 y0 x1 y1} {
    set found {}
    for {set i [expr {$x0 / (2 * $unit) - 1}]} {$i <= $x1 / (2 * $unit)} {incr i} {
        for {set j [expr {$y0 / (2 * $unit) - 1}]} {$j <= $y1 / (2 * $unit)} {incr j} {
            if {[dict exists $map "$i,$j"]} {
                lappend found {*}[dict get $map "$i,$j"]
            }
        }
    }
    return $found
}

# nets whose metal 2 lies too near a cell's own metal 2 at a place
proc metal2_conflicts {map unit layer master x y orient} {
    global spare_clear_along spare_clear_corner
    set nets {}
    foreach box [placed_boxes $master $x $y $orient $layer] {
        lassign $box x0 y0 x1 y1
        foreach wire [map_boxes $map $unit [expr {$x0 - $spare_clear_along}] [expr {$y0 - $spare_clear_corner}] \
                          [expr {$x1 + $spare_clear_along}] [expr {$y1 + $spare_clear_corner}]] {
            lassign $wire a b c d net
            if {$net in $nets} continue
            set same_track [expr {$d > $y0 && $b < $y1}]
            set near_track [expr {$d > $y0 - $spare_clear_corner && $b < $y1 + $spare_clear_corner}]
            if {$same_track && $c > $x0 - $spare_clear_along && $a < $x1 + $spare_clear_along} {
                lappend nets $net
            } elseif {!$same_track && $near_track && $c > $x0 - $spare_clear_along && $a < $x1 + $spare_clear_along} {
                # a wire on the next track counts only where one of its ends lies near the cell's shape
                if {($a > $x0 - $spare_clear_along && $a < $x1 + $spare_clear_along) ||
                    ($c > $x0 - $spare_clear_along && $c < $x1 + $spare_clear_along)} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# every connected pin has a free spot for a via on some metal 2 track across it
proc pins_reachable {map unit layer_m1 tracks master x y orient pins} {
    global spare_via_half_length spare_via_half_height
    foreach pin $pins {
        # a pin drawn on metal 2 is reached on that layer or from above
        if {[llength [placed_boxes $master $x $y $orient $::spare_layer_m2 [list $pin] 0]]} continue
        set reachable 0
        foreach box [placed_boxes $master $x $y $orient $layer_m1 [list $pin] 0] {
            lassign $box x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2}]
            set first [expr {max(0, [lsearch -sorted -integer -bisect $tracks $y0])}]
            foreach track [lrange $tracks $first end] {
                if {$track > $y1} break
                if {$track < $y0} continue
                set free 1
                foreach wire [map_boxes $map $unit [expr {$middle - $spare_via_half_length}] [expr {$track - $spare_via_half_height}] \
                                  [expr {$middle + $spare_via_half_length}] [expr {$track + $spare_via_half_height}]] {
                    lassign $wire a b c d
                    if {$c > $middle - $spare_via_half_length && $a < $middle + $spare_via_half_length &&
                        $d > $track - $spare_via_half_height && $b < $track + $spare_via_half_height} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set reachable 1
                    break
                }
            }
            if {$reachable} break
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# cells in rows, keyed by the row's lower edge
proc row_occupancy {block} {
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box getDY] == [[$inst getMaster] getHeight] && [[$inst getMaster] getType] ne "BLOCK"} {
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    return $occupied
}

proc row_segments {block} {
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $segments
}

# best free place within reach of a cell: every pin reachable, no fixed net in the way of
# its own metal 2, fewest nets that make way, then nearest. Returns x, y, orientation and
# those nets, or nothing.
proc spare_place {inst reach context} {
    dict with context {}
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x_now y_now
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    set best {}
    set best_score 1e15
    foreach y [lsort -integer [dict keys $segments]] {
        set dy [expr {abs($y - $y_now)}]
        if {$dy > $reach} continue
        set taken {}
        if {[dict exists $occupied $y]} {
            foreach interval [dict get $occupied $y] {
                if {[lindex $interval 2] ne $name} {
                    lappend taken $interval
                }
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach segment [dict get $segments $y] {
            lassign $segment row_x0 row_x1 orient site
            set gap_from $row_x0
            foreach interval [concat $taken [list [list $row_x1 $row_x1 end]]] {
                lassign $interval a b
                if {$b <= $gap_from} continue
                set gap_to [expr {min($a, $row_x1)}]
                set low [expr {max($gap_from, $x_now - $reach)}]
                set high [expr {min($gap_to - $width, $x_now + $reach)}]
                set low [expr {$row_x0 + (($low - $row_x0 + $site - 1) / $site) * $site}]
                for {set x $low} {$x <= $high} {incr x $site} {
                    set distance [expr {abs($x - $x_now) + $dy}]
                    if {$distance >= $best_score} continue
                    if {[{*}$keepout $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
                    set nets [metal2_conflicts $map $unit $layer_m2 $master $x $y $orient]
                    set score [expr {[llength $nets] * 1e12 + $distance}]
                    if {$score >= $best_score} continue
                    set fixed 0
                    foreach net $nets {
                        if {[dict exists $fixed_nets $net]} {
                            set fixed 1
                        }
                    }
                    if {$fixed} continue
                    if {![pins_reachable $map $unit $layer_m1 $tracks $master $x $y $orient $pins]} continue
                    set best [list $x $y $orient $nets]
                    set best_score $score
                }
                set gap_from [expr {max($gap_from, $b)}]
                if {$gap_from >= $row_x1} break
            }
        }
    }
    return $best
}

# moves a cell to a place that spare_place gave, keeping the occupancy up to date
proc move_spare {inst place occupied_name} {
    upvar $occupied_name occupied
    lassign $place x y orient
    set box [$inst getBBox]
    set kept {}
    foreach interval [dict get $occupied [$box yMin]] {
        if {[lindex $interval 2] ne [$inst getName]} {
            lappend kept $interval
        }
    }
    dict set occupied [$box yMin] $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}

# the keep-out's cells with a margin, in 2 um buckets, for in_keepout
proc keepout_boxes {block names margin} {
    set boxes [dict create]
    set unit [$block getDbUnitsPerMicron]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set kept [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set i [expr {[lindex $kept 0] / (2 * $unit)}]} {$i <= [lindex $kept 2] / (2 * $unit)} {incr i} {
            for {set j [expr {[lindex $kept 1] / (2 * $unit)}]} {$j <= [lindex $kept 3] / (2 * $unit)} {incr j} {
                dict lappend boxes "$i,$j" $kept
            }
        }
    }
    return $boxes
}

proc in_keepout {x0 y0 x1 y1} {
    global keep_boxes unit
    for {set i [expr {$x0 / (2 * $unit)}]} {$i <= $x1 / (2 * $unit)} {incr i} {
        for {set j [expr {$y0 / (2 * $unit)}]} {$j <= $y1 / (2 * $unit)} {incr j} {
            if {![dict exists $keep_boxes "$i,$j"]} continue
            foreach box [dict get $keep_boxes "$i,$j"] {
                lassign $box a b c d
                if {$c > $x0 && $a < $x1 && $d > $y0 && $b < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# every connected signal pin of a cell
proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}
