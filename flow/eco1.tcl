set previous_stage final
set corners {SS FF}
set clock_tree_built 1
set parasitics_stage final
source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/final
file mkdir $reports
set block [ord::get_db_block]
set prefix eco1_

report_worst_slack -max > $reports/before.txt
report_worst_slack -min >> $reports/before.txt

# start state
# every cell of the released layout with its master and place, to prove afterwards that
# none moved or changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# leaves of the patch
proc leaf_net {block kind args} {
    if {$kind eq "pin"} {
        lassign $args name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco1: no cell $name in the layout"
        }
        set net [[$inst findITerm $pin] getNet]
    } elseif {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
            error "eco1: no port [lindex $args 0] in the layout"
        }
        set net [$bterm getNet]
    } else {
        error "eco1: leaf $kind $args cannot be joined"
    }
    if {$net eq "NULL"} {
        error "eco1: leaf $kind $args has no net"
    }
    return $net
}

proc patch_net {block reference} {
    set kind [lindex $reference 0]
    if {$kind ne "net"} {
        return [leaf_net $block {*}$reference]
    }
    set name [lindex $reference 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# patch cells and the changed registers' new data
set patch [open $::env(ECO_PATCH)]
set added {}
set ends {}
set old_data {}
while {[gets $patch line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        lassign $line -> name master_name connections
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin reference} $connections {
            [$inst findITerm $pin] connect [patch_net $block $reference]
        }
        lappend added $inst
    } elseif {[lindex $line 0] eq "end"} {
        lassign $line -> name pin reference
        set iterm [[$block findInst $name] findITerm $pin]
        lappend old_data [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $block $reference]
        lappend ends [$block findInst $name]
    }
}
close $patch
puts "eco1: [llength $added] cells added, [llength $ends] registers take new data"

# dead logic
# the released cones that no longer drive anything are removed, with the nets that then
# have no pins. Registers, macros, clock gates, ties and port buffers stay.
set removed {}
set rerouted [dict create]
set work $old_data
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        dict set rerouted [$net getName] 1
        continue
    }
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|fakeregfile)} $master] || [$driver isDoNotTouch]} {
            dict set rerouted [$net getName] 1
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend work $input
            }
        }
        lappend removed [list [$driver getName] $master]
        odb::dbInst_destroy $driver
    }
    dict unset rerouted [$net getName]
    odb::dbNet_destroy $net
}
set report [open $reports/removed.txt w]
foreach entry $removed {
    puts $report [join $entry " "]
}
close $report
puts "eco1: [llength $removed] cells of the released cones left dead and removed"

# placement of the new cells
# each new cell starts at the mean of the drivers of its leaves and of the registers that
# it feeds, and then moves to the mean of those and its new neighbours, a few times over
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

remove_fillers
set anchors [dict create]
foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[dict exists $start_nets [$net getName]]} {
            set location [driver_location $net]
            if {[llength $location]} {
                lappend points $location
            }
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $start_cells [[$other getInst] getName]]} {
                lappend points [[$other getInst] getLocation]
            }
        }
    }
    dict set anchors [$inst getName] $points
}
set places [dict create]
foreach inst $added {
    set points [dict get $anchors [$inst getName]]
    if {![llength $points]} {
        set points [list [[lindex $ends 0] getLocation]]
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set points [dict get $anchors [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $start_nets [$net getName]]} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $places $name]} {
                    lappend points [dict get $places $name]
                }
            }
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# nearest copy of each leaf
# a leaf that the layout buffers is taken from the buffer nearest to the new cell, since
# every net behind buffers alone carries the same value
proc buffered_copies {net} {
    set copies [list $net]
    set index 0
    while {$index < [llength $copies]} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} continue
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
            }
        }
        incr index
    }
    return $copies
}

set copied 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]} continue
        set best NULL
        set best_distance 0
        foreach copy [buffered_copies $net] {
            if {[llength [$copy getBTerms]]} continue
            set location [driver_location $copy]
            if {![llength $location]} continue
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne "NULL" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr copied
        }
    }
}
puts "eco1: $copied leaf pins moved to a nearer buffered copy"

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

# repair of the new nets
# start cells and nets are kept from the repair, so that buffers go only on the patch's
# own nets
foreach inst $locked {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
global_route -start_incremental
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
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

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco1: start cell $name moved or changed"
        incr moved
    }
}
if {$moved} {
    error "eco1: $moved start cells moved or changed"
}

# wires of the changed nets
# every net on a new cell's pin, and every net that lost a load, is routed again
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach inst $ends {
    dict set rerouted [[[$inst findITerm D] getNet] getName] 1
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $reports/rerouted.txt w]
puts $report [join [lsort [dict keys $rerouted]] \n]
close $report
puts "eco1: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set remaining [close_route $bottom $top]

# nets at markers that are still left are routed anew
for {set attempt 0} {$remaining > 0 && $attempt < 2} {incr attempt} {
    set text [open $reports/drc.rpt]
    set marked [lsort -unique [regexp -all -inline {net:\S+} [read $text]]]
    close $text
    global_route -start_incremental
    foreach entry $marked {
        set net [$block findNet [string map {\\ ""} [string range $entry 4 end]]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set remaining [close_route $bottom $top]
}
if {$remaining > 0} {
    error "eco1: $remaining router markers left"
}

# every net that was routed again has wires again
set open 0
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco1: net $name has no wires"
        incr open
    }
}
if {$open} {
    error "eco1: $open nets left without wires"
}

# fill
filler_placement $fill_cells
global_connect
check_placement

# layout views
set design_dir $eco_dir/final
write_db $design_dir/$design.odb
write_def $design_dir/$design.def
write_verilog $design_dir/$design.v
write_sdc -no_timestamp $design_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $design_dir/$design.lef

extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $design_dir/$design.spef
}

# reports
report_worst_slack -max > $reports/worst_slack.txt
report_worst_slack -min >> $reports/worst_slack.txt
report_tns > $reports/tns.txt
set data_pins [get_pins [lmap inst $ends {string map {[ \\[ ] \\]} "[$inst getName]/D"}]]
report_checks -path_delay max -to $data_pins -group_path_count 4 -format full_clock_expanded > $reports/patch_setup.txt
report_checks -path_delay min -to $data_pins -group_path_count 4 -format full_clock_expanded > $reports/patch_hold.txt
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 > $reports/ends_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area > $reports/area.txt
