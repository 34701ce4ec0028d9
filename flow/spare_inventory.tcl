# spare inventory
# each spare with its place, and the nearest wire of each clock at its clock pin (or its
# middle): the nearest ungated or root-level net that drives registers or clock gates,
# and the nearest net of any level
proc write_spare_inventory {block path title} {
    set unit [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    set core_buckets [clock_shape_buckets $block [clock_tree_nets $block clk_core]]
    set fabric_buckets [clock_shape_buckets $block [clock_tree_nets $block clk_fabric]]
    set inventory [open $path w]
    puts $inventory "# $title, places in um (lower left), distances in um (Manhattan) to the nearest wire or pin"
    puts $inventory "# name master x_um y_um orient region group kind core_net core_level core_gate core_um core_leaf_net core_leaf_gate core_leaf_um fabric_net fabric_level fabric_gate fabric_um fabric_leaf_net fabric_leaf_gate fabric_leaf_um"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
        regexp {^spare_([a-z]+)_(g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> region group kind
        lassign [$inst getLocation] x y
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            lassign [$clock getAvgXY] found px py
        } else {
            set box [$inst getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set px [expr {double($px) / $unit}]
        set py [expr {double($py) / $unit}]
        set fields [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $unit}]] \
            [format %.3f [expr {double($y) / $unit}]] [$inst getOrient] $region $group $kind]
        foreach buckets [list $core_buckets $fabric_buckets] {
            set reached [nearest_clock_net $buckets $px $py {ungated root}]
            set leaf [nearest_clock_net $buckets $px $py {ungated root trunk leaf}]
            lappend fields {*}$reached [lindex $leaf 0] [lindex $leaf 2] [lindex $leaf 3]
        }
        puts $inventory [join $fields " "]
    }
    close $inventory
    puts "spares: inventory of [llength $spares] spares in $path"
    return [llength $spares]
}

# clock reach of the spare flops and gates
proc check_spare_reach {path} {
    set far {}
    set both 0
    set fabric_only 0
    set counted 0
    set text [open $path]
    set lines [split [read $text] \n]
    close $text
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} continue
        lassign $line name - - - - region group kind
        if {$kind ni {dff icg}} continue
        incr counted
        set core_um [lindex $line 11]
        set fabric_um [lindex $line 18]
        set core_reached [expr {$core_um >= 0 && $core_um <= 10.0}]
        set fabric_reached [expr {$fabric_um >= 0 && $fabric_um <= 10.0}]
        if {$core_reached && $fabric_reached} {
            incr both
        } elseif {$fabric_reached && $region eq "north"} {
            incr fabric_only
        } elseif {!$core_reached} {
            lappend far "$name $core_um"
        }
    }
    puts "spares: [expr {$counted - [llength $far]}] of $counted spare flops and gates within 10 um of an ungated or root-level net of a clock: $both of both clocks, $fabric_only of clk_fabric alone (north band)"
    if {[llength $far]} {
        error "spares: spare clock pins beyond 10 um of an ungated or root-level clock net: $far"
    }
}
