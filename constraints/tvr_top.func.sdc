# Revati-TVR top level, functional mode

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_svo -period 25.0 [get_ports clk_svo]
foreach quad {0 1 2 3} {
    create_clock -name clk_adc$quad -period 11.111 [get_ports clk_adc$quad]
}
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.750 [get_clocks clk_svo]
set_clock_uncertainty -setup 0.334 [get_clocks clk_adc*]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Test clock in the flow
# The flow repairs one mode, so once the tree is built it also puts the
# tester's clock on every clock port, exclusive of the functional clocks. Paths between the domains
# then get hold repair for shift mode, where they are timed.
if {[info exists ::env(TVR_TEST_CLOCK)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set functional_clocks [all_clocks]
    create_clock -name clk_test -period 40.0 -add [get_ports {clk_core clk_svo clk_adc0 clk_adc1 clk_adc2 clk_adc3}]
    set_clock_groups -physically_exclusive -group [get_clocks clk_test] -group $functional_clocks
    set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
    set_clock_uncertainty -hold 0.050 [get_clocks clk_test]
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
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.8 [get_ports wbus_in*]
set_input_delay {*}$core -min 0.0 [get_ports wbus_in*]
set_output_delay {*}$core -max 3.8 [get_ports wbus_out*]
set_output_delay {*}$core -min 0.0 [get_ports wbus_out*]
set_output_delay {*}$core -max 4.2 [get_ports {det* reg_ack reg_rdata* irq}]
set_output_delay {*}$core -min 0.0 [get_ports {det* reg_ack reg_rdata* irq}]

# clk_svo interface
set svo [at_mean_arrival clk_svo]
set_input_delay {*}$svo -max 10.0 [get_ports svo_band*]
set_input_delay {*}$svo -min 0.0 [get_ports svo_band*]

# clk_adc interfaces
foreach quad {0 1 2 3} {
    set adc [at_mean_arrival clk_adc$quad]
    set_input_delay {*}$adc -max 5.0 [get_ports adc${quad}_data*]
    set_input_delay {*}$adc -min 0.0 [get_ports adc${quad}_data*]
}

# Scan ports
# Chain N runs on the clock of the flops that it links: chains 0 to 7 pass
# through partition N/2 (even on clk_core, odd on its clk_adc), chain 8 on
# clk_core and chain 9 on clk_svo. Each port keeps half its period outside.
set chain_clocks {clk_core clk_adc0 clk_core clk_adc1 clk_core clk_adc2 clk_core clk_adc3 clk_core clk_svo}
foreach chain {0 1 2 3 4 5 6 7 8 9} {
    set clock [lindex $chain_clocks $chain]
    set outside [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set scan [at_mean_arrival $clock]
    set_input_delay {*}$scan -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings between clk_core and clk_svo
# The clocks are asynchronous. The time base crosses in Gray code, the stamp
# through a four-phase handshake with a held word, and the detector settings
# are static while a band is enabled, so one clk_core period bounds every
# path. Hold is not checked across the two clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_svo]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_svo] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_svo]
set_false_path -hold -from [get_clocks clk_svo] -to [get_clocks clk_core]

# Crossings from clk_core into each quad
# The time base and the synchronized core reset reach each partition's
# clk_adc synchronizers, bounded by one clk_core period without hold checks.
foreach quad {0 1 2 3} {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc$quad]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc$quad]
}

# Asynchronous inputs
# The register port is a four-phase handshake whose data are held while
# reg_req is high and sampled after its two-flop synchronizer, and every
# reset is asserted at any time and released through a synchronizer. One
# clk_core period bounds their paths, which have no hold check. The zero
# input delay only gives the timer a start.
set asynchronous [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_*}]
set_input_delay 0.0 -clock clk_core $asynchronous
set_max_delay 8.333 -ignore_clock_latency -from $asynchronous
# In the flow the tester's clock also times these ports for shift mode, where
# they keep their hold check, so there the false path ends at the functional
# clocks.
if {[llength [get_clocks -quiet clk_test]] > 0} {
    set_false_path -hold -from $asynchronous -to [get_clocks {clk_core clk_svo clk_adc*}]
} else {
    set_false_path -hold -from $asynchronous
}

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
    set test_inputs [get_ports {rst_* svo_band* adc*_data* reg_req reg_write reg_addr* reg_wdata* wbus_in* scan_in*}]
    set_input_delay {*}$test -min 0.0 -add_delay $test_inputs
    set_output_delay {*}$test -max 0.0 -add_delay [all_outputs]
    set_output_delay {*}$test -min 0.0 -add_delay [all_outputs]
}
