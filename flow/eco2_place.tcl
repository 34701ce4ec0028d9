set previous_stage final
set corners {SS FF}
set clock_tree_built 1
set parasitics_stage final
source flow/setup.tcl
source flow/clock_reach.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/place
file mkdir $reports
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# start layout
# the ECO starts only from the released 1.1 database
set start_def $build_dir/final/$design.def
set digest [lindex [exec sha256sum $start_def] 0]
if {$digest ne $::env(ECO_START_SHA256)} {
    error "eco2: $start_def has sha256 $digest, not the release's $::env(ECO_START_SHA256)"
}
set start_count [llength [$block getInsts]]
set def_count [lindex [exec grep -m1 {^COMPONENTS} $start_def] 1]
if {$start_count != $def_count} {
    error "eco2: the start database has $start_count cells and its DEF $def_count"
}
puts "eco2: start layout $start_def, sha256 $digest, $start_count cells"

source flow/spare_rule.tcl

# keep-out
# every endpoint within the margin in the 1.1 sign-off run (any mode, SS and FF, setup and
# hold) or in this session's timing, and every cell on its worst setup and hold paths,
# clock paths included
set keep_ends [dict create]
set text [open $::env(ECO_KEEPOUT)]
while {[gets $text line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 7} {
        error "eco2: unparsed keep-out line: $line"
    }
    dict set keep_ends [lindex $line 5] signoff
}
close $text
set signoff_ends [dict size $keep_ends]
foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $keepout_margin_ps -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [$path_end pin]]
        if {![dict exists $keep_ends $name]} {
            dict set keep_ends $name stage
        }
    }
}
puts "eco2: keep-out of [dict size $keep_ends] endpoints, $signoff_ends from the 1.1 sign-off run"

set keep_cells [dict create]
set keep_nets [dict create]
proc keep_pin {pin} {
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL" || ![string match *dbITerm* $object]} {
        return NULL
    }
    if {[$object getNet] ne "NULL"} {
        dict set ::keep_nets [[$object getNet] getName] 1
    }
    dict set ::keep_cells [[$object getInst] getName] 1
    return $object
}
# the cell that drives a register's clock pin, with its leaf net
proc keep_leaf_clock {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} return
    dict set ::keep_nets [[$clock getNet] getName] 1
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set ::keep_cells [[$iterm getInst] getName] 1
        }
    }
}
dict for {name origin} $keep_ends {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        error "eco2: keep-out endpoint $name is not in the layout"
    }
    foreach delay {max min} {
        foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
            # data path from the endpoint back to the launching register, whose leaf clock
            # cell is kept too; the trunks above it are held with every other wire
            foreach pin [[$path_end path] pins] {
                set object [keep_pin $pin]
                if {$object ne "NULL" && [[$object getMTerm] getName] eq "CLK"} {
                    keep_leaf_clock [$object getInst]
                    break
                }
            }
            set object [sta::sta_to_db_pin [$path_end pin]]
            if {$object ne "NULL" && [string match *dbITerm* $object]} {
                keep_leaf_clock [$object getInst]
            }
        }
    }
}
puts "eco2: keep-out holds [dict size $keep_cells] cells and [dict size $keep_nets] nets"
set report [open $reports/keepout.txt w]
puts $report "margin $keepout_distance"
dict for {name origin} $keep_ends {
    puts $report "endpoint $name $origin"
}
foreach name [lsort [dict keys $keep_cells]] {
    puts $report "cell $name"
}
foreach name [lsort [dict keys $keep_nets]] {
    puts $report "net $name"
}
close $report

# maps in 1 um bins: free sites (the fillers' area), rows, keep-out
set free [dict create]
set row_bins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set area [expr {double([$box getDX]) * [$box getDY] / $unit / $unit}]
    set key [bin_key $x $y]
    if {[dict exists $free $key]} {
        dict set free $key [expr {[dict get $free $key] + $area}]
    } else {
        dict set free $key $area
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    for {set x [expr {int(ceil(double([$box xMin]) / $unit))}]} {$x < [$box xMax] / $unit} {incr x} {
        dict set row_bins [bin_key $x $y] 1
    }
}
set keep_bins [keep_bin_map $block [dict keys $keep_cells] $keepout_distance]


# clock trees
set core_classes [clock_tree_nets $block clk_core]
set fabric_classes [clock_tree_nets $block clk_fabric]
set core_buckets [clock_shape_buckets $block $core_classes]
set fabric_buckets [clock_shape_buckets $block $fabric_classes]
foreach {clock classes} [list clk_core $core_classes clk_fabric $fabric_classes] {
    set counts [dict create ungated 0 root 0 trunk 0 leaf 0]
    dict for {name class} $classes {
        dict incr counts [lindex $class 0]
    }
    puts "eco2: $clock has [dict size $classes] nets: [dict get $counts ungated] ungated, [dict get $counts root] root-level, [dict get $counts trunk] trunk, [dict get $counts leaf] leaf"
}
# the aim counts trunk wires too; the final stage's check counts only the nets that drive
# registers or clock gates
set reach_levels {ungated root trunk}

remove_fillers
source flow/spare_groups.tcl

# places clear of the held wires
# the start layout's wires stay where they are, so each spare is moved on, if need be,
# to the nearest place where its pins can be reached and its own metal 2 meets no wire.
# Where no such place lies within 10 um, the fewest start nets make way, never a clock
# net or one of the keep-out.
source flow/spare_place.tcl
set tech [[ord::get_db] getTech]
set layer_m1 [$tech findLayer M1]
set layer_m2 [$tech findLayer M2]
set spare_layer_m2 $layer_m2
set tracks [lsort -integer -unique [[$block findTrackGrid $layer_m2] getGridY]]
set fixed_nets $keep_nets
foreach name [concat [dict keys $core_classes] [dict keys $fabric_classes]] {
    dict set fixed_nets $name 1
}
set keep_boxes [keepout_boxes $block [dict keys $keep_cells] $margin]
set occupied [row_occupancy $block]
set context [dict create segments [row_segments $block] map [metal2_map $block $layer_m2 0] unit $unit \
    layer_m1 $layer_m1 layer_m2 $layer_m2 tracks $tracks fixed_nets $fixed_nets keepout in_keepout]

set moved_clear 0
set yielding [dict create]
set ordered {}
foreach inst $spares {
    if {[regexp {_(dff|icg)$} [$inst getName]]} {
        lappend ordered $inst
    }
}
foreach inst $spares {
    if {![regexp {_(dff|icg)$} [$inst getName]]} {
        lappend ordered $inst
    }
}
foreach inst $ordered {
    lassign [$inst getLocation] x y
    set pins [signal_pins $inst]
    if {![llength [metal2_conflicts [dict get $context map] $unit $layer_m2 [$inst getMaster] $x $y [$inst getOrient]]] &&
        [pins_reachable [dict get $context map] $unit $layer_m1 [dict get $context tracks] [$inst getMaster] $x $y [$inst getOrient] $pins]} {
        continue
    }
    dict set context occupied $occupied
    set ::dbg_tried 0; set ::dbg_keep 0; set ::dbg_conflict 0; set ::dbg_fixed 0; set ::dbg_pins 0
    set place [spare_place $inst [expr {10 * $unit}] $context]
    if {![llength $place]} {
        error "eco2: no place within 10 um of [$inst getName] outside the keep-out with its pins in reach $::dbg_tried $::dbg_keep $::dbg_conflict $::dbg_fixed $::dbg_pins pins $pins"
    }
    foreach net [lindex $place 3] {
        dict lappend yielding $net [$inst getName]
    }
    if {[lindex $place 0] == $x && [lindex $place 1] == $y} continue
    move_spare $inst $place occupied
    incr moved_clear
}
puts "eco2: $moved_clear spares moved clear of the held wires, [dict size $yielding] start nets make way"
set report [open $reports/yielding_nets.txt w]
dict for {net cells} $yielding {
    puts $report "$net $cells"
}
close $report
check_placement

# spares are held from every later repair
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
global_connect

# spares inside the keep-out after legalizing
set inside 0
foreach inst $spares {
    set box [$inst getBBox]
    foreach name [dict keys $keep_cells] {
        set kept [[$block findInst $name] getBBox]
        if {[$box xMax] > [$kept xMin] - $margin && [$box xMin] < [$kept xMax] + $margin &&
            [$box yMax] > [$kept yMin] - $margin && [$box yMin] < [$kept yMax] + $margin} {
            puts "eco2: [$inst getName] lies within $keepout_distance um of keep-out cell $name"
            incr inside
        }
    }
}
if {$inside} {
    error "eco2: $inside spare cells inside the keep-out"
}

set report [open $reports/spare_nets.txt w]
foreach net $spare_nets {
    puts $report [$net getName]
}
close $report
write_db $reports/$design.odb
write_def $reports/$design.def
