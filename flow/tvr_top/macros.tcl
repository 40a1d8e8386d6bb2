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

# Stand the stamp SRAMs upright against the spine's sides, pins facing inward
# Upright, each is 64 um wide, and with its back to a column channel no cell
# lies behind it, so no lane's net crosses it. Standing inside the spine,
# back to back or with corridors beside them, they split the lanes' logic,
# whose nets then crossed them (runs top_route_1 and top_route_2).
# u_stamp_ram0 stands on the west side (R90, pins east) and u_stamp_ram1 on
# the east side (R270, pins west), centred on the channel between the
# partition rows, so that they hide the fewest partition pins. Those pins'
# nets cross them on Metal5.
set spine_left [expr {$west + $part_width + $column_channel}]
set spine_right [expr {$east - $column_channel}]
set stamp0 [find_macro *u_stamp_ram0*]
set stamp1 [find_macro *u_stamp_ram1*]
lassign [size_of $stamp0] sram_length sram_depth
set x0 [expr {ceil($spine_left / 0.48) * 0.48}]
set x1 [expr {floor(($spine_right - $sram_depth) / 0.48) * 0.48}]
set channel_middle [expr {$margin + $part_height + $row_channel / 2.0}]
set y [expr {round(($channel_middle - $sram_length / 2.0) / 3.78) * 3.78}]
place_macro -macro_name [$stamp0 getName] -location [list $x0 $y] -orientation R90 -exact
place_macro -macro_name [$stamp1 getName] -location [list $x1 $y] -orientation R270 -exact

# Keep cells out of the channels behind the stamp SRAMs
# The rows there would let the placer put lane cells behind an SRAM.
set dbu [$block getDbUnitsPerMicron]
foreach {x_min x_max} [list [expr {$west + $part_width}] $x0 [expr {$x1 + $sram_depth}] $east] {
    set blockage [odb::dbBlockage_create $block [expr {round($x_min * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x_max * $dbu)}] [expr {round(($y + $sram_length) * $dbu)}]]
}

# Fix every macro, which leaves the macro placer nothing to move
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
