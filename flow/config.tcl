set design facc
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]
set lib_dir $platform_dir/lib/NLDM
foreach corner {SS FF} {
    set libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        lappend libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend libs($corner) $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs($corner) $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs($corner) $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs($corner) $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs($corner) $lib_dir/fakeregfile_128x64.lib
}
if {![info exists sdc_file]} {
    set sdc_file constraints/facc.sdc
}
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# cells that no step may add
# scan flops and the other clock gates are left out of synthesis too. The flow adds scan
# flops itself and only resizes them.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DHL* DLL* SDFL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell {TIELOx1_ASAP7_75t_R L}

# scan
set scan_chain_count 32
set scan_fabric_chain 31
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port test_scan_en
set scan_in_port test_scan_in
set scan_out_port test_scan_out
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# placement
set place_density 0.72
set port_buffer_cell BUFx2_ASAP7_75t_R
set setup_margin 5
set hold_margin 5

# routed repair
set eco_slew_margin 10
set eco_cap_margin 10

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_buffer_distance 120
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_SL
# a clock gate whose registers all lie this far from the mean arrival moves to another
# tree net whose arrival lies within the window of the aim
set gate_trim_aim 12
set gate_trim_window 4
# after routing, branches past this offset from the mean take a faster or slower Vt
set clock_trim_aim 22

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# no pin sits on M6, and over the macros no via goes below M5, so M6 keeps back less of
# its capacity for access than the other layers
set global_route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
