# Scan chain stitching by location

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_width [expr {20 * $dbu}]

# Sort the scan flops into chains by the clock port behind them
# TVR_SCAN_CHAINS pairs each clock port with its chain's index.
set chain_of [dict create {*}$::env(TVR_SCAN_CHAINS)]
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_of $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend members [dict get $chain_of $clock] $inst
}

# Order a chain in columns or rows that snake across the block
# A loop climbs through the upper half from the spine edge westward and comes
# back through the lower half, so that it starts and ends beside the spine
# pins. A straight chain runs in rows from the north edge to the south edge.
proc chain_order {flops path die column_width} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$path eq "loop"} {
            set column [expr {($x - [$die xMin]) / $column_width}]
            if {$y >= $middle} {
                set leg 0
                set rank [expr {-$column}]
            } else {
                set leg 1
                set rank $column
            }
            set along [expr {($rank + $leg) % 2 ? -$y : $y}]
            lappend keyed [list $leg $rank $along $inst]
        } else {
            set row [expr {([$die yMax] - $y) / $column_width}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list 0 $row $along $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Tell whether a flop may end a chain
# A synchronizer's first stage loads another clock's register or a port
# through wire alone, and must not drive scan_out.
proc may_end_chain {inst} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    while {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    return [expr {$driver ne "" && ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]
        && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Return a port's net behind its input buffer, if the placer added one
proc scan_input_net {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_in${chain}_buffered"]
            }
            return [$output getNet]
        }
    }

    # Buffer a port that drove nothing before stitching, next to its pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm X] connect $buffered
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffered
}

# Open the tie that holds scan_out low and return the net it drove
proc scan_output_net {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_out\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {[string match sg13g2_tielo [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            return $net
        }
        if {![is_repeater [$inst getMaster]]} {
            error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Stitch each chain: scan_in, the flops in order, then scan_out
set driver_master [$db findMaster sg13g2_buf_2]
foreach chain [lsort -integer [dict keys $members]] {
    set ordered [chain_order [dict get $members $chain] $::env(TVR_SCAN_PATH) $die $column_width]

    # Move the last flop that may end a chain to the end
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $ordered $index]]} break
    }
    if {$index < 0} {
        error "chain $chain has no flop that may end it"
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]

    set previous [scan_input_net $block $chain]
    set length 0
    set here ""
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
        lassign [$inst getLocation] x y
        if {$here ne ""} {
            set length [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        }
        set here [list $x $y]
    }

    # Drive scan_out from the last flop through a buffer placed beside it
    set buffer [odb::dbInst_create $block $driver_master "scan_out${chain}_driver"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [scan_output_net $block $chain]
    $buffer setLocation {*}$here
    $buffer setPlacementStatus PLACED

    puts [format "Scan: chain %d links %d flops over %.0f um, ending on %s" \
        $chain [llength $ordered] [expr {$length / double($dbu)}] [$last getName]]
}

# Connect the new buffers' supplies
global_connect
