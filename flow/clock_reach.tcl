# clock nets by level
# a net of a clock's tree is ungated until its first clock gate. Behind a root gate (one
# whose tree feeds further gates) it is root-level until the leaf gates, and every net
# behind a leaf gate is a leaf. Buffers and inverters pass the level of their input on.
# An ungated or root-level net that drives only further buffers is a trunk: a branch
# tapped from its long wires misses the clock slew limit.
proc clock_tree_nets {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set above [dict create]
    set depth [dict create]
    set root_gates [dict create]
    set work [list [list [$bterm getNet] - 0]]
    while {[llength $work]} {
        lassign [lindex $work 0] net gate level
        set work [lrange $work 1 end]
        if {[dict exists $above [$net getName]]} continue
        dict set above [$net getName] $gate
        dict set depth [$net getName] $level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* $master] && $pin eq "CLK"} {
                if {$gate ne "-"} {
                    dict set root_gates $gate 1
                }
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend work [list $output [$inst getName] [expr {$level + 1}]]
                }
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend work [list $output $gate $level]
                }
            }
        }
    }
    set classes [dict create]
    dict for {name gate} $above {
        set level [dict get $depth $name]
        set sinks 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set sinks 1
                break
            }
        }
        if {$level == 0} {
            dict set classes $name [list [expr {$sinks ? "ungated" : "trunk"}] -]
        } elseif {$level == 1 && [dict exists $root_gates $gate]} {
            dict set classes $name [list [expr {$sinks ? "root" : "trunk"}] $gate]
        } else {
            dict set classes $name [list leaf $gate]
        }
    }
    return $classes
}

# wire shapes and pins of a clock's nets in 5 um buckets, for nearest-net queries, since
# a metal-only change can join a net anywhere along its wires
proc clock_shape_buckets {block classes} {
    set buckets [dict create]
    set unit [$block getDbUnitsPerMicron]
    set shape [odb::dbShape]
    dict for {name class} $classes {
        set net [$block findNet $name]
        set boxes {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend boxes [list $x $y $x $y]
            }
        }
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} continue
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach box $boxes {
            lassign [lmap value $box {expr {double($value) / $unit}}] x0 y0 x1 y1
            for {set i [expr {int($x0 / 5.0)}]} {$i <= int($x1 / 5.0)} {incr i} {
                for {set j [expr {int($y0 / 5.0)}]} {$j <= int($y1 / 5.0)} {incr j} {
                    dict lappend buckets "$i,$j" [list $x0 $y0 $x1 $y1 $name {*}$class]
                }
            }
        }
    }
    return $buckets
}

# nearest wire or pin of a clock's nets to a point, in um (Manhattan), over the levels
# given; returns net, level, gate and distance, or dashes and -1 when none is in reach
proc nearest_clock_net {buckets x y levels {reach 150.0}} {
    set best {- - - -1}
    set best_distance 1e9
    set column [expr {int($x / 5.0)}]
    set row [expr {int($y / 5.0)}]
    for {set ring 0} {$ring * 5.0 <= $reach + 5.0} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {abs($i - $column) != $ring && abs($j - $row) != $ring} continue
                if {![dict exists $buckets "$i,$j"]} continue
                foreach entry [dict get $buckets "$i,$j"] {
                    lassign $entry x0 y0 x1 y1 name level gate
                    if {$level ni $levels} continue
                    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
                    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
                    set distance [expr {$dx + $dy}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $name $level $gate [format %.2f $distance]]
                    }
                }
            }
        }
        # a ring further out holds nothing nearer than the best found inside it
        if {$best_distance <= $ring * 5.0} break
    }
    if {$best_distance > $reach} {
        return {- - - -1}
    }
    return $best
}
