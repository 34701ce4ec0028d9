source flow/config.tcl

# a scratch session on the placed DEF: every wire of the start layout is held as special
# wiring, so that the router can add the spares' tie nets but move nothing else
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/route
file mkdir $reports
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs(SS) {
    read_liberty $lib
}
read_def $eco_dir/place/$design.def
set block [ord::get_db_block]
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
source $::env(ECO_HOOKS)

set new_nets [dict create]
set text [open $eco_dir/place/spare_nets.txt]
while {[gets $text name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
        error "eco2: tie net $name is not in the placed layout"
    }
    dict set new_nets $name 1
}
close $text

# nets whose metal 2 lies over a spare's own metal 2 keep their wires as ordinary
# routing, which the router may move to make way; every other wire is held
set yielding [dict create]
set text [open $eco_dir/place/yielding_nets.txt]
while {[gets $text line] >= 0} {
    dict set yielding [lindex $line 0] 1
}
close $text

# held wires
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $new_nets [$net getName]] || [dict exists $yielding [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bounds [$via getBBox]
            set x [expr {[$shape xMin] - [$bounds xMin]}]
            set y [expr {[$shape yMin] - [$bounds yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wiring, [dict size $yielding] may make way, [dict size $new_nets] tie nets to route"

# the tie nets
# a spare whose pins the router cannot reach under the held wires is moved to the next
# free sites, away from every place it has been, and the route starts again
set keep_cells {}
set text [open $eco_dir/place/keepout.txt]
while {[gets $text line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        lappend keep_cells [$block findInst [lindex $line 1]]
    } elseif {[lindex $line 0] eq "margin"} {
        set keepout_distance [lindex $line 1]
    }
}
close $text
set unit [$block getDbUnitsPerMicron]
set margin [expr {int($keepout_distance * $unit)}]
source flow/spare_place.tcl
set tech [[ord::get_db] getTech]
set layer_m1 [$tech findLayer M1]
set layer_m2 [$tech findLayer M2]
set spare_layer_m2 $layer_m2
set keep_boxes [keepout_boxes $block [lmap inst $keep_cells {$inst getName}] $margin]
set fixed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        dict set fixed_nets [$net getName] 1
    }
}
set context [dict create segments [row_segments $block] map [metal2_map $block $layer_m2 1] unit $unit \
    layer_m1 $layer_m1 layer_m2 $layer_m2 tracks [lsort -integer -unique [[$block findTrackGrid $layer_m2] getGridY]] \
    fixed_nets $fixed_nets keepout in_keepout]
set occupied [row_occupancy $block]
set moves {}
lassign [split $signal_layers -] bottom top
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set round 1} {1} {incr round} {
    global_route -congestion_report_file $reports/congestion.rpt
    set blocked [route_reaching_pins $bottom $top $reports/drc.rpt 20]
    if {![llength $blocked]} {
        set remaining [mend_route $reports/markers.rpt]
        if {$remaining == 0} break

        # a marker against a held wire: the spare whose pin on that tie net lies nearest
        # to it moves on
        set text [open $reports/markers.rpt]
        set markers [read $text]
        close $text
        foreach {match sources x0 y0} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $markers] {
            set cell {}
            if {[regexp {inst:(spare_\S+)} $sources -> cell]} {
                lappend blocked $cell
                continue
            }
            if {![regexp {net:(spare_\S+_low)} $sources -> tie]} {
                error "eco2: router marker away from the spares: $sources at $x0 $y0"
            }
            set best_distance 1e12
            foreach iterm [[$block findNet $tie] getITerms] {
                lassign [$iterm getAvgXY] found px py
                set distance [expr {abs($px - $x0 * $unit) + abs($py - $y0 * $unit)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set cell [[$iterm getInst] getName]
                }
            }
            lappend blocked $cell
        }
        set blocked [lsort -unique $blocked]
    }
    if {$round == 16} {
        error "eco2: spares still out of the router's reach after $round rounds: $blocked"
    }
    if {[info exists ::env(ECO_METAL_ONLY)]} {
        error "eco2: a metal-only change cannot move cells, and the router cannot finish without: $blocked"
    }
    puts "eco2: round $round, [llength $blocked] spares moved on: $blocked"
    dict for {name -} $new_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach name $blocked {
        set inst [$block findInst $name]
        if {![string match spare_* $name] || $inst eq "NULL"} {
            error "eco2: the router cannot reach a pin of $name, which is no spare"
        }
        # the place it leaves counts as taken, so that the search moves on
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] blocked_$round]
        dict set context occupied $occupied
        set place [spare_place $inst [expr {10 * $unit}] $context]
        if {![llength $place]} {
            error "eco2: no other place within 10 um of $name clear of the held wires"
        }
        move_spare $inst $place occupied
        lappend moves $name
    }
}
set report [open $reports/moved.txt w]
foreach name $moves {
    set inst [$block findInst $name]
    puts $report "$name [lmap value [$inst getLocation] {format %.3f [expr {double($value) / $unit}]}]"
}
close $report
puts "eco2: [llength $moves] spare moves in [expr {$round - 1}] rounds to reach every pin"

set open 0
dict for {name -} $new_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "eco2: tie net $name has no wires"
        incr open
    }
}
if {$open} {
    error "eco2: $open tie nets left without wires"
}
write_def $reports/$design.def
