# Floorplan and scan check

# Load the placed design
set level $::env(DESIGN_NAME)
set stage $::env(TVR_CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
    puts "CHECK FAIL: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Check: $level at $stage"

set failures 0
proc verdict {passed message} {
    if {$passed} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Find an instance of a master kind by name pattern
proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "CHECK FAIL: expected one macro matching $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

# Tell which edge of the die a port's pin lies on
proc pin_edge {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return none
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

# Tell how far up the die a port's pin lies, as a fraction of its height
proc pin_height {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
}

# Return a port's pin centre along its edge in um, x on north and south, y on west and east
proc pin_position {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    if {[pin_edge $name] in {north south}} {
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return a bus's bit positions along its edge, lowest bit first
proc bus_positions {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    set positions {}
    foreach bit [lsort -integer $bits] {
        lappend positions $bit [pin_position "$bus\[$bit\]"]
    }
    return $positions
}

# Check that a bus's bits lie along its edge in bit order, at a fixed pitch if asked
proc check_bus_order {bus {fixed_pitch 0}} {
    set positions [bus_positions $bus]
    set wrong {}
    set steps {}
    set direction 0
    foreach {bit position} $positions {
        if {[info exists last]} {
            set step [expr {$position - $last}]
            lappend steps [format %.2f $step]
            if {$direction == 0} {
                set direction [expr {$step > 0 ? 1 : -1}]
            }
            if {$step * $direction <= 0} {
                lappend wrong "$bus\[$last_bit\] at $last and $bus\[$bit\] at $position"
            }
        }
        set last $position
        set last_bit $bit
    }
    set pitches [lsort -real -unique $steps]
    set count [expr {[llength $positions] / 2}]
    set passed [expr {$count > 1 && ![llength $wrong] && (!$fixed_pitch || [llength $pitches] == 1)}]
    verdict $passed "$count bits of $bus in bit order[expr {$fixed_pitch ? " at a fixed pitch (found [lrange $pitches 0 3] um)" : ""}][expr {[llength $wrong] ? ": out of order [lrange $wrong 0 2]" : ""}]"
}

# Check that every bit of each port group lies on its edge, in a band of height
proc check_pins {patterns edge {low 0.0} {high 1.0}} {
    set wrong {}
    set count 0
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            incr count
            set side [pin_edge $name]
            if {$side ne $edge || ($low > 0.0 || $high < 1.0) && ([pin_height $name] < $low || [pin_height $name] > $high)} {
                lappend wrong "$name ($side)"
            }
        }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins of $patterns on the $edge edge between [expr {$low * 100}]% and [expr {$high * 100}]% of its height[expr {[llength $wrong] ? ": wrong [lrange $wrong 0 4]" : ""}]"
}

# Check a macro's orientation and its distance from the core's edges
proc check_macro {pattern orient edges} {
    set inst [find_one $pattern]
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set gaps [dict create \
        west [microns [expr {[$box xMin] - [$core xMin]}]] \
        east [microns [expr {[$core xMax] - [$box xMax]}]] \
        south [microns [expr {[$box yMin] - [$core yMin]}]] \
        north [microns [expr {[$core yMax] - [$box yMax]}]]]
    set flush 1
    foreach edge $edges {
        if {[dict get $gaps $edge] > 0.01} {
            set flush 0
        }
    }
    set where [expr {[llength $edges] ? " and flush with the core's [join $edges { and }] edges" : ""}]
    verdict [expr {[$inst getOrient] eq $orient && $flush}] "[$inst getName] is [$inst getOrient] (wanted $orient)$where"
}

# Check that no row or cell intrudes on a macro's keep-out
proc check_keepout {inst halo_x halo_y} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x * $::dbu}]
    set x1 [expr {[$box xMax] + $halo_x * $::dbu}]
    set y0 [expr {[$box yMin] - $halo_y * $::dbu}]
    set y1 [expr {[$box yMax] + $halo_y * $::dbu}]
    set intruders {}
    foreach row [[ord::get_db_block] getRows] {
        set rect [$row getBBox]
        if {min([$rect xMax], $x1) > max([$rect xMin], $x0) && min([$rect yMax], $y1) > max([$rect yMin], $y0)} {
            lappend intruders [$row getName]
        }
    }
    foreach cell [[ord::get_db_block] getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set rect [$cell getBBox]
        if {min([$rect xMax], $x1) > max([$rect xMin], $x0) && min([$rect yMax], $y1) > max([$rect yMin], $y0)} {
            lappend intruders [$cell getName]
        }
    }
    verdict [expr {![llength $intruders]}] \
        "keep-out of $halo_x by $halo_y um around [$inst getName] is clear[expr {[llength $intruders] ? ": [llength $intruders] intruders, [lrange $intruders 0 2]" : ""}]"
}

# Return the instance pin or port that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the net that a buffer, inverter or delay cell drives, or "" for any other cell
# Hold repair puts delay cells on the routed chains.
proc repeater_output {inst} {
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123]|dlyb)_} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Follow a net forward through repeaters to the scan inputs it reaches
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[set output [repeater_output $inst]] ne ""} {
            lappend found {*}[scan_loads $output]
        }
    }
    return $found
}

# Return the input pins that a net reaches through repeaters
proc net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
            lappend found {*}[net_loads $output]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Tell whether a net reaches a port through repeaters
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [reaches_port $output $port]} {
            return 1
        }
    }
    return 0
}

# Trace a register's clock pin back to its port
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set iterm [[$source getInst] findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [[$source getInst] findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Walk one chain from scan_in to scan_out and check its clock and its end
proc check_chain {chain clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "chain $chain has no scan_in net"
        return {}
    }
    set members {}
    set next [scan_loads [$port getNet]]
    while {[llength $next] == 1} {
        set inst [lindex $next 0]
        if {$inst in $members} break
        lappend members $inst
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} break
        set next [scan_loads $output]
    }
    if {![llength $members]} {
        verdict 0 "chain $chain is not stitched"
        return {}
    }
    set last [lindex $members end]
    set clocks {}
    foreach inst $members {
        dict incr clocks [clock_of $inst]
    }
    verdict [expr {[llength $next] == 0 && [reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]}] \
        "chain $chain runs from scan_in to scan_out through [llength $members] flops"
    verdict [expr {[dict keys $clocks] eq [list $clock]}] "chain $chain is clocked by $clock alone (found [dict keys $clocks])"
    set source [driver [[$last findITerm D] getNet]]
    while {$source ne "" && [repeater_output [$source getInst]] ne ""} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    verdict [expr {$source ne "" && ![regexp {df|tie} [[[$source getInst] getMaster] getName]]}] \
        "chain $chain ends on [$last getName], which is no synchronizer's first stage"
    return $members
}

# Check every scan flop is on a chain and the reset flops on none
proc check_chains {chains} {
    set linked {}
    dict for {chain clock} $chains {
        lappend linked {*}[check_chain $chain $clock]
    }
    set scan_flops 0
    set plain {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            incr scan_flops
        } elseif {[string match sg13g2_dfrbp* $master]} {
            lappend plain [$inst getName]
        }
    }
    verdict [expr {$scan_flops == [llength $linked] && $scan_flops > 0}] \
        "$scan_flops scan flops, [llength $linked] on the chains"
    puts "  note  [llength $plain] flops stay out of the chains: [lrange $plain 0 5]"
}

# Check the routing layers that the flow is set to
proc check_layers {top_signal supply_layer} {
    verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq $top_signal}] \
        "signals are routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (wanted Metal2 to $top_signal)"
    set tech [ord::get_db_tech]
    set ceiling [[$tech findLayer $top_signal] getRoutingLevel]
    set wrong {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$supply && [$layer getName] ne $supply_layer || !$supply && [$layer getRoutingLevel] > $ceiling} {
                    lappend wrong "[$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    verdict [expr {![llength $wrong]}] "signal pins at most on $top_signal, supply pins on $supply_layer[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# Measure the core utilization: cells and macros over the core
proc utilization {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match *fill* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

if {$level eq "tvr_part"} {
    # Core utilization of 52%: 50 to 52% once routed, 44 to 52% once placed
    # The tree and hold repair added 4.7 points after placement (part_route_3),
    # so placement must leave that room below the target.
    set used [utilization]
    if {$stage eq "6_final"} {
        verdict [expr {$used >= 50.0 && $used <= 52.0}] [format "utilization %.1f%% (50 to 52%% once routed)" $used]
    } else {
        verdict [expr {$used >= 44.0 && $used <= 52.0}] [format "utilization %.1f%% (44 to 52%% once placed)" $used]
    }

    # SRAMs flush with the outer edge, pins facing the logic band between them
    check_macro *u_ram_lo* R0 {west north}
    check_macro *u_ram_hi* MX {west south}

    # Keep-outs of 10 um beside and 20 um before and behind each SRAM
    foreach pattern {*u_ram_lo* *u_ram_hi*} {
        check_keepout [find_one $pattern] 10.0 20.0
    }

    # Sample pins on the outer edge, core-side pins on the spine edge
    check_pins {clk_adc rst_adc_n adc_data*} west
    check_pins {fit_* cfg_*} east 0.5 1.0
    check_pins {det_*} east 0.0 0.5
    check_pins {tbase_gray*} east 0.0 0.5
    check_pins {clk_core rst_core_n sts_* scan_* test_mode} east

    # Chain 0 on clk_core, chain 1 on clk_adc
    check_chains {0 clk_core 1 clk_adc}

    # Signals on Metal1 to Metal5, supply pins on TopMetal1
    check_layers Metal5 TopMetal1
} elseif {$level eq "tvr_top"} {
    # West partitions upright, east partitions mirrored about the vertical axis
    check_macro *u_part0* R0 {}
    check_macro *u_part2* R0 {}
    check_macro *u_part1* MY {}
    check_macro *u_part3* MY {}

    # Margins of about 40 um, a channel of at most 40 um between the rows, and
    # a spine of about 1,000 um with a channel of at most 40 um on each side
    foreach name {u_part0 u_part1 u_part2 u_part3} {
        set box($name) [[find_one $name] getBBox]
    }
    set margins [list \
        [microns [expr {[$box(u_part0) xMin] - [$die xMin]}]] [microns [expr {[$box(u_part2) xMin] - [$die xMin]}]] \
        [microns [expr {[$die xMax] - [$box(u_part1) xMax]}]] [microns [expr {[$die xMax] - [$box(u_part3) xMax]}]] \
        [microns [expr {[$box(u_part2) yMin] - [$die yMin]}]] [microns [expr {[$box(u_part3) yMin] - [$die yMin]}]] \
        [microns [expr {[$die yMax] - [$box(u_part0) yMax]}]] [microns [expr {[$die yMax] - [$box(u_part1) yMax]}]]]
    set inside 1
    foreach margin $margins {
        if {$margin < 38.0 || $margin > 42.0} {
            set inside 0
        }
    }
    verdict $inside "die margins of 40 um within 2 um (found [lsort -real -unique $margins])"
    set rows [list [microns [expr {[$box(u_part0) yMin] - [$box(u_part2) yMax]}]] \
        [microns [expr {[$box(u_part1) yMin] - [$box(u_part3) yMax]}]]]
    verdict [expr {[tcl::mathfunc::max {*}$rows] <= 40.0 && [tcl::mathfunc::min {*}$rows] > 0.0}] \
        "channel between the partition rows at most 40 um (found [lsort -real -unique $rows])"
    set across [list [microns [expr {[$box(u_part1) xMin] - [$box(u_part0) xMax]}]] \
        [microns [expr {[$box(u_part3) xMin] - [$box(u_part2) xMax]}]]]
    verdict [expr {[tcl::mathfunc::min {*}$across] >= 950.0 && [tcl::mathfunc::max {*}$across] <= 1130.0}] \
        "spine and its two channels 950 to 1,130 um wide (found [lsort -real -unique $across])"

    # Stamp SRAMs upright against the spine's sides, pins facing the middle
    check_macro *u_stamp_ram0* R90 {}
    check_macro *u_stamp_ram1* R270 {}
    set stamp0 [[find_one *u_stamp_ram0*] getBBox]
    set stamp1 [[find_one *u_stamp_ram1*] getBBox]
    set gaps [list [microns [expr {[$stamp0 xMin] - [$box(u_part0) xMax]}]] \
        [microns [expr {[$box(u_part1) xMin] - [$stamp1 xMax]}]]]
    verdict [expr {[tcl::mathfunc::max {*}$gaps] <= 40.0}] \
        "stamp SRAMs stand against the spine's sides, at most 40 um from the partitions (found [lsort -real -unique $gaps])"

    # Pins per the interface
    check_pins {clk_core rst_core_n clk_svo rst_svo_n svo_band* reg_* irq wbus_in* scan_in* scan_en test_mode} north
    check_pins {wbus_out* det* scan_out*} south
    check_pins {clk_adc0 rst_adc0_n adc0_data*} west 0.5 1.0
    check_pins {clk_adc2 rst_adc2_n adc2_data*} west 0.0 0.5
    check_pins {clk_adc1 rst_adc1_n adc1_data*} east 0.5 1.0
    check_pins {clk_adc3 rst_adc3_n adc3_data*} east 0.0 0.5

    # Buses in bit order, north and south ones at a fixed pitch
    foreach bus {wbus_in wbus_out det0_data det1_data det2_data det3_data reg_addr reg_wdata reg_rdata
        scan_in scan_out svo_band0 svo_band1} {
        check_bus_order $bus 1
    }
    foreach bus {adc0_data adc1_data adc2_data adc3_data} {
        check_bus_order $bus
    }

    # Write bus straight through, bit n in and out at the same x
    set skewed {}
    foreach {bit position} [bus_positions wbus_in] {
        set out [pin_position "wbus_out\[$bit\]"]
        if {abs($out - $position) > 0.001} {
            lappend skewed "wbus_in\[$bit\] at $position, wbus_out\[$bit\] at $out"
        }
    }
    verdict [expr {![llength $skewed]}] \
        "every wbus_in bit enters at the x where its wbus_out bit leaves[expr {[llength $skewed] ? ": [lrange $skewed 0 2]" : ""}]"

    # Chains 0 to 7 through the partitions, chain N in partition N/2
    for {set chain 0} {$chain < 8} {incr chain} {
        set part u_part[expr {$chain / 2}]
        set inner [expr {$chain % 2}]
        set part_in [[find_one $part] findITerm "scan_in\[$inner\]"]
        set part_out [[find_one $part] findITerm "scan_out\[$inner\]"]
        set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        verdict [expr {$in_net ne "NULL" && [lsearch [net_loads $in_net] $part_in] >= 0
            && [$part_out getNet] ne "NULL" && [reaches_port [$part_out getNet] "scan_out\[$chain\]"]}] \
            "chain $chain runs through $part/scan_in\[$inner\] and scan_out\[$inner\]"
    }

    # Spine chains 8 on clk_core and 9 on clk_svo
    check_chains {8 clk_core 9 clk_svo}

    # Signals on Metal1 to Metal5, supply pins on TopMetal2
    check_layers Metal5 TopMetal2
} else {
    puts "CHECK FAIL: no targets for $level"
    exit 1
}

if {$failures} {
    puts "CHECK FAIL: $failures of the floorplan and scan targets missed"
    exit 1
}
puts "CHECK PASS"
