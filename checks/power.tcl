set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# typical corner, with the macro's copy that carries no internal power
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $::env(POWER_MACRO_LIB)

# design, from the layout where there is one
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design facc
}
read_sdc $::env(POWER_SDC)

# parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics spef"
} elseif {$::env(POWER_DEF) ne "" && $::env(POWER_EXTRACT) eq "1"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # the power report sees extracted wires only once they are read back from a file;
    # without that step it counted pin loads alone
    set extracted $::env(POWER_EXTRACTED)
    write_spef $extracted
    read_spef $extracted
    puts "POWER parasitics extracted"
} else {
    puts "POWER parasitics none"
}

if {$::env(POWER_SPEF) ne "" || ($::env(POWER_DEF) ne "" && $::env(POWER_EXTRACT) eq "1")} {
    report_parasitic_annotation -report_unannotated
}

# activity of the window
read_vcd -scope facc_tb/dut $::env(POWER_VCD)
report_activity_annotation

report_power -digits 5

# duty of the macro enables
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64"] {
    set name [get_full_name $macro]
    foreach pin {ren_in wen_in} {
        puts "POWER enable $name $pin [get_property [get_pins $name/$pin] activity]"
    }
}
