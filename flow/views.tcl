# Hand-off views of a routed level

set design $::env(DESIGN_NAME)
set views $::env(TVR_VIEWS)

# Copy the final parasitics once for each corner
# The final report's extraction is the one that sign-off makes, and sign-off
# reads it with each corner's capacitance scale, so every corner's copy
# carries that scale in its C_UNIT line.
if {$::env(TVR_VIEW) eq "parasitics"} {
    source [file join [file dirname [info script]] parasitics.tcl]
    foreach corner $::env(CORNERS) {
        set scale [dict get $::tvr_cap_scale $corner]
        tvr_write_scaled_spef $::env(RESULTS_DIR)/6_final.spef $views/${design}_$corner.spef $scale
        puts "Views: wrote ${design}_$corner.spef with capacitance times $scale"
    }
    exit
}
if {$::env(TVR_VIEW) ne "constraints"} {
    error "views: TVR_VIEW is $::env(TVR_VIEW), not parasitics or constraints"
}

# Load the routed level with its cells' views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read each corner's parasitics ahead of the constraints
# Port budgets name the register nearest the clock's mean arrival over the
# session's corners at the moment the constraints are read, which the wires
# move. The views target loads the three corners that sign-off times.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# Write the mode's constraints as the final layout resolves them
# Port budgets name a reference register once the tree is built, so the
# written file reads again without the budget procedures. The flow's switches,
# which add the test clock and free the test ports, are left out.
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_FREE_TEST_PORTS) ::env(TVR_SRAM_HOLD_UNCERTAINTY)
set ::clock_tree_built 1
set sdc constraints/$design.$::env(TVR_MODE).sdc
read_sdc $sdc
write_sdc -no_timestamp $views/$design.$::env(TVR_MODE).sdc
puts "Views: wrote $design.$::env(TVR_MODE).sdc from $sdc"
