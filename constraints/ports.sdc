# port reference registers
# sign-off times one corner a session, against the register nearest that corner's mean
# clock arrival. The flow times the slow and fast corners in one session, where that
# register can sit early at the slow corner and read setup on the inputs up to 16 ps
# better than sign-off. There each budget takes a register that is at or after the mean
# at the corner that binds its setup and at or before it at the other, or the reverse
# for outputs, so the flow is never kinder than sign-off at either corner.
proc port_reference {clock direction} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] < 2} {
        return [at_mean_arrival $clock]
    }
    set means [dict map {corner pins} $found {::clock_arrival::mean $pins}]
    set slow [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set short {}
    set worst {}
    dict for {corner pins} $found {
        set mean [dict get $means $corner]
        dict for {pin time} $pins {
            set late [expr {$sign * ($time - $mean)}]
            if {$corner ne $slow} {
                set late [expr {-$late}]
            }
            if {![dict exists $short $pin]} {
                dict set short $pin 0.0
                dict set worst $pin 0.0
            }
            dict set short $pin [expr {max([dict get $short $pin], -$late)}]
            dict set worst $pin [expr {max([dict get $worst $pin], abs($late))}]
        }
    }
    set ranked [lmap {pin gap} $short {list $gap [dict get $worst $pin] [get_full_name $pin] $pin}]
    set best [lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]] 0]
    puts [format "port reference for %s %ss: %s, %.1f ps on the kind side of the mean and %.1f ps off it at worst" $clock $direction [lindex $best 2] [lindex $best 0] [lindex $best 1]]
    return [list -clock $clock -reference_pin [lindex $best 3]]
}
set core_inputs [port_reference clk_core input]
set core_outputs [port_reference clk_core output]
set fabric_inputs [port_reference clk_fabric input]
set fabric_outputs [port_reference clk_fabric output]

if {$sdc_mode eq "scan_shift"} {
    set pair_delay [expr {0.3 * $core_period}]
    set import_delay [expr {0.3 * $core_period}]
    set drain_delay [expr {0.3 * $core_period}]
    set ahb_delay [expr {0.3 * $fabric_period}]
} else {
    set pair_delay 320
    set import_delay 390
    set drain_delay 355
    set ahb_delay 1000
}

# pair result ports
set pair_inputs [get_ports {pair*_valid pair*_data[*]}]
set pair_outputs [get_ports pair*_ready]
set_input_delay {*}$core_inputs -max $pair_delay $pair_inputs
set_input_delay {*}$core_inputs -min 0 $pair_inputs
set_output_delay {*}$core_outputs -max $pair_delay $pair_outputs
set_output_delay {*}$core_outputs -min 0 $pair_outputs

# import port
set import_inputs [get_ports {import_valid import_data[*]}]
set import_outputs [get_ports import_ready]
set_input_delay {*}$core_inputs -max $import_delay $import_inputs
set_input_delay {*}$core_inputs -min 0 $import_inputs
set_output_delay {*}$core_outputs -max $import_delay $import_outputs
set_output_delay {*}$core_outputs -min 0 $import_outputs

# drain port
set drain_inputs [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set_input_delay {*}$core_inputs -max $drain_delay $drain_inputs
set_input_delay {*}$core_inputs -min 0 $drain_inputs
set_output_delay {*}$core_outputs -max $drain_delay $drain_outputs
set_output_delay {*}$core_outputs -min 0 $drain_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_inputs -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_inputs -min 0 $ahb_inputs
set_output_delay {*}$fabric_outputs -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_outputs -min 0 $ahb_outputs

# resets
# rst_core_n is asserted asynchronously. One core period bounds it to the synchronizer
# and, in test mode, to the reset nets behind the bypass.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# an asynchronous reset pin has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n is asserted asynchronously. One fabric period bounds it to the
# synchronizer and, in test mode, to the reset nets behind the bypass.
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] $fabric_period
# an asynchronous reset pin has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_fabric_n]
