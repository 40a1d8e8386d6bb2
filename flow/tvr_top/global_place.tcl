# Top after global placement

# Stitch the scan chains
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Put the port buffers in front of the partitions on the edge rows
# A quad's sample, clock and reset ports each drive one partition pin across
# the edge margin, and sign-off wants a buffer at every switching port. The
# placer left these buffers in the channels, and the wires that doubled back
# from there crowded routing over the partitions (top_route_1), so each
# buffer of a west or east port goes onto the rows along that core edge
# (TVR_EDGE_ROWS), level with its port; detailed placement legalizes it.
# Buffers of ports on the north and south edges stay where the placer put
# them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [ord::microns_to_dbu $::env(TVR_EDGE_ROWS)]
set moved_buffers 0
set delayed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    lassign [$bterm getFirstPinLocation] found port_x port_y
    if {!$found} continue
    if {$port_x <= [$core xMin]} {
        set x [expr {[$core xMin] + $strip / 2}]
    } elseif {$port_x >= [$core xMax]} {
        set x [expr {[$core xMax] - $strip / 2}]
    } else {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set partition_only 1
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load getInst] eq $inst} continue
            if {![[[$load getInst] getMaster] isBlock]} {
                set partition_only 0
            }
        }
        if {!$partition_only} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $port_y
        $inst setPlacementStatus PLACED
        incr moved_buffers

        # Delay each quad's reset on its way into the partition
        # In shift mode the tester releases rst_adcN_n on its clock, and the
        # partition's quad reset synchronizers missed removal by up to
        # 0.148 ns at the fast corner in flat timing (top_route_5), which the
        # top's flow cannot see: the partition's timing view gives rst_adc_n
        # setup arcs only. A delay cell after the port buffer adds about
        # 0.25 ns at the fast corner, against 40 ns of shift period at the
        # slow one; dont-touch keeps repair from sizing it back.
        if {[string match rst_adc*_n [$bterm getName]]} {
            set name [$bterm getName]_delay
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
            set delayed_net [odb::dbNet_create $block ${name}_net]
            set buffered_net [[$inst findITerm X] getNet]
            foreach load [$buffered_net getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $delayed_net
            }
            [$delay findITerm A] connect $buffered_net
            [$delay findITerm X] connect $delayed_net
            $delay setLocation [expr {$x - [[$delay getMaster] getWidth] / 2}] $port_y
            $delay setPlacementStatus PLACED
            $delay setDoNotTouch 1
            lappend delayed $name
        }
    }
}
puts "Moved $moved_buffers port buffers onto the edge rows; delay cells on [llength $delayed] reset ports"
if {[llength $delayed] != 4} {
    error "expected a delay cell on each of the four quad reset ports, found [llength $delayed]"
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
