# Timing repair after the clock tree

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
