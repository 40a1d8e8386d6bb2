# Hold repair on the routed database, and slew, load and setup repair where
# the level asks for it

# Load the routed database with the constraints as committed
# The flow's own copy names reference pins, and reading the constraints over
# it crashes the timer, so only the committed file is read.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Record every net's pins and global route before the edits
# Routed again in detail along its first global route, a net whose pins did
# not change gets nearly the wire that it had, so paths that the repair
# leaves alone keep their timing.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set first_pins [dict create]
set first_guides [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set first_pins [$net getName] [net_pins $net]
    dict set first_guides [$net getName] $guides
}

# Extract the routed wires for every corner
# The estimates that the flow repaired against missed the routed clock wires
# by up to 0.3 ns at the SRAMs' write ports.
source [file join [file dirname [info script]] parasitics.tcl]
tvr_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before

# Read the constraints once the parasitics are in
# Port budgets count from the register nearest the clock's mean arrival when
# the constraints are read. Read without parasitics, that register differed
# from sign-off's and moved every port path by up to 38 ps (run
# rc_correlation).
# The SRAM clock pins' wider hold uncertainty stands for routing, done by now.
set ::clock_tree_built 1
unset -nocomplain ::env(TVR_SRAM_HOLD_UNCERTAINTY)
read_sdc $::env(TVR_SDC)

# Clock each SRAM's read port no later than its read registers
# The tree builder gives the SRAMs a branch of their own, which ended later
# than the registers that capture B_DOUT, and the read access leaves little
# setup. B_CLK is moved up its branch, one buffer at a time.
proc earliest_capture {sram} {
    set earliest ""
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    # Follow the read data through buffers and logic to the registers
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set clock [$cell findITerm CLK]
                if {$clock ne "NULL"} {
                    set arrival [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]
                    if {$earliest eq "" || $arrival < $earliest} {
                        set earliest $arrival
                    }
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $earliest
}
set ::clock_moves 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm B_CLK]
    if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL"} continue
    set pin [get_pins [$inst getName]/B_CLK]
    set target [earliest_capture $inst]
    while {$target ne "" && [get_property $pin arrival_max_rise] > $target} {
        set driver ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set upstream [[$driver findITerm A] getNet]
        set left [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        puts "ECO: [$inst getName]/B_CLK moved to [$upstream getName]"
        incr ::clock_moves

        # Remove a buffer that drives nothing once the pin has left
        if {[llength [$left getITerms]] == 1 && [llength [$left getBTerms]] == 0} {
            puts "ECO: removed [$driver getName], which drove only B_CLK"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $left
        }
    }
    puts "ECO: [$inst getName]/B_CLK at [format %.3f [get_property $pin arrival_max_rise]] ns,\
        earliest read register at [format %.3f $target] ns"
}

# Give far clock sinks a buffer of their own (TVR_ECO_CLOCK_SLEW, ns)
# A register that repair or legalization moved away from its tree branch
# can see a slow clock edge: one top flop hung 700 um from its driver and
# read 150.2 ps at the typical corner against 150, and 195 ps at the slow
# one, where this extraction read under 180 (top_route_4). Each register
# clock pin over the slow-corner slew given gets a buffer beside it; a
# macro's clock pins are left as the tree balanced them.
if {[env_var_exists_and_non_empty TVR_ECO_CLOCK_SLEW]} {
    set buffered 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::env(TVR_ECO_CLOCK_SLEW)} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_sink_buffer -net_name clock_sink_net
        puts "ECO: buffered the clock of [get_full_name $pin]"
        incr buffered
    }
    puts "ECO: $buffered clock sinks buffered"
}

# Delay a clock's whole tree at its port (TVR_ECO_CLOCK_DELAY: port, cell,
# tester clock, offset and latest arrival in ns)
# In shift mode one tester clock enters every port, and registers on port
# paths must lie within 3% of its period (1.2 ns) of its mean arrival. The
# top's clk_svo tree is short: with five sg13g2_buf_2 in front of its root,
# u_svo_reset_sync/stage1 still came 1.317 ns before the mean at sign-off's
# slow corner (run clean_3), while the clock's insertion may not pass
# 2.7 ns. Cells go in front of the root, one at a time, until the port's
# earliest register is no more than the offset before the tester clock's
# mean, or until one more would take its latest register past the latest
# arrival given, both as the slow corner reads them.
proc clock_sink_range {sinks} {
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return [list $earliest $latest]
}
if {[env_var_exists_and_non_empty TVR_ECO_CLOCK_DELAY]} {
    lassign $::env(TVR_ECO_CLOCK_DELAY) port cell tester offset latest_allowed
    set net [[$block findBTerm $port] getNet]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq $port} {
                lappend sinks $pin
                break
            }
        }
    }
    if {![llength $sinks]} {
        error "ECO: no register takes the clock of port $port"
    }
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set step 0.0
    for {set count 0} {$count < 16} {incr count} {
        set mean [mean_clock_arrival $tester slow]
        lassign [clock_sink_range $sinks] earliest latest
        puts [format "ECO: %s registers from %.3f to %.3f ns, %s mean %.3f ns, %d %s in front" \
            $port $earliest $latest $tester $mean $count $cell]
        if {$earliest >= $mean - $offset} break
        if {$latest + $step > $latest_allowed} {
            puts "ECO: $port is held at its latest arrival, [format %.3f [expr {$mean - $earliest}]] ns before the $tester mean"
            break
        }
        set made [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${port}_delay -net_name ${port}_delay_net]
        set loads [sta::find_pin [get_full_name $made]/A]
        set step [expr {[lindex [clock_sink_range $sinks] 1] - $latest}]
    }

    # Delay the clock pins of this clock's registers on port paths alone
    # Where the latest arrival holds the root back, only the registers that
    # the port budgets count get cells of their own in front of their clock
    # pins. They are found by following the nets from every input port and
    # back from every output port through logic and buffers.
    set registers [dict create]
    foreach pin $sinks {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    set port_registers [dict create]
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                        dict set port_registers [$inst getName] 1
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[dict exists $registers [$inst getName]]} {
                        dict set port_registers [$inst getName] 1
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    set delayed 0
    foreach name [dict keys $port_registers] {
        set pin [dict get $registers $name]
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set here [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set count 0} {$count < 8} {incr count} {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival >= [mean_clock_arrival $tester slow] - $offset || $arrival + $step > $latest_allowed} break
            insert_buffer -buffer_cell $cell -load_pins $pin -location $here \
                -buffer_name ${port}_port_delay -net_name ${port}_port_delay_net
            incr delayed
        }
        puts [format "ECO: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    puts "ECO: [dict size $port_registers] $port registers on port paths, $delayed $cell in front of their clock pins"
}

# Size up each standard cell over its load limit less a margin at the slow corner
# The slow corner's parasitics are read once with their capacitance raised
# by the margin, and once again as they are after the sizing.
proc tvr_size_up_loaded_drivers {margin} {
    set prefix $::env(RESULTS_DIR)/5_4_eco_before
    set scale [expr {[dict get $::tvr_cap_scale slow] * 100.0 / (100.0 - $margin)}]
    tvr_write_scaled_spef $prefix.spef $prefix.margin.spef $scale
    read_spef -corner slow $prefix.margin.spef
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]

    set sized 0
    set left {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
        if {![llength $pin]} {
            lappend left $name
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        set larger [tvr_next_size $master]
        if {$larger eq ""} {
            lappend left $name
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "ECO: $name loads [lindex $line 2] pF with the margin against [lindex $line 1] pF, $master to $larger"
        incr sized
    }
    read_spef -corner slow $prefix.slow.spef
    puts "ECO: $sized drivers sized up for load, [llength $left] left to the repair[expr {[llength $left] ? ": [lrange $left 0 4]" : ""}]"
}

# Size up the driver of each pin over its slew limit, as the timer reads it now
# repair_design plans its fixes on estimated wires, of which the routed
# database has none (EST-0027), and found these nets repaired untouched.
proc tvr_size_up_slow_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]

    set sized [dict create]
    set left {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set iterm [[ord::get_db_block] findITerm $name]
        set inst ""
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set inst [$other getInst]
                }
            }
        }
        if {$inst eq ""} {
            lappend left $name
            continue
        }
        if {[dict exists $sized [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set larger [tvr_next_size $master]
        if {$larger eq ""} {
            lappend left $name
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set sized [$inst getName] 1
        puts "ECO: $name slew [lindex $line 2] ns against [lindex $line 1] ns, [$inst getName] $master to $larger"
    }
    puts "ECO: [dict size $sized] drivers sized up for slew, [llength $left] pins left[expr {[llength $left] ? ": [lrange $left 0 4]" : ""}]"
}

# Next larger cell of a standard cell's family that the flow may use
proc tvr_next_size {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family size]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set other [string range $name [string length $family] end]
            if {[string first $family $name] != 0 || ![string is digit -strict $other] || $other <= $size} continue
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "" || $other < [lindex $best 1])} {
                set best [list $name $other]
            }
        }
    }
    return [lindex $best 0]
}

# Report hold before the repair
proc report_hold {label} {
    puts "ECO: $label the repair"
    report_worst_slack -min
    report_worst_slack -max
    report_tns -min
}
report_hold before

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# Repair slew, load and setup with the routed parasitics (TVR_ECO_REPAIR)
# The top skips the flow's repair after global routing (its incremental
# routes stop on the overflow that it hands to the detailed router), and
# its routed nets then broke load and slew limits, and setup by 0.11 ns
# (top_route_3). Every wire is routed again below, so cells may move here.
# Both keep a margin: sign-off's slow corner takes the extraction's capacitance
# times 1.12, and a net that the ECO's own view passed broke the load limit
# by a third there (top_route_4).
# The nets that a new buffer splits off have no parasitics here (EST-0027),
# so repair sizes their drivers for pin loads alone: sg13g2_buf_1 buffers
# then drove up to 452.9 fF of routed wire against their 300 fF limit
# (top_route_5). TVR_ECO_DONT_USE keeps such cells out of this repair.
if {[env_var_equals TVR_ECO_REPAIR 1]} {
    if {[env_var_exists_and_non_empty TVR_ECO_DONT_USE]} {
        set_dont_use $::env(TVR_ECO_DONT_USE)
    }

    # Keep the repair off nets that only their diodes put over the fanout limit
    # The timer counts an antenna diode as a load, where sign-off counts it as
    # capacitance alone. Split for that, a partition's SRAM address net got a
    # sg13g2_buf_2 whose new wire had no parasitics, and both SRAMs' B_ADDR[4]
    # broke their slew limit by 0.37 ns (run part_eco_1). The kit's limit is 8.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr diodes
            }
        }
        if {$loads > 8 && $loads - $diodes <= 8} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "ECO: [llength $held] nets over the fanout limit by their diodes alone are left as they are"

    # Size up drivers that the routed wires load near their limit
    # repair_design finds load violations on the extracted wires but plans its
    # buffers on estimated ones, and left a sg13g2_buf_2 driving 0.60 pF of
    # wire to two partitions against its 0.60 pF limit; the new routes took it
    # to 0.61 pF at sign-off's slow corner (place17545, clean_5). Each
    # standard cell that breaks its load limit less the repair's margin at the
    # slow corner is sized up within its family before the repair.
    tvr_size_up_loaded_drivers 20
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    foreach net $held {
        $net setDoNotTouch 0
    }
    # Repair against longer wires (TVR_ECO_SETUP_CAP_MARGIN, percent)
    # Every wire is routed again below. In run pins_1 three nets of the first
    # lane's step decoder, each driven by a single-strength gate, came back
    # with up to 35% more capacitance, and the paths through them lost up to
    # 0.74 ns, while the median endpoint did not move. Read with the margin's
    # extra capacitance at the slow corner, such paths show up here, and the
    # repair sizes up their drivers.
    set setup_spef ""
    if {[env_var_exists_and_non_empty TVR_ECO_SETUP_CAP_MARGIN]} {
        set setup_spef $::env(RESULTS_DIR)/5_4_eco_before
        set scale [expr {[dict get $::tvr_cap_scale slow] * (100.0 + $::env(TVR_ECO_SETUP_CAP_MARGIN)) / 100.0}]
        tvr_write_scaled_spef $setup_spef.spef $setup_spef.setup.spef $scale
        read_spef -corner slow $setup_spef.setup.spef
        puts "ECO: slew, load and setup repaired with the slow corner's capacitance times [format %.3f $scale]"
        report_worst_slack -max

        # Size up the drivers of slow edges on the longer wires too
        # In run val_1 a sg13g2_buf_2 came back from the new routes with
        # 131 fF of wire to a stamp SRAM's A_ADDR[0], whose slew of 0.621 ns
        # broke the pin's 0.595 ns limit at sign-off.
        tvr_size_up_slow_drivers
    }
    set setup_margin [expr {[env_var_exists_and_non_empty TVR_ECO_SETUP_MARGIN] ? $::env(TVR_ECO_SETUP_MARGIN) : 0.1}]
    repair_timing -setup -setup_margin $setup_margin -verbose
    if {$setup_spef ne ""} {
        read_spef -corner slow $setup_spef.slow.spef
    }
    detailed_placement
    report_worst_slack -max
}

# Lock the routed cells, so that only new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair hold with the routed parasitics
repair_timing -hold -hold_margin $::env(TVR_ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Count the new, resized and moved cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
    }
}
puts "ECO: $changed new or changed cells"

# Keep the routed database as it is when nothing changed
# Its wires were read by the extraction, which drops the router's patches,
# so the file itself is copied.
if {$changed == 0 && $::clock_moves == 0} {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
    puts "ECO: nothing to repair, 5_route.odb kept"
    exit
}

# Remove every signal wire and route all nets again
# The router stops (DRT-1010) on some of its own wires when it reads them
# back, at SRAM pins and at edge pins, and nets routed beside kept wires were
# left open (run clean_2), so no routed wire is kept.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "ECO: removed the wires of $removed nets"
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Break long runs into gates with jumpers while the routes are still global
# Once detailed wires exist, repair_antennas only adds diodes, and the router
# joined them to the net on Metal3, so they never guarded the 706.6 um
# Metal2 run that reached a buffer at a partition's edge: pitch[2] kept a
# ratio of 784 against 200 after five rounds (top_route_5). Rerouted with a
# jumper on its global route, that net read 7.3.
repair_antennas -jumper_only -allow_congestion

# Give every net whose pins stayed its first global route back
# A fresh global route of the whole level moved one untouched output path by
# 0.16 ns (run clean_1). Nets that are new or whose pins, or the cells at
# them, changed keep the route just made.
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $first_pins $name] || [dict get $first_pins $name] ne [net_pins $net]} continue
    set guides [dict get $first_guides $name]
    if {![llength $guides]} continue
    $net clearGuides
    foreach saved $guides {
        lassign $saved layer via_layer x0 y0 x1 y1 congested jumper terminal
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $terminal
    }
    incr kept
}
puts "ECO: $kept nets keep their first global route, [expr {$removed - $kept}] follow the new one"

# Route the nets again
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
source [file join [file dirname [info script]] antenna_rounds.tcl]
tvr_antenna_rounds $route_args

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]
check_placement

# Write the database, then report hold after the repair
# Extraction drops the router's patch wires, so it must follow the write.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
tvr_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after
report_hold after
