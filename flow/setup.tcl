source flow/config.tcl

# technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# timing libraries
# placement times the slow corner alone. The clock tree and later stages add the fast
# corner for hold.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $libs([lindex $corners 0]) {
        read_liberty $lib
    }
}

# design
if {[info exists previous_stage]} {
    read_db $build_dir/$previous_stage/$design.odb
} else {
    read_verilog $build_dir/synth/$design.v
    link_design $design
}

# parasitics
# once the wires are extracted, the port budgets take their reference register from
# clock arrivals on those wires, so they are read ahead of the constraints, as sign-off
# reads them
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists parasitics_stage]} {
    set parasitics_file $build_dir/$parasitics_stage/$design.spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $parasitics_file
        }
    } else {
        read_spef $parasitics_file
    }
}

# constraints
read_sdc $sdc_file

set_dont_use $dont_use_cells

if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
