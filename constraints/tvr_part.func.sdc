# Revati-TVR partition, functional mode

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_adc -period 11.111 [get_ports clk_adc]
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.334 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_adc}]

# Test clock in the flow
# The flow repairs one mode, so once the tree is built it also puts the
# tester's clock on every clock port, exclusive of the functional clocks. Paths between the two
# domains then get hold repair for shift mode, where they are timed.
if {[info exists ::env(TVR_TEST_CLOCK)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    create_clock -name clk_test -period 40.0 -add [get_ports {clk_core clk_adc}]
    set_clock_groups -physically_exclusive -group [get_clocks clk_test] -group [get_clocks {clk_core clk_adc}]
    set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
    set_clock_uncertainty -hold 0.050 [get_clocks clk_test]
}

# SRAM clock pins in the flow
# The flow's repairs before the routed one give these pins more hold
# uncertainty, because routing moves their clock most against its registers.
if {[info exists ::env(TVR_SRAM_HOLD_UNCERTAINTY)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_uncertainty -hold $::env(TVR_SRAM_HOLD_UNCERTAINTY) [get_pins -hierarchical */u_macro/*_CLK]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Environment
source constraints/tvr_common.sdc

# Test ports
# Functional mode holds scan_en and test_mode at 0. The flow leaves both free,
# so that the shift paths of the chains are timed and get hold repair.
if {![info exists ::env(TVR_FREE_TEST_PORTS)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# clk_core interface
# Every clk_core input is registered next to its pin and every output leaves
# a register. The top keeps 5.0 ns of each cycle for its launch or capture
# register and up to 1.3 mm of spine wire, and the partition keeps 3.08 ns
# (8.333 less 0.25 of uncertainty and 5.0) for a port buffer and a short
# wire. Hold is counted from the mean clock arrival, with no outside delay.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n tbase_gray* fit_* cfg_* scan_in[0]}]
set core_outputs [get_ports {det_* sts_* scan_out[0]}]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# clk_adc interface
# The samples arrive 5.0 ns after the edge at the top's pins, and the edge
# margin adds up to 0.5 ns, so 5.5 ns at this pin. The top has no clk_adc
# tree, so its inputs are timed from the edge at this pin, not from the
# registers' mean arrival, and their hold is repaired here.
set adc [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_data* scan_in[1]}]
set adc_outputs [get_ports {scan_out[1]}]
set_input_delay -clock clk_adc -max 5.5 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs
set_output_delay {*}$adc -max 5.5 $adc_outputs
set_output_delay {*}$adc -min 0.0 $adc_outputs

# Crossings between clk_core and clk_adc
# The two clocks are asynchronous. Gray pointers and time stamps cross
# through two-flop synchronizers, and the words that they qualify are held,
# so one clk_core period bounds every crossing path. Hold is not checked
# across the two clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Asynchronous reset
# rst_adc_n is asserted at any time and released through synchronizers on
# both clocks, so its paths are bounded by one clk_core period and have no
# hold check. Its zero input delay only gives the timer a start.
set_input_delay 0.0 -clock clk_core [get_ports rst_adc_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]

# Free test ports in the flow
# scan_en and test_mode are static in each mode, so where the flow leaves
# them free they are bounded like an asynchronous input.
if {[info exists ::env(TVR_FREE_TEST_PORTS)]} {
    set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
    set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Tester interface in the flow
# Only shift mode's minimum delays are added, for hold, since the 40 ns
# period leaves setup free. A maximum on the inputs would count from its
# reference register's clock arrival, which the functional maximum delays
# from the asynchronous inputs leave out: a zero maximum read the register
# port's read paths 3.9 ns short of what they are (run clean_3).
if {[llength [get_clocks -quiet clk_test]] > 0} {
    set test [at_mean_arrival clk_test]
    set test_inputs [get_ports {rst_* adc_data* tbase_gray* fit_* cfg_* scan_in*}]
    set_input_delay {*}$test -min 0.0 -add_delay $test_inputs
    set_output_delay {*}$test -max 0.0 -add_delay [all_outputs]
    set_output_delay {*}$test -min 0.0 -add_delay [all_outputs]
}
