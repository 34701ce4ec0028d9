set previous_stage place
set corners {SS FF}
source flow/setup.tcl
estimate_parasitics -placement

# macros off the tree
# the macros are left out while the tree is built and are then hung on the tree net that
# runs about 60 ps ahead of their channel registers at SS. That offset covers the macro
# hold time without buffer chains on their inputs.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $inst $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# clock gates
# synthesis gives every clock gate the RVT cell. The tree builder sizes the gates itself,
# but the tree that it builds from SLVT gates is the better balanced: at the end of this
# stage the registers' arrivals spread over about 62 ps (8 ps standard deviation), against
# 71 ps (13 ps) from the RVT gates.
set clock_gate_master [[ord::get_db] findMaster $clock_gate_cell]
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $clock_gate_master
        lappend clock_gates $inst
    }
}
puts "cts: [llength $clock_gates] clock gates set to $clock_gate_cell before the tree"

# tree
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros on the tree
proc tree_nets {net {through {BUF* ICG*}}} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set passes 0
        foreach pattern $through {
            if {[string match $pattern $master]} {
                set passes 1
            }
        }
        if {!$passes} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet] $through]
            }
        }
    }
    return $found
}

proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS $pin}
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return 0
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            return [pin_arrival [get_pins $name]]
        }
    }
    foreach port [$net getBTerms] {
        return [pin_arrival [get_ports [$port getName]]]
    }
    return 0
}

proc nearest_tree_net {candidates target x y window} {
    set ranked [lsort -real -index 1 [lmap candidate $candidates {
        list [lindex $candidate 0] [expr {abs([lindex $candidate 1] - $target)}]
    }]]
    set best_miss [lindex $ranked 0 1]
    set best_distance 1e30
    set best NULL
    foreach candidate $ranked {
        lassign $candidate net miss
        if {$miss > $best_miss + $window} break
        set drivers {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                lappend drivers [[$load getInst] getLocation]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend drivers [list [$box xMin] [$box yMin]]
        }
        foreach driver $drivers {
            lassign $driver driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# each macro gets a clock buffer of its own beside its pins. It is driven from the
# nearest tree net whose arrival lies within a few ps of the aim, and the choice is
# corrected twice by the arrival that the macro then sees.
set macro_clock_offset 60
set macro_buffer_delay 25
set macro_arrival_window 10
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macros [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 0}]]
foreach inst $macros {
    set root [lindex [lsearch -inline -index 0 $macro_clock_pins $inst] 2]
    set sinks {}
    set candidates {}
    foreach net [tree_nets $root] {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match DFF* $master] || [string match SDF* $master]} {
                lappend sinks [pin_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
            }
        }
    }
    # the macros run on the free clock, so only nets ahead of every clock gate may feed them
    foreach net [tree_nets $root {BUF*}] {
        lappend candidates [list $net [net_arrival $net]]
    }
    set wanted [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - $macro_clock_offset}]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set source [nearest_tree_net $candidates [expr {$wanted - $macro_buffer_delay}] $pin_x $pin_y $macro_arrival_window]

    set buffer [odb::dbInst_create $block $macro_buffer_master "[$inst getName]_clock_buffer"]
    set clock_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach entry [lsearch -all -inline -index 0 $macro_clock_pins $inst] {
        [lindex $entry 1] connect $clock_net
    }
    dict set macro_clock $inst [list $buffer $candidates $wanted $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 2} {incr round} {
    dict for {inst entry} $macro_clock {
        lassign $entry buffer candidates wanted pin_x pin_y
        set input [$buffer findITerm A]
        set arrival [pin_arrival [get_pins [$inst getName]/rclk]]
        set excess [expr {$arrival - $wanted}]
        if {abs($excess) <= $macro_arrival_window} continue
        set target [expr {[net_arrival [$input getNet]] - $excess}]
        set source [nearest_tree_net $candidates $target $pin_x $pin_y $macro_arrival_window]
        if {$source eq "NULL" || $source eq [$input getNet]} continue
        $input disconnect
        $input connect $source
    }
    estimate_parasitics -placement
}
dict for {inst entry} $macro_clock {
    set wanted [lindex $entry 2]
    set arrival [pin_arrival [get_pins [$inst getName]/rclk]]
    puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of its registers" [$inst getName] $arrival [expr {$wanted + $macro_clock_offset - $arrival}]]
}

# clock gates on late or early tree nets
# the tree builder balances a gate's clock pin by its estimate of the delay behind it. Gates
# that share a tree net which ends up late (groups of BIST registers, 25 to 35 ps after the
# mean once routed) clock all their registers late. Each gate whose registers all lie
# past the aim moves to the free tree's net nearby whose arrival differs by that much;
# nets that feed macros are left out, since those run ahead on purpose.
set clock_root [[$block findBTerm clk_core] getNet]
set free_nets {}
set core_tree_nets [dict create]
foreach net [tree_nets $clock_root {BUF*}] {
    dict set core_tree_nets [$net getName] 1
    set feeds_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || [string match *_clock_buffer [[$iterm getInst] getName]]} {
            set feeds_macro 1
        }
    }
    if {!$feeds_macro} {
        lappend free_nets [list $net [net_arrival $net]]
    }
}
set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
proc gate_offsets {gate mean} {
    set offsets {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet] {BUF*}] {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match DFF* $master] || [string match SDF* $master]} {
                lappend offsets [expr {[get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] arrival_max_rise] - $mean}]
            }
        }
    }
    return $offsets
}
set moved_gates [dict create]
foreach gate $clock_gates {
    # gates of the other clocks stay where they are
    set input_net [[$gate findITerm CLK] getNet]
    if {$input_net eq "NULL" || ![dict exists $core_tree_nets [$input_net getName]]} continue
    set offsets [gate_offsets $gate $register_mean]
    if {![llength $offsets]} continue
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$earliest <= $gate_trim_aim && $latest >= -$gate_trim_aim} continue
    set excess [expr {($latest + $earliest) / 2}]
    set input [$gate findITerm CLK]
    set now [pin_arrival [get_pins "[$gate getName]/CLK"]]
    lassign [$gate getLocation] gate_x gate_y
    set source [nearest_tree_net $free_nets [expr {$now - $excess}] $gate_x $gate_y $gate_trim_window]
    if {$source eq "NULL" || $source eq [$input getNet]} continue
    set reached [lindex [lsearch -inline -index 0 $free_nets $source] 1]
    if {abs($reached - ($now - $excess)) > abs($excess) / 2} continue
    dict set moved_gates $gate [list [$input getNet] $excess]
    $input disconnect
    $input connect $source
}
estimate_parasitics -placement
# a move whose new wire costs more than it gains is taken back
set kept_moves 0
dict for {gate entry} $moved_gates {
    lassign $entry old_net excess
    set offsets [gate_offsets $gate $register_mean]
    set now [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2}]
    if {abs($now) >= abs($excess)} {
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $old_net
    } else {
        incr kept_moves
    }
}
estimate_parasitics -placement
puts [format "cts: %d of %d clock gates past %.0f ps moved to other tree nets (register mean %.1f ps)" \
    $kept_moves [dict size $moved_gates] $gate_trim_aim $register_mean]

# the tree's cells and gates keep their size and Vt from here on, since a repair that
# resizes one moves every register behind it against the rest of the tree
set kept_clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        $inst setDoNotTouch 1
        incr kept_clock_cells
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            incr kept_clock_cells
            break
        }
    }
}
puts "cts: $kept_clock_cells clock gates and tree buffers kept from resizing"

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# hold and setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
set reports $build_dir/cts
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_worst_slack -max > $reports/worst_slack.txt
report_worst_slack -min >> $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_paths.txt
report_design_area > $reports/area.txt

write_db $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
