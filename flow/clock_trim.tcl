# clock arrival trim on a routed tree
# sign-off holds every register on a port path to within 5% of the period of the mean
# clock arrival at those registers, at every corner. Routing moves a few branches of the
# balanced tree late or early, so the leaf cells of those branches (the leaf buffer and
# the clock gate above it) take a faster or a slower Vt. The flavours share footprint and
# pins, so no wire moves. A round reads the arrivals at the slow corner again, and the
# rounds stop when no branch is outside the aim.
proc clock_trim_arrivals {block clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        lappend arrivals [list $inst [$inst findITerm [string range $name [expr {$slash + 1}] end]] $arrival]
    }
    return $arrivals
}

proc clock_trim_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the next Vt of a cell in the given direction: faster is RVT, LVT, SLVT
proc clock_trim_step {inst direction} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
        return NULL
    }
    set order {R L SL}
    set next [expr {[lsearch $order $vt] + $direction}]
    if {$next < 0 || $next > 2} {
        return NULL
    }
    return [[ord::get_db] findMaster $base[lindex $order $next]]
}

# the tree's cells are kept from the repairs by dont_touch, which a swap lifts for itself
proc clock_trim_swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

proc clock_trim {block clock aim rounds {kept_heads {}}} {
    set changed {}
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [clock_trim_arrivals $block $clock]
        if {![llength $arrivals]} {
            error "clock trim: no register arrivals for $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 2}]] / [llength $arrivals]}]
        # branches by leaf cell
        set branches [dict create]
        foreach entry $arrivals {
            lassign $entry inst iterm arrival
            set leaf [clock_trim_driver [$iterm getNet]]
            if {$leaf eq "NULL"} continue
            dict lappend branches [$leaf getName] [expr {$arrival - $mean}]
        }
        set swaps 0
        set late 0
        set early 0
        dict for {name offsets} $branches {
            set latest [tcl::mathfunc::max {*}$offsets]
            set earliest [tcl::mathfunc::min {*}$offsets]
            if {$latest > $aim && $earliest > -$aim} {
                set direction 1
                incr late
            } elseif {$earliest < -$aim && $latest < $aim} {
                set direction -1
                incr early
            } else {
                continue
            }
            # the clock gate above a leaf buffer speeds up first, when that buffer is its only
            # load; a gate is never slowed, since its enable's setup time would grow
            set leaf [$block findInst $name]
            if {$direction < 0 && [string match ICG* [[$leaf getMaster] getName]]} continue
            if {$name in $kept_heads} continue
            set cells [list $leaf]
            set input NULL
            foreach iterm [$leaf getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            set gate [clock_trim_driver $input]
            if {$direction > 0 && $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && [llength [$input getITerms]] == 2} {
                set cells [list $gate $leaf]
            }
            # a late branch whose leaf and gate are already the fastest speeds up a buffer or
            # gate further up, if no register behind that cell is early
            if {$direction > 0} {
                set upper [lindex $cells 0]
                for {set level 0} {$level < 3} {incr level} {
                    set input NULL
                    foreach iterm [$upper getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                            set input [$iterm getNet]
                        }
                    }
                    set upper [clock_trim_driver $input]
                    if {$upper eq "NULL" || ![string match {[BI][UC][FG]*} [[$upper getMaster] getName]]} break
                    if {[$upper getName] in $kept_heads || [string match clock_skew_buffer_* [$upper getName]]} break
                    set behind {}
                    foreach register [clock_skew_registers $upper] {
                        lappend behind [expr {[get_property [get_pins "[$register getName]/CLK"] arrival_max_rise] - $mean}]
                    }
                    if {![llength $behind] || [tcl::mathfunc::min {*}$behind] < 0} break
                    lappend cells $upper
                }
            }
            foreach cell $cells {
                set master [clock_trim_step $cell $direction]
                if {$master ne "NULL"} {
                    lappend changed [list [$cell getName] [[$cell getMaster] getName]]
                    clock_trim_swap $cell $master
                    incr swaps
                    break
                }
            }
        }
        puts [format "clock trim: round %d, mean %.1f ps, %d late and %d early branches past %.1f ps, %d cells swapped" \
            $round $mean $late $early $aim $swaps]
        if {$swaps == 0} {
            break
        }
    }
    return $changed
}

# later capture clocks for setup, within the port-skew window
# an endpoint short of setup whose capture branch has room under the window takes a later
# clock: the branch's head (the clock gate of an enable, or the leaf buffer of a register)
# gets a delay buffer in front of it, beside it. A buffer goes in
# only where every register of the branch stays within the aim of the mean, and the
# paths that start and end at those registers keep the added delay as setup and hold
# slack: at the data pins alone where a hold repair follows, else at scan-in too.
proc clock_skew_net_arrival {net} {
    set driver [clock_trim_driver $net]
    if {$driver eq "NULL"} {
        foreach port [$net getBTerms] {
            return [get_property [get_ports [$port getName]] arrival_max_rise]
        }
        return ""
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return ""
}

# nets reached from a net through buffers only
proc clock_skew_buffered {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend found {*}[clock_skew_buffered [$output getNet]]
        }
    }
    return $found
}

# registers clocked behind a head cell, through buffers
proc clock_skew_registers {head} {
    set output NULL
    foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} {
        return {}
    }
    set registers {}
    foreach net [clock_skew_buffered $output] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] || [string match SDF* $master]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc clock_skew_for_setup {block clock aim margin window delay_buffers {hold_pins D}} {
    # a clock gate at the end of such a path first takes the SLVT twin, whose enable setup
    # time is shorter (34 against 41 and 57 ps at SS) and whose branch comes earlier
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set inst [$block findInst [get_full_name [get_property [get_property $end endpoint] instance]]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master -> base]} {
            clock_trim_swap $inst [[ord::get_db] findMaster ${base}SL]
            puts "clock skew: $master of [$inst getName] swapped to ${base}SL"
        }
    }
    set arrivals [clock_trim_arrivals $block $clock]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 2}]] / [llength $arrivals]}]
    # heads and the delay each one needs
    set needs [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set head $inst
        } elseif {[string match DFF* $master] || [string match SDF* $master]} {
            set head [clock_trim_driver [[$inst findITerm CLK] getNet]]
            if {$head eq "NULL" || ![string match BUF* [[$head getMaster] getName]]} continue
        } else {
            continue
        }
        set need [expr {$margin - [get_property $end slack]}]
        if {![dict exists $needs [$head getName]] || [dict get $needs [$head getName]] < $need} {
            dict set needs [$head getName] $need
        }
    }
    set moves {}
    dict for {name need} $needs {
        set head [$block findInst $name]
        set registers [clock_skew_registers $head]
        if {![llength $registers]} continue
        # a leaf buffer qualifies only if it drives registers alone
        if {[string match BUF* [[$head getMaster] getName]] && [llength [[[$head findITerm Y] getNet] getITerms]] != [llength $registers] + 1} continue
        set latest -1e9
        set out_setup 1e9
        set in_hold 1e9
        foreach register $registers {
            set offset [expr {[get_property [get_pins "[$register getName]/CLK"] arrival_max_rise] - $mean}]
            set latest [expr {max($latest, $offset)}]
            foreach iterm [$register getITerms] {
                set pin_name [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set slack [get_property [get_pins "[$register getName]/$pin_name"] slack_max]
                    if {$slack ne "" && $slack ne "INF"} {
                        set out_setup [expr {min($out_setup, $slack)}]
                    }
                } elseif {$pin_name in $hold_pins} {
                    set slack [get_property [get_pins "[$register getName]/$pin_name"] slack_min]
                    if {$slack ne "" && $slack ne "INF"} {
                        set in_hold [expr {min($in_hold, $slack)}]
                    }
                }
            }
        }
        if {$latest + $need > $aim || $out_setup < $need + $margin || $in_hold < $need + $margin} {
            puts [format "clock skew: %s needs %.1f ps, no room (latest register %+.1f ps, setup after it %.1f ps, hold %.1f ps)" \
                $name $need $latest $out_setup $in_hold]
            continue
        }
        # a delay buffer in front of the head, the slowest of those whose delay stays within
        # the window over what is needed
        set input NULL
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} continue
        set pin "$name/[[$input getMTerm] getName]"
        set now [get_property [get_pins $pin] arrival_max_rise]
        # a delay buffer already in front of the head first takes a slower Vt
        set driver [clock_trim_driver [$input getNet]]
        if {$driver ne "NULL" && [string match clock_skew_buffer_* [$driver getName]]} {
            set was [[$driver getMaster] getName]
            set slower [clock_trim_step $driver -1]
            if {$slower ne "NULL"} {
                clock_trim_swap $driver $slower
                set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $now}]
                if {$added >= $need && $latest + $added <= $aim && $out_setup >= $added + $margin && $in_hold >= $added + $margin} {
                    lappend moves [list $name [[$input getNet] getName] [$driver getName]]
                    puts [format "clock skew: %s, its delay buffer %s from %s to %s, %.1f ps later for %.1f ps needed" \
                        $name [$driver getName] $was [$slower getName] $added $need]
                    continue
                }
                clock_trim_swap $driver [[ord::get_db] findMaster $was]
            }
        }
        set old [$input getNet]
        set count 0
        while {[$block findInst "clock_skew_buffer_$count"] ne "NULL"} {
            incr count
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_buffers 0]] "clock_skew_buffer_$count"]
        set net [odb::dbNet_create $block "clock_skew_net_$count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
        set kept [$head isDoNotTouch]
        $head setDoNotTouch 0
        $input disconnect
        $input connect $net
        $head setDoNotTouch $kept
        $buffer setLocation {*}[$head getLocation]
        $buffer setPlacementStatus PLACED
        set chosen ""
        foreach master $delay_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $now}]
            if {$added >= $need && $added <= $need + $window} {
                set chosen $master
                break
            }
            if {$added < $need} {
                set chosen $master
            }
        }
        if {$chosen eq ""} {
            set chosen [lindex $delay_buffers 0]
        }
        $buffer swapMaster [[ord::get_db] findMaster $chosen]
        set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $now}]
        # the delay that the buffer gives must also fit the branch's room
        if {$latest + $added > $aim || $out_setup < $added + $margin || $in_hold < $added + $margin} {
            $head setDoNotTouch 0
            $input disconnect
            $input connect $old
            $head setDoNotTouch $kept
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts [format "clock skew: %s needs %.1f ps, the fastest buffer gives %.1f ps, more than the branch has room for" $name $need $added]
            continue
        }
        $buffer setDoNotTouch 1
        lappend moves [list $name [$old getName] [$buffer getName]]
        puts [format "clock skew: %s behind %s (%s), %.1f ps later for %.1f ps needed" $name [$buffer getName] $chosen $added $need]
    }
    return $moves
}
