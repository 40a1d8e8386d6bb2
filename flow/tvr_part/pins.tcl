# Partition pins by side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$height / 2.0}]

# Find the SRAM height, which the sample pins must clear at both ends
set sram_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
}
set clearance [expr {$sram_height + 30.0}]

# Expand port patterns into bit names, patterns in the order given
# Each pattern's names are sorted, never its port handles, whose order
# follows memory addresses and changes from run to run.
proc pin_names {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Outer edge: samples between the SRAMs, tracks 4 to 7 to the south
set outer {}
for {set bit 63} {$bit >= 32} {incr bit -1} {
    lappend outer "adc_data\[$bit\]"
}
lappend outer rst_adc_n clk_adc
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend outer "adc_data\[$bit\]"
}
set_io_pin_constraint -region left:$clearance-[expr {$height - $clearance}] -pin_names $outer
set_io_pin_constraint -group -order -pin_names $outer

# Spine edge, upper half: fit broadcast and configuration
set upper [pin_names fit_valid fit_vel* fit_acc* fit_tref* cfg_enable cfg_delay* cfg_pitch* cfg_nom_period*]
set_io_pin_constraint -region right:[expr {$middle + 40.0}]-[expr {$height - 20.0}] -pin_names $upper

# Spine edge, middle: clock, reset and test ports
set centre [pin_names clk_core rst_core_n scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -region right:[expr {$middle - 30.0}]-[expr {$middle + 30.0}] -pin_names $centre

# Spine edge, lower half: detector outputs, status and time base
set lower [pin_names det_valid det_data* sts_* tbase_gray*]
set_io_pin_constraint -region right:20.0-[expr {$middle - 40.0}] -pin_names $lower

place_pins -hor_layers Metal3 -ver_layers Metal2
