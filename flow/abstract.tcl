# Partition abstract and timing view

# Load the placed partition at the one corner that CORNERS names
# A session with several corners would give every view the slow corner's
# clock-to-output times, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Take the routed partition with its extracted parasitics once it exists,
# else the placed one with placement estimates.
set routed [file exists $::env(RESULTS_DIR)/6_final.odb]
if {$routed} {
    read_db $::env(RESULTS_DIR)/6_final.odb
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}

# Read the constraints with undriven clock ports
# write_timing_model would count a clock port's driver into every arc.
set ::env(TVR_IDEAL_CLOCK_PORTS) 1
# The views time functional mode only, without the flow's test clock.
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_SRAM_HOLD_UNCERTAINTY)
if {$routed} {
    set ::clock_tree_built 1
}
# Port budgets count from the register nearest the clock's mean arrival when
# the constraints are read, so routed parasitics come first.
source $::env(LAYER_PARASITICS_FILE)
# Skip the shared constraints' driving cell while they are read. OpenSTA
# keeps a driving cell over a later set_input_transition, and the views below
# set the slew at the pins instead.
rename set_driving_cell tvr_set_driving_cell
proc set_driving_cell {args} {}
if {$routed} {
    source [file join [file dirname [info script]] parasitics.tcl]
    tvr_read_routed_parasitics $::env(OBJECTS_DIR)/abstract_$::env(CORNERS)
    read_sdc $::env(TVR_SDC)
} else {
    read_sdc $::env(TVR_SDC)
    estimate_parasitics -placement
}
rename set_driving_cell {}
rename tvr_set_driving_cell set_driving_cell

# Write a timing model at each input slew
# The top's nets reach the partition's pins with slews from a few tens of ps
# to nearly 2 ns, and the first cell behind a pin slows with them, so every
# input constraint becomes a table over the slew at the pin. The clock ports
# stay ideal. Note that write_timing_model leaves out set_timing_derate, so
# the constraints carry no on-chip variation.
set corner $::env(CORNERS)
set runs {}
foreach slew {0.02 0.10 0.25 0.50 0.90 1.50 2.50} {
    set_input_transition $slew [all_inputs -no_clocks]
    set model $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${corner}_slew_$slew.lib
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model
    lappend runs $slew=$model
}

# Merge the models into the timing view for this corner
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] liberty_tables.py] \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib {*}$runs >@ stdout 2>@ stderr

# Give each pin of the abstract its antenna areas
# write_abstract_lef writes none, so the antenna check of the level above would
# see neither the gates behind an input nor the driver behind an output. The
# plain abstract stays in the objects folder, so that a failed step leaves no
# LEF without the areas among the results.
write_abstract_lef -bloat_occupied_layers $::env(OBJECTS_DIR)/abstract.lef
set layout [expr {$routed ? "6_final.odb" : "3_place.odb"}]
exec $::env(OPENROAD_EXE) -python -no_init -no_splash [file join [file dirname [info script]] antenna_lef.py] \
    $::env(RESULTS_DIR)/$layout $::env(OBJECTS_DIR)/abstract.lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef \
    $::env(TECH_LEF) >@ stdout 2>@ stderr
puts "Abstract: wrote $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef"
