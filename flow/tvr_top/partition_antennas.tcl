# Antenna diodes at the partitions' edges

# Put a diode beside every partition input and every gate a partition drives
# The partition's abstract has no antenna values, so the router's antenna
# check cannot see the gates behind its pins or the drivers that reach a top
# gate only through upper metal. Nets that a port drives directly are left
# out: the port buffers on the edge rows stand between.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set partition_pins {}
    set gates {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [string match tvr_part* [$master getName]]} {
            lappend partition_pins $iterm
        } elseif {![$master isBlock] && [$iterm isInputSignal]} {
            lappend gates $iterm
        }
    }
    if {![llength $partition_pins] || [llength [$net getBTerms]]} continue

    # Guard each partition input, and each top gate that a partition output drives
    set targets {}
    foreach pin $partition_pins {
        if {[$pin isInputSignal]} {
            lappend targets $pin
        } else {
            lappend targets {*}$gates
        }
    }
    foreach target $targets {
        set box [$target getBBox]
        set inst [odb::dbInst_create $block $diode "partition_antenna_$count"]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
    }
}
puts "Antennas: placed $count diodes at the partitions' edges"

# Legalize the diodes and connect their supplies
detailed_placement
global_connect
check_placement
