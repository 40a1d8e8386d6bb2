# Top after global placement

# Stitch the scan chains
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Remove the port buffers in front of the partitions
# A quad's sample, clock and reset ports each drive one partition pin 40 um
# away, and the partition buffers its own inputs. The edge margin has no
# rows, so the placer puts these buffers in the channels, and the wires that
# double back from there crowd routing over the partitions.
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set loads [[[$inst findITerm X] getNet] getITerms]
        set partition_only 1
        foreach load $loads {
            if {[$load getInst] eq $inst} continue
            if {![[[$load getInst] getMaster] isBlock]} {
                set partition_only 0
            }
        }
        if {$partition_only} {
            lappend names [$inst getName]
        }
    }
}

# Join each partition pin to its port's net and delete the buffer
puts "Removing [llength $names] port buffers in front of the partitions"
foreach name $names {
    set inst [$block findInst $name]
    set port_net [[$inst findITerm A] getNet]
    set buffered_net [[$inst findITerm X] getNet]
    foreach load [$buffered_net getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered_net
}

# Put each stamp SRAM's tie cells beside the pins they tie
# Global placement left them up to 180 um from their pins, some behind the
# SRAM, and the tied inputs then broke the SRAM's slew limit by nine times
# (5.5 ns against 0.6 at the slow corner, top_route_3). Each tie goes just
# outside the halo, level with its pin; detailed placement legalizes it.
set moved 0
foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set box [$sram getBBox]
    set halo [expr {[ord::microns_to_dbu 12]}]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set ties {}
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                lappend ties [$other getInst]
            }
        }
        if {![llength $ties]} continue
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Step out of the SRAM's nearest edge
        set gaps [list \
            [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $halo}] $py] \
            [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $halo}] $py] \
            [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $halo}]] \
            [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $halo}]]]
        set target [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        foreach tie $ties {
            $tie setLocation {*}$target
            $tie setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "Moved $moved tie cells beside their SRAM pins"
