set previous_stage final
set corners {SS FF}
set clock_tree_built 1
source flow/setup.tcl

# a metal-only change on a scratch copy of 1.2: two spare flops become registers, one on
# clk_core and one on clk_fabric, each clocked from the inventory's nearest ungated or
# root-level net and loading the output of the nearest register of that clock. No cell is
# added, moved or resized.
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/place
file mkdir $reports
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# the inventory's fields by name
set inventory [dict create]
set text [open $build_dir/final/spares.txt]
while {[gets $text line] >= 0} {
    if {[string match #* $line]} {
        if {[string match "# name *" $line]} {
            set columns [lrange $line 1 end]
        }
        continue
    }
    set entry [dict create]
    foreach column $columns value $line {
        dict set entry $column $value
    }
    dict set inventory [dict get $entry name] $entry
}
close $text

# the spare flop nearest to a net of its clock, in the regions given
proc nearest_spare {inventory clock regions} {
    set best {}
    set best_um 1e9
    dict for {name entry} $inventory {
        if {[dict get $entry kind] ne "dff" || [dict get $entry region] ni $regions} continue
        set um [dict get $entry ${clock}_um]
        if {$um >= 0 && $um < $best_um} {
            set best $name
            set best_um $um
        }
    }
    return $best
}

# the output net of the nearest register on a clock net's tree, as data for the new register
proc nearest_register_output {block clock_port x y} {
    set best NULL
    set best_distance 1e12
    set tree [dict create]
    set work [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $tree [$net getName]]} continue
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
                set output [[$inst findITerm QN] getNet]
                if {$output eq "NULL"} continue
                lassign [$inst getLocation] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $output
                }
            }
        }
    }
    return $best
}

set changed [dict create]
set report [open $reports/trial.txt w]
foreach {clock port regions} {core clk_core {upper channel} fabric clk_fabric {north}} {
    set name [nearest_spare $inventory $clock $regions]
    if {$name eq ""} {
        error "eco2 trial: no spare flop near a $port net"
    }
    set flop [$block findInst $name]
    set entry [dict get $inventory $name]
    set clock_net [$block findNet [dict get $entry ${clock}_net]]
    lassign [$flop getLocation] x y
    set data_net [nearest_register_output $block $port $x $y]
    if {$clock_net eq "NULL" || $data_net eq "NULL"} {
        error "eco2 trial: no clock or data net for $name"
    }
    # the spare and its tie net are held from repairs, and are freed for the change alone
    set tie [[$flop findITerm CLK] getNet]
    $flop setDoNotTouch 0
    $tie setDoNotTouch 0
    dict set changed [$tie getName] 1
    if {[$tie getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie getWire]
    }
    foreach {pin net} [list CLK $clock_net D $data_net] {
        set iterm [$flop findITerm $pin]
        $iterm disconnect
        $iterm connect $net
        dict set changed [$net getName] 1
    }
    $flop setDoNotTouch 1
    $tie setDoNotTouch 1
    puts $report "$name $port clock [$clock_net getName] ([dict get $entry ${clock}_level], [dict get $entry ${clock}_um] um) data [$data_net getName]"
    puts "eco2 trial: $name on $port from [$clock_net getName], data [$data_net getName]"
}
close $report

set report [open $reports/spare_nets.txt w]
puts $report [join [dict keys $changed] \n]
close $report
close [open $reports/yielding_nets.txt w]
file copy -force $::env(ECO_KEEPOUT_CELLS) $reports/keepout.txt
write_def $reports/$design.def
