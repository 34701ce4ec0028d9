# long macro clock branches off the trunks, on the routed database
# the clock tree stage hangs each macro's clock buffer on the tree net whose arrival best
# meets its aim, and a net whose driver lies far from the macro can win. With placement
# parasitics that long branch looks cheap; routed, it loads the whole trunk: a branch of
# 164 um gave its trunk 171 ps of slew and put the 306 registers behind that trunk up to
# 78 ps after the mean. Moving the branch in the clock tree stage changed every later
# repair, and the routed repair then cycled between 150 and 900 markers over one macro
# pair. So the branch moves here, on the routed database: each macro buffer whose source
# driver lies beyond the reach takes a repeater of its own beside that driver, on the
# driver's input net (a sibling of the driver, so about the same arrival), and only the
# clock nets concerned are routed again. Setup and hold are then repaired on the
# extracted wires.
set previous_stage eco
set corners {SS FF}
set clock_tree_built 1
set parasitics_stage eco
source flow/setup.tcl

set reports $build_dir/branches
set block [ord::get_db_block]
set macro_branch_reach 60
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
report_worst_slack -max > $reports/before.txt
report_worst_slack -min >> $reports/before.txt

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# the changed cells are legalized with every other cell held, and the wires of each net
# whose pins changed or moved are routed again
proc route_changed {block before extra_nets reports} {
    global signal_layers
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
    foreach net $extra_nets {
        dict set touched [$net getName] $net
    }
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
    puts "branches: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    if {[llength [info procs close_route]]} {
        set remaining [close_route $bottom $top]
        if {$remaining > 0} {
            detailed_route -output_drc $reports/drc_left.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
            close_route $bottom $top
        }
    }
}

proc annotate {reports corners rules design} {
    extract_parasitics -ext_model_file $rules
    write_spef $reports/$design.spef
    foreach corner $corners {
        read_spef -corner $corner $reports/$design.spef
    }
}

# repeaters
remove_fillers
set before [cell_state $block]
global_route -start_incremental
set changed_nets {}
foreach buffer [$block getInsts] {
    if {![string match *_clock_buffer [$buffer getName]]} continue
    set input [$buffer findITerm A]
    set source [$input getNet]
    set driver [net_driver $source]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]
    if {$distance <= $macro_branch_reach * 1000} continue
    set parent [[$driver findITerm A] getNet]
    set name [string range [$buffer getName] 0 end-[string length _buffer]]
    set repeater [odb::dbInst_create $block $macro_buffer_master ${name}_repeater]
    set branch_net [odb::dbNet_create $block ${name}_branch]
    $branch_net setSigType CLOCK
    [$repeater findITerm A] connect $parent
    [$repeater findITerm Y] connect $branch_net
    $repeater setLocation $driver_x $driver_y
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    # the tree's cells are kept from resizing since the clock tree stage
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $branch_net
    $buffer setDoNotTouch 1
    lappend changed_nets $source $parent $branch_net
    puts [format "branches: %s branch of %.1f um starts at a repeater beside %s, on %s" \
        [$buffer getName] [expr {$distance / 1000.0}] [$driver getName] [$parent getName]]
}
route_changed $block $before $changed_nets $reports
annotate $reports $corners $rcx_rules $design
report_worst_slack -max > $reports/moved.txt
report_worst_slack -min >> $reports/moved.txt
report_tns >> $reports/moved.txt
puts [format "branches: after the move, worst setup slack %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# repair on the extracted wires
# registers behind a trunk that the long branch slowed now take their clock earlier. The
# input paths into them carry hold buffers sized for the late clock, so on every path
# from an input that misses setup the hold buffers are taken out and put back from SLVT
# buffers alone, as in the routed repair; setup and hold are then repaired once.
set before [cell_state $block]
global_route -start_incremental
set late_buffers [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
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
puts "branches: [dict size $late_buffers] hold buffers on input paths short of setup"
if {[dict size $late_buffers] > 0} {
    remove_buffers [get_cells [dict keys $late_buffers]]
    set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
    set_dont_use $slower_buffers
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $slower_buffers
}
repair_timing -setup -setup_margin $setup_margin -skip_size_down
repair_timing -hold -hold_margin $hold_margin
route_changed $block $before {} $reports
annotate $reports $corners $rcx_rules $design
puts [format "branches: after the repair, worst setup slack %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# clock arrival trim
# branches whose registers all lie past the aim from the mean step the Vt of their leaf
# cells; the steps are taken back if they cost setup or hold
source flow/clock_trim.tcl
set branch_trim_aim 30
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set trimmed [clock_trim $block clk_core $branch_trim_aim 2]
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "branches: clock trim swapped %d cells; worst setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
    [llength $trimmed] $setup_before $setup_after $hold_before $hold_after]
if {($hold_after < 0 && $hold_after < $hold_before) || ($setup_after < 0 && $setup_after < $setup_before)} {
    foreach entry [lreverse $trimmed] {
        lassign $entry name master
        clock_trim_swap [$block findInst $name] [[ord::get_db] findMaster $master]
    }
    puts "branches: clock trim taken back"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_worst_slack -max > $reports/after.txt
report_worst_slack -min >> $reports/after.txt

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $reports/$design.odb
write_def $reports/$design.def
