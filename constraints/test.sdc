set core_test_delay [expr {0.3 * $core_period}]
set fabric_test_delay [expr {0.3 * $fabric_period}]

# chain 31 holds the fabric domain and every other chain the core domain
set fabric_chain 31
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "test_scan_in\[$chain\]"
    lappend core_scan_out "test_scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports "test_scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "test_scan_out\[$fabric_chain\]"]

# scan enable
# the enable is timed on the core clock. Its paths into the fabric domain fall under
# the bound between the clocks.
set_input_delay {*}$core_inputs -max $core_test_delay [get_ports test_scan_en]
set_input_delay {*}$core_inputs -min 0 [get_ports test_scan_en]
if {$sdc_mode ne "scan_shift"} {
    # test_scan_en is held low in functional use, and the tester leaves one idle cycle
    # after the last shift, so the enable has two core periods to reach every flop.
    # The testbench fails a functional run with the pin high, and the scan simulation
    # fails on any clock edge within one core period of an enable change.
    set_multicycle_path 2 -setup -from [get_ports test_scan_en]
    # hold stays on the launching edge
    set_multicycle_path 1 -hold -from [get_ports test_scan_en]
}

# core chains
set_input_delay {*}$core_inputs -max $core_test_delay $core_scan_in
set_input_delay {*}$core_inputs -min 0 $core_scan_in
set_output_delay {*}$core_outputs -max $core_test_delay $core_scan_out
set_output_delay {*}$core_outputs -min 0 $core_scan_out

# fabric chain
set_input_delay {*}$fabric_inputs -max $fabric_test_delay $fabric_scan_in
set_input_delay {*}$fabric_inputs -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outputs -max $fabric_test_delay $fabric_scan_out
set_output_delay {*}$fabric_outputs -min 0 $fabric_scan_out

# bist status
set bist_outputs [get_ports {test_bist_done test_bist_fail}]
set_output_delay {*}$core_outputs -max $core_test_delay $bist_outputs
set_output_delay {*}$core_outputs -min 0 $bist_outputs

# test_bist_start is an asynchronous pin into a two-flop synchronizer, so one core
# period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports test_bist_start] $core_period
# an asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports test_bist_start]
