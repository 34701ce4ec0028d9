set previous_stage final
set parasitics_stage final
set corners {SS FF}
set clock_tree_built 1
source flow/setup.tcl

# slack of the keep-out's endpoints, in the mode that the constraints were read for, at
# the slow and fast corners
set report [open $::env(SLACK_FILE) w]
set text [open $::env(ECO_DIR)/place/keepout.txt]
while {[gets $text line] >= 0} {
    if {[lindex $line 0] ne "endpoint"} continue
    set name [lindex $line 1]
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        error "eco2: keep-out endpoint $name is not in the layout"
    }
    foreach corner $corners {
        foreach delay {max min} {
            set path_ends [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 1]
            if {[llength $path_ends]} {
                set slack [format %.3f [expr {[[lindex $path_ends 0] slack] * 1e12}]]
            } else {
                set slack none
            }
            puts $report "$sdc_mode $corner $delay $name $slack"
        }
    }
}
close $text
close $report

# worst slack of the whole design at each corner
set report [open [file rootname $::env(SLACK_FILE)]_worst.txt w]
foreach corner $corners {
    foreach delay {max min} {
        set worst 1e9
        foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
            set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        }
        puts $report "$sdc_mode $corner $delay [format %.2f $worst]"
    }
}
close $report
