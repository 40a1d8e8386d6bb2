# Top pins by side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Find the partition's outline and pins
set partition [[ord::get_db] findMaster tvr_part]
if {$partition eq "NULL"} {
    error "the partition's abstract is not loaded"
}
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]

# Lay out the bands as the macro placement does
set margin 40.32
set column_channel 36.96
set row_channel 36.54
set spine_left [expr {$margin + $part_width + $column_channel}]
set spine [expr {$die_width - 2 * ($margin + $part_width + $column_channel)}]
set south_row $margin
set north_row [expr {$margin + $part_height + $row_channel}]

# Expand port patterns into bit names, patterns in the order given
# Each pattern's names are sorted, never its port handles, whose order
# follows memory addresses and changes from run to run.
proc pin_names {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Place one pin on an edge, centred on a track of its layer
# North and south pins are Metal2 stubs on the 0.48 um grid, west and east
# pins Metal3 stubs on the 0.42 um grid, as in the partition.
proc put_pin {name edge position} {
    upvar die_width width die_height height
    if {$edge in {north south}} {
        set x [expr {round($position / 0.48) * 0.48}]
        set y [expr {$edge eq "north" ? $height : 0.0}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.72} -force_to_die_boundary
    } else {
        set x [expr {$edge eq "east" ? $width : 0.0}]
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.2} -force_to_die_boundary
    }
}

# Place a row of pins west to east at a fixed pitch from a first position
# The first position is taken to the track grid, and the pitch is a whole
# number of tracks, so that every pin lies on a track.
proc pin_row {names edge first pitch} {
    upvar die_width die_width die_height die_height
    set first [expr {round($first / 0.48) * 0.48}]
    set index 0
    foreach name $names {
        put_pin $name $edge [expr {$first + $index * $pitch}]
        incr index
    }
    return [expr {$first + ($index - 1) * $pitch}]
}

# Write bus straight through the middle of the spine
# Bit n enters north and leaves south at the same x, so that a chip-level
# route passes straight through the block, and its two pipeline stages
# lie on that line, clear of the stamp SRAMs at the spine's sides.
set pitch 1.92
set centre [expr {$spine_left + $spine / 2.0}]
set bus_first [expr {$centre - 143 * $pitch / 2.0}]
set bus_last [pin_row [pin_names wbus_in*] north $bus_first $pitch]
pin_row [pin_names wbus_out*] south $bus_first $pitch

# North edge, west of the bus: scan inputs outermost, then the servo bands,
# the servo clock and the test controls next to the bus
# scan_en reaches every scan flop of both lanes and the four partitions, so
# it enters nearest the spine's middle. At the edge's west end its tree
# took 8.07 ns to lane 1 against its 8.333 ns limit (run pins_1).
set gap 20.16
set north_west [pin_names scan_in* svo_band0* svo_band1* rst_svo_n clk_svo test_mode scan_en]
pin_row $north_west north [expr {$bus_first - $gap - ([llength $north_west] - 1) * 2 * $pitch}] [expr {2 * $pitch}]

# North edge, east of the bus: the core clock and reset next to the bus,
# then the register port
set north_east [pin_names clk_core rst_core_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* irq]
pin_row $north_east north [expr {$bus_last + $gap}] [expr {1.5 * $pitch}]

# South edge: each detector bus beside the partition pair that drives it
# The south partitions' buses lie outermost, so that the north partitions'
# wires run down inside them without crossing. The rows start clear of the
# stamp SRAMs' columns at the spine's sides, which block the lower layers.
set clearance 80.64
set south_west [pin_names det2_valid det2_data* det0_valid det0_data*]
pin_row $south_west south [expr {$spine_left + $clearance}] $pitch
set south_east [pin_names scan_out* det1_valid det1_data* det3_valid det3_data*]
pin_row $south_east south [expr {$spine_left + $spine - $clearance - ([llength $south_east] - 1) * $pitch}] $pitch

# West and east edges: each sample port level with its partition's own pin
# Mirroring about the vertical axis keeps every pin's height, so each wire
# runs straight across the margin.
foreach {quad edge row} [list 0 west $north_row 2 west $south_row 1 east $north_row 3 east $south_row] {
    foreach mterm [$partition getMTerms] {
        set inner [$mterm getName]
        if {![regexp {^(adc_data|clk_adc|rst_adc_n)(\[\d+\])?$} $inner -> port bit]} continue
        set outer [string map [list adc_data adc${quad}_data clk_adc clk_adc$quad rst_adc_n rst_adc${quad}_n] $port]$bit
        set box [$mterm getBBox]
        put_pin $outer $edge [expr {$row + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
