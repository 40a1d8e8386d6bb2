# Hand-off constraints of a routed level

# Load the routed level with its cells' views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the mode's constraints as the final layout resolves them
# Port budgets name a reference register once the tree is built, so the
# written file reads again without the budget procedures. The flow's switches, which
# add the test clock and free the test ports, are left out.
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_FREE_TEST_PORTS)
set ::clock_tree_built 1
set sdc constraints/$::env(DESIGN_NAME).$::env(TVR_MODE).sdc
read_sdc $sdc
write_sdc -no_timestamp $::env(TVR_VIEWS)/$::env(DESIGN_NAME).$::env(TVR_MODE).sdc
puts "Views: wrote $::env(DESIGN_NAME).$::env(TVR_MODE).sdc from $sdc"
