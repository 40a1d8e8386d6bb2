# Routed parasitics as sign-off extracts them

# Give each cut layer the kit's resistance
# The platform's RC settings give every via 2 ohm, and the database keeps
# that, while sign-off's extraction takes the technology LEF's 20 ohm (Via1 to
# Via4). The flow read a top clock gate's enable 0.36 ns better than sign-off
# did with the 2 ohm vias (top_route_6).
proc tvr_kit_cut_resistance {} {
    set layer ""
    set cut 0
    set file [open $::env(TECH_LEF)]
    while {[gets $file line] >= 0} {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            puts "parasitics: $layer $ohms ohm a cut"
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $file
}

# Capacitance scale of each corner
# Sign-off reads the one extraction with every capacitance times 1.12 at the
# slow corner and 0.88 at the fast one (its SPEF headers' C_UNIT).
set ::tvr_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Extract the routed wires and annotate each corner with its own copy
proc tvr_read_routed_parasitics {prefix} {
    tvr_kit_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
    foreach corner $::env(CORNERS) {
        set scale [dict get $::tvr_cap_scale $corner]
        set spef $prefix.$corner.spef
        set in [open $prefix.spef]
        set out [open $spef w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $out $line
        }
        close $in
        close $out
        if {$scaled != 1} {
            error "parasitics: $prefix.spef has $scaled C_UNIT lines of 1 PF, expected one"
        }
        read_spef -corner $corner $spef
        puts "parasitics: $corner corner read with capacitance times $scale"
    }
}
