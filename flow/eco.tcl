# routed parasitics
# the route stage extracts after writing its database, and one rule set serves both corners
set previous_stage route
set corners {SS FF}
set clock_tree_built 1
set parasitics_stage route
source flow/setup.tcl

set reports $build_dir/eco
source flow/clock_trim.tcl
report_worst_slack -max > $reports/before.txt
report_worst_slack -min >> $reports/before.txt
report_tns >> $reports/before.txt

# only new and resized cells move in legalization, and the wires of every net whose pins
# changed or moved are routed again
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc route_changes {block before reports layers} {
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend kept $inst
            }
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt

    lassign [split $layers -] bottom top
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    if {![llength [info procs close_route]]} {
        return
    }
    set remaining [close_route $bottom $top]

    # the router goes on from its own wires first, and the nets at markers that are
    # still left are then routed anew
    for {set attempt 0} {$remaining > 0 && $attempt < 2} {incr attempt} {
        detailed_route -output_drc $reports/drc_left.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set remaining [close_route $bottom $top]
    }
    for {set attempt 0} {$remaining > 0 && $attempt < 2} {incr attempt} {
        detailed_route -output_drc $reports/drc_left.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set report [open $reports/drc_left.rpt]
        set marked [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
        close $report
        if {![llength $marked]} {
            set remaining [close_route $bottom $top]
            continue
        }
        global_route -start_incremental
        foreach entry $marked {
            set net [$block findNet [string map {\\ ""} [string range $entry 4 end]]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: [llength $marked] nets at markers routed anew"
        global_route -end_incremental -congestion_report_file $reports/congestion.rpt
        detailed_route -output_drc $reports/drc_left.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set remaining [close_route $bottom $top]
    }
}

proc annotate {reports corners rules design} {
    extract_parasitics -ext_model_file $rules
    write_spef $reports/$design.spef
    foreach corner $corners {
        read_spef -corner $corner $reports/$design.spef
    }
}

proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# repair on the routed wires
# a margin on slew and load leaves room for the longer routes that the router can give
# the new buffers' nets
set block [ord::get_db_block]
remove_fillers
set before [cell_state $block]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers on late paths
# the import inputs need hold delay at the fast corner and lose it again as setup at the
# slow one. An SLVT buffer's delay grows 1.63 times from the fast to the slow corner at
# light load, an RVT one's 1.90 times, so on every path from an input that misses setup
# the hold buffers are taken out and put back from SLVT buffers alone. Paths between
# registers are left alone, because rebuilding the hold buffers at the macro pins crowded
# the router there.
# Paths up to 20 ps over the margin are taken too, because the later rounds of this stage
# can still take a few ps from them, and hold buffers put in before routing can hold
# 30 ps more than the fast corner needs.
set late_buffers [dict create]
set late_ends [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + 20}] -group_path_count 100000 -endpoint_path_count 1]
foreach end $late_ends {
    if {![get_property [get_property $end startpoint] is_port]} continue
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_property $pin instance]
        if {[string match hold* [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]]} {
            dict set late_buffers [get_full_name $inst] 1
        }
    }
}
puts "eco: [llength $late_ends] endpoints within 20 ps of the setup margin, [dict size $late_buffers] hold buffers on those from inputs"
if {[dict size $late_buffers] > 0} {
    remove_buffers [get_cells [dict keys $late_buffers]]
    set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
    set_dont_use $slower_buffers
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $slower_buffers
}
repair_timing -setup -setup_margin $setup_margin
route_changes $block $before $reports $signal_layers

# limits on the new wires
# a net that the router takes round a crowded spot can still end over the slew limit, so
# the drivers are repaired again on the extracted wires
annotate $reports $corners $rcx_rules $design
set violations [limit_violations]
puts "eco: $violations slew, load or fanout violations after routing"
if {$violations > 0} {
    set before [cell_state $block]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -hold -hold_margin $hold_margin
    route_changes $block $before $reports $signal_layers
    annotate $reports $corners $rcx_rules $design
    puts "eco: [limit_violations] slew, load or fanout violations after the second round"
}

# drivers left over a limit
# the repair times the new wires by their global routes, and a detailed route that runs
# longer can leave a load pin a few percent over the slew limit. Such a net's driver is
# sized up in place (a buffer or inverter by two steps), and its wires are routed again. A larger buffer
# loads the net before it, so this is repeated up to three times.
proc size_over_limits {block reports corners rcx_rules design signal_layers dont_use_cells} {
    set stronger {BUFx2 BUFx4 BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12
                  INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8}
    for {set pass 0} {$pass < 3} {incr pass} {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
        set sized {}
        foreach {-> name pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
            foreach iterm [list [$inst findITerm $pin]] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[lsearch -exact $sized [$cell getName]] >= 0 || [$cell isDoNotTouch]} continue
                    if {![regexp {^(\S+x)([0-9]+)(f?)(_ASAP7_75t_\S+)$} [[$cell getMaster] getName] -> base drive fast kind]} continue
                    set master NULL
                    if {[dict exists $stronger $base$drive$fast]} {
                        set master [[ord::get_db] findMaster [dict get $stronger $base$drive$fast]$kind]
                    } else {
                        # other cells, flops among them, take the next drive strength of their kind
                        for {set larger [expr {$drive + 1}]} {$larger <= $drive + 3 && $master eq "NULL"} {incr larger} {
                            set master [[ord::get_db] findMaster $base$larger$fast$kind]
                        }
                    }
                    foreach pattern $dont_use_cells {
                        if {$master ne "NULL" && [string match $pattern [$master getName]]} {
                            set master NULL
                        }
                    }
                    if {$master ne "NULL"} {
                        $cell swapMaster $master
                        lappend sized [$cell getName]
                    }
                }
            }
        }
        if {![llength $sized]} {
            break
        }
        puts "eco: [llength $sized] drivers sized up on nets over a limit"
        set before [cell_state $block]
        foreach name $sized {
            dict set before $name [list {} {} {}]
        }
        global_route -start_incremental
        route_changes $block $before $reports $signal_layers
        annotate $reports $corners $rcx_rules $design
        puts "eco: [limit_violations] slew, load or fanout violations after sizing"
    }
}
size_over_limits $block $reports $corners $rcx_rules $design $signal_layers $dont_use_cells

# later capture clocks
# port paths that still miss setup, the drain's stall to its clock gates' enables among
# them, take a later capture clock where the port-skew window leaves room, and the new
# buffers' nets are routed. A branch's latest register may end 28 ps after the mean
# (sign-off's window is 35.45 ps), with 2 ps over the setup miss and as much left of
# setup and hold around the branch; the clock trim below leaves these branches alone.
# (A margin of 5 ps took the worst setup slack to -23.3 ps after this step and -13.1 ps
# after the last round, against -10.1 and -1.3 ps with 2.)
set clock_skew_aim 28
set clock_skew_margin 2
set clock_skew_window 12
set clock_skew_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set before [cell_state $block]
global_route -start_incremental
set moves [clock_skew_for_setup $block clk_core $clock_skew_aim $clock_skew_margin $clock_skew_window $clock_skew_buffers]
route_changes $block $before $reports $signal_layers
annotate $reports $corners $rcx_rules $design
puts "eco: [llength $moves] capture branches behind delay buffers, worst setup slack now [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# last round
# the limit rounds reroute nets and move setup by a few ps, so setup and hold are
# repaired once more on the extracted wires. No cell is sized down here: with the delay
# buffers in, the round sized 12 cells down, and once routed a register output in bank 2
# stood at 401 ps of slew and the worst setup slack at -41.7 ps, from -10.1 ps before it.
if {[worst_slack -max] < 0} {
    set before [cell_state $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_size_down
    repair_timing -hold -hold_margin $hold_margin
    route_changes $block $before $reports $signal_layers
    annotate $reports $corners $rcx_rules $design
    puts "eco: worst setup slack [format %.2f [worst_slack -max]] ps and [limit_violations] limit violations after the last round"
    size_over_limits $block $reports $corners $rcx_rules $design $signal_layers $dont_use_cells
}
# last setup misses
# the RVT cells of a path still short of setup, its capture register among them, are
# swapped for their LVT twins, which keep the footprint and the pins, so no wire moves.
# A clock gate at the end of such a path takes the SLVT twin, whose enable setup time is
# 23 ps shorter at SS (34 against 57 ps); the clock trim below then evens out its branch.
# The swaps are taken back if hold then fails.
set swapped {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_property [get_property $point pin] instance]]]]
        if {$inst eq "NULL" || [lsearch -exact -index 0 $swapped [$inst getName]] >= 0} continue
        set slower [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $slower]} continue
        if {[string match ICG* $slower]} {
            set faster [[ord::get_db] findMaster [string range $slower 0 end-1]SL]
        } else {
            set faster [[ord::get_db] findMaster [string range $slower 0 end-1]L]
        }
        if {$faster ne "NULL"} {
            clock_trim_swap $inst $faster
            lappend swapped [list [$inst getName] $slower]
        }
    }
}
if {[llength $swapped]} {
    if {[worst_slack -min] < 0} {
        foreach entry $swapped {
            lassign $entry name slower
            clock_trim_swap [$block findInst $name] [[ord::get_db] findMaster $slower]
        }
        puts "eco: [llength $swapped] swaps to LVT taken back, because hold failed with them"
    } else {
        puts "eco: [llength $swapped] cells on paths short of setup swapped to LVT, worst setup slack now [format %.2f [worst_slack -max]] ps"
    }
}
# clock arrival trim
# the Vt of the leaf cells of branches that routing left late or early is stepped, and
# the steps are taken back if they cost hold or setup. The heads of the delayed branches
# and their delay buffers keep their cells; the cells behind a delayed gate may step, and
# so make room for the second pass below.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set trimmed [clock_trim $block clk_core $clock_trim_aim 4 [lmap move $moves {lindex $move 0}]]
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "eco: clock trim swapped %d cells; worst setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
    [llength $trimmed] $setup_before $setup_after $hold_before $hold_after]
if {($hold_after < 0 && $hold_after < $hold_before) || ($setup_after < 0 && $setup_after < $setup_before)} {
    foreach entry [lreverse $trimmed] {
        lassign $entry name master
        clock_trim_swap [$block findInst $name] [[ord::get_db] findMaster $master]
    }
    puts "eco: clock trim taken back"
}
# misses of a few ps that the last round leaves get a second pass of later capture clocks,
# which no hold repair follows, so scan-in hold is checked too. Its branches may end up to
# 32 ps after the mean.
if {[worst_slack -max] < 0} {
    set before [cell_state $block]
    global_route -start_incremental
    lappend moves {*}[clock_skew_for_setup $block clk_core 32 $clock_skew_margin $clock_skew_window $clock_skew_buffers {D SI}]
    route_changes $block $before $reports $signal_layers
    annotate $reports $corners $rcx_rules $design
    puts "eco: worst setup slack [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps after the second pass"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_worst_slack -max > $reports/after.txt
report_worst_slack -min >> $reports/after.txt

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def
