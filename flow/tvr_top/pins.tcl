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
proc bits {name from to} {
    set names {}
    set step [expr {$from <= $to ? 1 : -1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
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

# Spread pins evenly over a stretch of the spine's north or south edge
proc spread {names edge from to} {
    upvar spine_left left spine spine die_width die_width die_height die_height
    set start [expr {$left + $from * $spine}]
    set step [expr {($to - $from) * $spine / [llength $names]}]
    set index 0
    foreach name $names {
        put_pin $name $edge [expr {$start + ($index + 0.5) * $step}]
        incr index
    }
}

# North edge: the write bus in two halves above the stamp SRAMs' corridors,
# the other north ports between them
spread [bits wbus_in 0 71] north 0.02 0.30
spread [pin_names clk_core rst_core_n clk_svo rst_svo_n svo_band0* svo_band1* reg_req reg_write \
    reg_addr* reg_wdata* reg_ack reg_rdata* irq scan_en test_mode scan_in*] north 0.32 0.68
spread [bits wbus_in 72 143] north 0.70 0.98

# South edge: the write bus at the ends, the west quads' outputs, the scan
# outputs and the east quads' outputs between them
spread [bits wbus_out 0 71] south 0.02 0.25
spread [pin_names det0_valid det0_data* det2_valid det2_data*] south 0.26 0.48
spread [pin_names scan_out*] south 0.48 0.52
spread [pin_names det1_valid det1_data* det3_valid det3_data*] south 0.52 0.74
spread [bits wbus_out 72 143] south 0.75 0.98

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
