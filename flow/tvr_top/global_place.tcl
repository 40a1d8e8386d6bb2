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
