source flow/config.tcl
set corner $::env(MODEL_CORNER)
set libs(TT) [string map {_SS_ _TT_} $libs(SS)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs($corner) {
    read_liberty $lib
}
read_def $::env(MODEL_DEF)
read_spef $::env(MODEL_SPEF)

set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc constraints/facc.sdc

# worst setup path from each input and to each output
set report $::env(MODEL_REPORT)
set stream [open $report w]
close $stream
foreach name $::env(MODEL_PINS) {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set path [list -from $port]
    } else {
        set path [list -to $port]
    }
    set stream [open $report a]
    puts $stream "MODEL pin $name $direction"
    close $stream
    report_checks {*}$path -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
}

# mean clock arrival at the registers
set stream [open $report a]
foreach clock {clk_core clk_fabric} {
    puts $stream "MODEL arrival $clock [mean_clock_arrival $clock]"
}
close $stream
