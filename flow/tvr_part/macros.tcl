# Partition SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Find the SRAM of each read buffer by its wrapper's name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
set ram_lo [find_macro *u_ram_lo*]
set ram_hi [find_macro *u_ram_hi*]
set height [expr {[[$ram_lo getMaster] getHeight] / double($dbu)}]

# Place u_ram_lo in the north-west corner, pins facing south
place_macro -macro_name [$ram_lo getName] -location [list $left [expr {$top - $height}]] \
    -orientation R0 -exact

# Place u_ram_hi in the south-west corner, mirrored so that its pins face north
place_macro -macro_name [$ram_hi getName] -location [list $left $bottom] -orientation MX -exact

# Fix both, which leaves the macro placer nothing to move
foreach inst [list $ram_lo $ram_hi] {
    $inst setPlacementStatus FIRM
}
