# Routed parasitics as sign-off extracts them

# Capacitance scale of each corner
# The extraction is sign-off's own, with the kit flow's rules and each via's
# resistance from the technology LEF. Sign-off then reads it with every
# capacitance times 1.12 at the slow corner and 0.88 at the fast one (its
# SPEF headers' C_UNIT). Read unscaled at both, setup on the top read up to
# 0.50 ns better than sign-off's and hold up to 0.23 ns worse (run
# rc_correlation).
set ::tvr_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Copy a SPEF with its capacitance unit scaled
proc tvr_write_scaled_spef {from to scale} {
    set in [open $from]
    set out [open $to w]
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
        error "parasitics: $from has $scaled C_UNIT lines of 1 PF, expected one"
    }
}

# Extract the routed wires and annotate each corner with its own copy
proc tvr_read_routed_parasitics {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
    foreach corner $::env(CORNERS) {
        set scale [dict get $::tvr_cap_scale $corner]
        set spef $prefix.$corner.spef
        tvr_write_scaled_spef $prefix.spef $spef $scale
        read_spef -corner $corner $spef
        puts "parasitics: $corner corner read with capacitance times $scale"
    }
}
