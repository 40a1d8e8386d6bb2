# Revati-TVR top level, shift mode

# Clock
# The tester drives one clock into every clock port while the chains shift.
create_clock -name clk_test -period 40.0 [get_ports {clk_core clk_svo clk_adc0 clk_adc1 clk_adc2 clk_adc3}]
set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
set_clock_uncertainty -hold 0.050 [get_clocks clk_test]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Environment
source constraints/tvr_common.sdc

# Test ports
# Shift mode holds scan_en and test_mode at 1, which also hands every reset
# net to its port.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Tester interface
# The tester drives and samples every other port on clk_test, the resets and
# the register port too, and keeps a quarter of the period on each side.
set test [at_mean_arrival clk_test]
set test_inputs [get_ports {rst_* svo_band* adc*_data* reg_req reg_write reg_addr* reg_wdata* wbus_in* scan_in*}]
set test_outputs [all_outputs]
set_input_delay {*}$test -max 10.0 $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max 10.0 $test_outputs
set_output_delay {*}$test -min 0.0 $test_outputs
