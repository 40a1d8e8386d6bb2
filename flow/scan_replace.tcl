# Scan flop replacement

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Name the scan twin of each plain flop
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Tell whether a net reaches a reset pin through a few logic cells
proc reaches_reset_pin {net depth} {
    if {$depth > 4} {
        return 0
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "RESET_B"} {
            return 1
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [reaches_reset_pin [$output getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Find the flops and the reset flops among them
# A reset synchronizer's first stage and a retiming stage load a constant 1.
# The first stage feeds a second stage under the same reset, and a retiming
# stage drives reset pins through its test mode mux. Those flops stay out of
# the chains, so that shifting never resets a region. A flop that loads a
# constant for any other use is an ordinary register.
set flops {}
set constant_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set source [net_driver [[$inst findITerm D] getNet]]
    if {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        lappend constant_flops $inst
    }
}
set reset_flops {}
foreach first $constant_flops {
    set reset_net [[$first findITerm RESET_B] getNet]
    set output [[$first findITerm Q] getNet]
    if {$output eq "NULL"} continue
    set second {}
    foreach load [$output getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $twins [[$inst getMaster] getName]]
            && [[$inst findITerm RESET_B] getNet] eq $reset_net} {
            lappend second $inst
        }
    }
    if {[llength $second]} {
        lappend reset_flops $first {*}$second
    } elseif {[reaches_reset_pin $output 0]} {
        lappend reset_flops $first
    }
}
foreach inst $reset_flops {
    puts "Scan: keeping [$inst getName] out of the chains"
}

# Find the scan enable's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace every other flop by its twin, with its enable on scan_en
# The twin takes the flop's name and nets. Its scan input stays open until
# the chains are stitched after global placement.
set replaced 0
foreach inst $flops {
    if {[lsearch -exact $reset_flops $inst] >= 0} continue
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr replaced
}
puts "Scan: replaced $replaced flops, kept [llength $reset_flops] reset flops"
