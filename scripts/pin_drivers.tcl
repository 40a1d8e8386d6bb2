# Drivers at a timing model's input pins

# Read the kit's cells and the model
foreach library $::env(TVR_PIN_LIBS) {
    read_liberty $library
}

# Connect the model's input pins, buses whole
set ports $::env(TVR_PIN_PORTS)
set buses {}
foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> name bit]} {
        dict lappend buses $name $bit
    } else {
        dict set buses $port {}
    }
}
set wrapper $::env(TVR_PIN_OUT).v
set channel [open $wrapper w]
puts $channel "module tvr_pin_drivers ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : ""}]
    puts $channel "  input $range $name;"
}
puts $channel "  $::env(TVR_PIN_CELL) u_level ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design tvr_pin_drivers

# Clock the clock pins, and the data pins from a clock of their own
foreach port $::env(TVR_PIN_CLOCKS) {
    create_clock -name $port -period 10 [get_ports $port]
}
set_propagated_clock [all_clocks]
create_clock -name tvr_data -period 10
set data [lmap port $ports { expr {$port in $::env(TVR_PIN_CLOCKS) ? [continue] : $port} }]
if {[llength $data]} {
    set_input_delay 0 -clock tvr_data [get_ports $data]
}

# Time each driver with the constraints' derates and without
set channel [open $::env(TVR_PIN_OUT) w]
foreach derated {1 0} {
    if {$derated} {
        source $::env(TVR_PIN_DERATES)
    } else {
        unset_timing_derate
    }
    foreach cell $::env(TVR_PIN_DRIVERS) {
        set_driving_cell -lib_cell $cell -pin X [get_ports $ports]
        worst_slack -max
        foreach port $ports {
            set pin [get_pins u_level/$port]
            foreach edge {rise fall} {
                puts $channel [list $derated $cell $port $edge [get_property $pin slew_max_$edge] \
                    [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
            }
        }
    }
}
close $channel
puts "pin_drivers: [llength $ports] input pins of $::env(TVR_PIN_CELL) timed with [llength $::env(TVR_PIN_DRIVERS)] drivers"
