set previous_stage cts
set corners {SS FF}
set clock_tree_built 1
source flow/setup.tcl
source flow/clock_reach.tcl

set reports $build_dir/spares
file mkdir $reports
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
estimate_parasitics -placement

source flow/spare_rule.tcl

# keep-out
# every cell on the worst setup and hold path to each endpoint within the margin
set keep_cells [dict create]
set keep_ends 0
foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $keepout_margin_ps -group_path_count 100000 -endpoint_path_count 1] {
        incr keep_ends
        foreach pin [[$path_end path] pins] {
            set object [sta::sta_to_db_pin $pin]
            if {$object ne "NULL" && [string match *dbITerm* $object]} {
                dict set keep_cells [[$object getInst] getName] 1
            }
        }
    }
}
puts "spares: keep-out of [dict size $keep_cells] cells on the paths to $keep_ends endpoints within $keepout_margin_ps ps"

# maps in 1 um bins: free row area, rows, keep-out
proc add_area {map_name x0 y0 x1 y1 sign} {
    upvar $map_name map
    for {set i [expr {int(floor($x0))}]} {$i < $x1} {incr i} {
        for {set j [expr {int(floor($y0))}]} {$j < $y1} {incr j} {
            set dx [expr {min($x1, $i + 1.0) - max($x0, double($i))}]
            set dy [expr {min($y1, $j + 1.0) - max($y0, double($j))}]
            if {$dx <= 0 || $dy <= 0} continue
            if {![dict exists $map "$i,$j"]} {
                dict set map "$i,$j" 0.0
            }
            dict set map "$i,$j" [expr {[dict get $map "$i,$j"] + $sign * $dx * $dy}]
        }
    }
}
set free [dict create]
set row_bins [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($unit)}]
    set y0 [expr {[$box yMin] / double($unit)}]
    set x1 [expr {[$box xMax] / double($unit)}]
    set y1 [expr {[$box yMax] / double($unit)}]
    add_area free $x0 $y0 $x1 $y1 1
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x [expr {int(ceil($x0))}]} {$x < $x1} {incr x} {
        dict set row_bins [bin_key $x $y] 1
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    add_area free [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
        [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}] -1
}
set keep_bins [keep_bin_map $block [dict keys $keep_cells] $keepout_distance]


# clock trees
# before routing, a net is known by its pins, which lie no nearer than its wires will
set core_classes [clock_tree_nets $block clk_core]
set fabric_classes [clock_tree_nets $block clk_fabric]
set core_buckets [clock_shape_buckets $block $core_classes]
set fabric_buckets [clock_shape_buckets $block $fabric_classes]
set reach_levels {ungated root}

source flow/spare_groups.tcl

# spares are held from every later repair, and their tie nets with them
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
global_connect

# clock reach after legalizing, to the pins of the nets that drive registers or gates
set far 0
foreach inst $spares {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lassign [$clock getAvgXY] found px py
    set px [expr {double($px) / $unit}]
    set py [expr {double($py) / $unit}]
    set core_net [nearest_clock_net $core_buckets $px $py $reach_levels 10.0]
    set fabric_net [nearest_clock_net $fabric_buckets $px $py $reach_levels 10.0]
    if {[lindex $core_net 3] < 0 && [lindex $fabric_net 3] < 0} {
        puts "spares: [$inst getName] lies beyond 10 um of a clock net's pins"
        incr far
    }
}
puts "spares: $far spare flops and gates beyond 10 um of the pins of an ungated or root-level clock net"

write_db $reports/$design.odb
write_def $reports/$design.def
