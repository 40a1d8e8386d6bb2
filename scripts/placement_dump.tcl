# Pin and cell placement listing

# Load one database
if {![file exists $::env(TVR_DUMP_ODB)]} {
    puts "placement_dump: FAIL, $::env(TVR_DUMP_ODB) is missing"
    exit 1
}
read_db $::env(TVR_DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(TVR_DUMP_OUT) w]

# List every pin shape
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr pins
        }
    }
}

# List every instance with its master, place and orientation
set cells 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    incr cells
}
close $out
puts "placement_dump: $pins pin shapes and $cells cells of [$block getName]"
