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

# Extract the routed wires for every corner
# The estimates that the flow repaired against missed the routed clock wires
# by up to 0.3 ns at the SRAMs' write ports.
source [file join [file dirname [info script]] parasitics.tcl]
tvr_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before $::env(RESULTS_DIR)/5_route.odb

# Read the constraints once the parasitics are in
# Port budgets count from the register nearest the clock's mean arrival when
# the constraints are read. Read without parasitics, that register differed
# from sign-off's and moved every port path by up to 38 ps (run
# rc_correlation).
set ::clock_tree_built 1
read_sdc $::env(TVR_SDC)

# Record every cell and connection before the edits
# Only nets whose pins change are routed again, so that the wires of the
# others, and the timing of paths through them, stay as they were.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# Keep every net's global route
# The incremental global router routes every net afresh when it starts,
# blind to the kept wires, so nets that are only routed again in detail
# take their first global route back.
set guides [dict create]
foreach net [$block getNets] {
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $kept
}

# Track the nets that the edits touch
global_route -start_incremental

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
# count)
# In shift mode one tester clock enters every port, and registers on port
# paths must lie within 3% of the period of the clock's mean arrival. The
# top's clk_svo tree is short (1.76 ns at the slow corner against a mean of
# 3.33 ns, limit 1.2 ns, top_route_4), so a chain of cells in front of its
# root brings its registers nearer the mean.
if {[env_var_exists_and_non_empty TVR_ECO_CLOCK_DELAY]} {
    lassign $::env(TVR_ECO_CLOCK_DELAY) port cell count
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
        set made [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${port}_delay -net_name ${port}_delay_net]
        set loads [sta::find_pin [get_full_name $made]/A]
    }
    puts "ECO: $count $cell in front of the $port tree"
}

# Report hold before the repair
proc report_hold {label} {
    puts "ECO: $label the repair"
    report_worst_slack -min
    report_worst_slack -max
    report_tns -min
}
report_hold before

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
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set setup_margin [expr {[env_var_exists_and_non_empty TVR_ECO_SETUP_MARGIN] ? $::env(TVR_ECO_SETUP_MARGIN) : 0.1}]
    repair_timing -setup -setup_margin $setup_margin -verbose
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
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
    }
}
set changed [dict size $changed_cells]
puts "ECO: $changed new or changed cells"

# Keep the routed database as it is when nothing changed
# Its wires were read by the extraction, which drops the router's patches,
# so the file itself is copied.
if {$changed == 0 && $::clock_moves == 0} {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
    puts "ECO: nothing to repair, 5_route.odb kept"
    exit
}

# Find the nets whose pins changed
# A net is new, lost or gained a pin, or reaches a cell that is new, resized
# or moved.
set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        set touched [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$touched} {
        dict set changed_nets $name 1
    }
}

# Add the nets whose wires hold an extended point
# The router misreads its own extended end points, which it writes at block
# and edge pins, when it reads routed wires back from the database
# (DRT-1010, a non-orthogonal wire). Those nets are routed anew with the
# changed ones: 2,868 of 59,789 nets on the top (top_route_6).
set decoder [odb::dbWireDecoder]
set extended 0
set extended_nets [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            dict set changed_nets [$net getName] 1
            dict set extended_nets [$net getName] 1
            incr extended
            break
        }
    }
}
puts "ECO: $extended nets with extended points routed anew"

# Route the changed nets again globally
puts "ECO: [dict size $changed_nets] nets changed, the other wires kept"
global_route -end_incremental -allow_congestion -verbose

# Give a net its first global route back
proc restore_guides {net} {
    global guides
    $net clearGuides
    foreach kept [dict get $guides [$net getName]] {
        lassign $kept layer via_layer box congested jumper terminal
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $terminal
    }
}
foreach name [dict keys $extended_nets] {
    restore_guides [$block findNet $name]
}

# Route given nets in detail and keep every other wire
# The router routes every net that has guides, over its kept wires too, and
# misreads some kept wires at block and edge pins while it does (DRT-1010), so
# the nets that stay routed lose their guides first. It also held 510 kept
# clock wires to their tree's double spacing once read back, though they were
# routed to it, so no net keeps a non-default rule (top_route_6).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 16]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
proc route_nets {names} {
    global block route_args guides changed_nets
    set rerouted [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getGuides]] == 0 && [dict exists $guides $name]} {
            restore_guides $net
        }
        dict set rerouted $name 1
        dict set changed_nets $name 1
    }
    set guided 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $rerouted [$net getName]]} {
            if {[llength [$net getGuides]] == 0} {
                error "net [$net getName] has no global route to follow"
            }
            incr guided
        } elseif {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO: routing $guided nets in detail"
    file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route {*}$route_args
}

# Route the changed nets, then the nets left in the router's violations
# A violation against a kept wire stays, since the router keeps that wire,
# so the nets that the report names are routed again, twice at most.
proc reported_nets {} {
    global block
    set names {}
    if {![file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
        return {}
    }
    set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    while {[gets $report line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend names [$net getName]
            }
        }
    }
    close $report
    return [lsort -unique $names]
}
route_nets [dict keys $changed_nets]
for {set pass 1} {$pass <= 2} {incr pass} {
    set left [reported_nets]
    if {![llength $left]} break
    puts "ECO: [llength $left] nets in the router's violations, routed again"
    route_nets $left
}

# Route every net again where violations stay
if {[llength [reported_nets]]} {
    puts "ECO: violations left against kept wires, every net routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changed_nets [$net getName] 1
    }
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    repair_antennas -jumper_only -allow_congestion
    file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Repair antennas on the routed nets
# Each round puts diodes on the nets that break a rule, routes those nets
# again, up to five rounds.
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas]
    puts "ECO: antenna round $round, $violations nets break a rule"
    if {$violations == 0} break
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental -allow_congestion
    set repaired {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend repaired $name
            dict set changed_nets $name 1
        }
    }
    route_nets $repaired
}
if {[check_antennas] > 0} {
    puts "ECO: antenna rounds left nets that break a rule"
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]
check_placement

# Write the database, then report hold after the repair
# Extraction drops the router's patch wires, so it must follow the write.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
tvr_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after
report_hold after
