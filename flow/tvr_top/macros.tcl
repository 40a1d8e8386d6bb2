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

# Stand the stamp SRAMs back to back on the spine's axis, pins facing out
# Upright, each is 64 um wide, so the spine's vertical traffic passes on both
# sides. u_stamp_ram0 faces its lane in the spine's west half (R270) and
# u_stamp_ram1 its lane in the east half (R90). Their tops stay 150 um below
# the north margin, where the write bus's first stage, the register port and
# the servo detectors take the full width beside their pins.
set spine_left [expr {$west + $part_width + $column_channel}]
set spine_right [expr {$east - $column_channel}]
set stamp0 [find_macro *u_stamp_ram0*]
set stamp1 [find_macro *u_stamp_ram1*]
lassign [size_of $stamp0] sram_length sram_depth
set axis [expr {($spine_left + $spine_right) / 2.0}]
set gap 20.16
set x0 [expr {round(($axis - $gap / 2.0 - $sram_depth) / 0.48) * 0.48}]
set x1 [expr {round(($axis + $gap / 2.0) / 0.48) * 0.48}]
set y [expr {round(($die_height - $margin - 150.0 - $sram_length) / 3.78) * 3.78}]
place_macro -macro_name [$stamp0 getName] -location [list $x0 $y] -orientation R270 -exact
place_macro -macro_name [$stamp1 getName] -location [list $x1 $y] -orientation R90 -exact

# Fix every macro, which leaves the macro placer nothing to move
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
