# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Find a macro by its instance name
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
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Partitions in two rows, 40 um from the die's edges and less than 40 um apart
# The margin and the channels are multiples of the track pitches (0.48 um
# across, 0.42 um up), so that each partition's pins fall on the top's tracks.
set margin 40.32
set column_channel 36.96
set row_channel 36.54
lassign [size_of [find_macro u_part0]] part_width part_height
set west $margin
set east [expr {$die_width - $margin - $part_width}]
set south $margin
set north [expr {$margin + $part_height + $row_channel}]

# Place the west pair upright and the east pair mirrored about the vertical axis
# Mirroring puts every partition's sample pins on the die's edge and its
# core-side pins on the spine.
place_macro -macro_name [[find_macro u_part0] getName] -location [list $west $north] -orientation R0 -exact
place_macro -macro_name [[find_macro u_part2] getName] -location [list $west $south] -orientation R0 -exact
place_macro -macro_name [[find_macro u_part1] getName] -location [list $east $north] -orientation MY -exact
place_macro -macro_name [[find_macro u_part3] getName] -location [list $east $south] -orientation MY -exact

# Centre the stamp SRAMs in the spine's north part, pins facing each other
# u_stamp_ram0 sits 200 um below the north margin, leaving room for the
# write bus's first stage, the register port and the servo detectors at
# their pins. The solver lanes take the 150 um between the two pin rows.
set spine_left [expr {$west + $part_width + $column_channel}]
set spine_right [expr {$east - $column_channel}]
set stamp0 [find_macro *u_stamp_ram0*]
set stamp1 [find_macro *u_stamp_ram1*]
lassign [size_of $stamp0] sram_width sram_height
set x [expr {round(($spine_left + $spine_right - $sram_width) / 2.0 / 0.48) * 0.48}]
set top_of_stamp0 [expr {$die_height - $margin - 200.0}]
set y0 [expr {round(($top_of_stamp0 - $sram_height) / 3.78) * 3.78}]
set y1 [expr {round(($y0 - 150.0 - $sram_height) / 3.78) * 3.78}]
place_macro -macro_name [$stamp0 getName] -location [list $x $y0] -orientation R0 -exact
place_macro -macro_name [$stamp1 getName] -location [list $x $y1] -orientation MX -exact

# Fix every macro, which leaves the macro placer nothing to move
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
