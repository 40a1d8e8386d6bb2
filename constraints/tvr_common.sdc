# Revati-TVR shared constraints

source /opt/signoff/sdc.tcl

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive inputs and load outputs
# The clock ports keep the driver, except while a block's timing views are
# written, because write_timing_model would add its delay to every arc.
if {[info exists ::env(TVR_IDEAL_CLOCK_PORTS)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
