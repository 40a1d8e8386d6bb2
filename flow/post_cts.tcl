# Timing repair after the clock tree

# Balance the clock groups where the level asks for it
# This runs on the placement's constraints with the clocks propagated, ahead
# of the full read below, because the port budgets count from the register
# nearest the clock's mean arrival, which the balancing moves. A second read
# of the constraints after the balancing failed in the timer (ORD-2018, or a
# crash), so they are read once, after it.
if {[env_var_exists_and_non_empty TVR_CLOCK_BALANCE_TCL]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(TVR_CLOCK_BALANCE_TCL)
}

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# only the tree gives, and the flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TVR_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
if {[catch {detailed_placement} message]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
    error $message
}
check_placement -verbose

# Connect the supply pins of the tree's and repair's buffers
global_connect
