# Netlist queries for the scan scripts

# Return the instance pin that drives a net, or "" for a port or no driver
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the name of the clock port behind a register's clock pin
# The trace passes buffers, inverters and clock gates, and gives "" if it
# ends anywhere else.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Tell whether a master is a plain buffer or inverter
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}
