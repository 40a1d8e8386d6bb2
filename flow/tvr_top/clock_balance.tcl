# Top clk_core balance to the partitions

# Balance each group of the top's clk_core sinks to the partitions' flops
# The tree builder balances the clock gates' subtrees on its own delay
# model, which took the large gated subtrees for slower than they are. On
# clean_1's placement the 309-sink adder groups ended up to 0.58 ns ahead of
# the 16-sink groups, and the flat skew limit is 0.7 ns (run record "Top
# clk_core skew"). Each group is held to the partitions' clock pins plus the
# abstract's mean clk_core insertion on the flow's own timing.
set clock clk_core
set balance_cell sg13g2_buf_16
set tolerance 0.05
set block [ord::get_db_block]

# Keep the kit's fanout limit on every net that a branch moves to
set fanout_limit 8

# Read the partition's own clk_core insertion from its slow view
# The abstract writes it as min and max clock tree paths on the pin.
proc partition_insertion {library pin} {
    set channel [open $library r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "clock_balance: no pin $pin in $library" }
    set body [string range $text $start [expr {$start + 2000}]]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $body -> value]} {
            error "clock_balance: no $kind on $pin in $library"
        }
        lappend values $value
    }
    return $values
}
set library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *tvr_part_slow.lib]
lassign [partition_insertion $library $clock] insertion_min insertion_max

# Read arrivals at timing and database pins
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc db_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "clock_balance: no timing pin $name" }
    return [arrival $pin]
}

# Set the target from the partitions' clock pins
proc balance_target {clock insertion} {
    set partitions [get_cells -filter "ref_name == tvr_part" *]
    set pin_sum 0.0
    foreach part $partitions {
        set pin_sum [expr {$pin_sum + [arrival [get_pins [get_full_name $part]/$clock]]}]
    }
    return [expr {$pin_sum / [llength $partitions] + $insertion}]
}
set insertion [expr {($insertion_min + $insertion_max) / 2}]
sta::worst_slack_cmd max
set target [balance_target $clock $insertion]
puts [format "clock_balance: target %.3f ns, partition insertion %.3f to %.3f ns" $target $insertion_min $insertion_max]

# Find the driver and the loads of a net
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Whether a clock buffer's fanout holds registers and dummy loads alone
proc register_branch {buffer} {
    set key [$buffer getName]
    if {[dict exists $::register_branches $key]} { return [dict get $::register_branches $key] }
    set result 1
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $buffer} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
            set result 0
            break
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] < 2} continue
        if {![register_branch $inst]} {
            set result 0
            break
        }
    }
    dict set ::register_branches $key $result
    return $result
}
set ::register_branches {}

# Group the sinks by the pin where their branch can be moved
# A gated sink belongs to its gate's clock pin. An ungated one belongs to the
# input of the highest buffer above it whose fanout is all registers, so the
# register tree moves as one, and an SRAM to its own clock pin.
set groups {}
foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [$pin instance] ref_name] eq "tvr_part"} continue
    set entry [sta::sta_to_db_pin $pin]
    while 1 {
        set driver [driver_of $entry]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            set entry [$driver findITerm CLK]
            break
        }
        if {![string match sg13g2_buf_* $master] || ![register_branch $driver]} break
        set entry [$driver findITerm A]
    }
    dict lappend groups $entry $pin
}
puts "clock_balance: [llength [all_registers -clock_pins -clock $clock]] clock pins in [dict size $groups] groups"

# Measure a group's latency as the middle of its sinks' arrivals
proc group_latency {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        set time [arrival $pin]
        if {$low eq "" || $time < $low} { set low $time }
        if {$high eq "" || $time > $high} { set high $time }
    }
    return [list [expr {($low + $high) / 2}] $low $high]
}

# Report the spread of all groups
proc report_spread {label groups target tolerance} {
    set low ""
    set high ""
    set early 0
    set late 0
    dict for {entry pins} $groups {
        lassign [group_latency $pins] middle first last
        if {$low eq "" || $first < $low} { set low $first }
        if {$high eq "" || $last > $high} { set high $last }
        if {$middle < $target - $tolerance} { incr early }
        if {$middle > $target + $tolerance} { incr late }
    }
    puts [format "clock_balance: %s, top sinks %.3f to %.3f ns, %d groups early and %d late by over %.3f ns" \
        $label $low $high $early $late $tolerance]
}
report_spread "before" $groups $target $tolerance

# List the buffers above a pin, nearest first
# The walk passes through clock gates, which stay in place.
proc buffers_above {pin} {
    set found {}
    while 1 {
        set driver [driver_of $pin]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend found $driver
            set pin [$driver findITerm A]
        } elseif {[string match *lgcp* $master]} {
            set pin [$driver findITerm CLK]
        } else {
            break
        }
    }
    return $found
}

# Detach the buffers that a change left without loads
# Their inputs would otherwise load the nets that the moved branches share
# until the global routing stage removes them. A chain of them is detached
# from its foot up.
proc detach_unloaded {buffers} {
    set count 0
    foreach buffer $buffers {
        while {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            set input [$buffer findITerm A]
            set output [[$buffer findITerm X] getNet]
            set net [$input getNet]
            if {$net eq "NULL" || $output eq "NULL"} break
            if {[llength [loads_of $output]] || [llength [$output getBTerms]]} break
            $input disconnect
            incr count
            set buffer ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set buffer [$other getInst] }
            }
        }
    }
    return $count
}
set detached 0

# Take links out of the delay chains
# The tree builder pads a branch with chains of buffers that each drive one
# pin. Taking such a link out moves every group below it by the same time
# and leaves the load on each net as it was, so the chains shared by many
# groups are shortened first, from the top. A link is taken out only where
# no group below it ends up early, and never above a partition's pin, whose
# latency sets the target.
set bypassed 0
for {set round 1} {$round <= 8} {incr round} {
    set target [balance_target $clock $insertion]
    set offsets {}
    set below {}
    set depth {}
    dict for {entry pins} $groups {
        dict set offsets $entry [expr {[lindex [group_latency $pins] 0] - $target}]
        set above [buffers_above $entry]
        set level [llength $above]
        foreach buffer $above {
            dict lappend below $buffer $entry
            dict set depth $buffer [incr level -1]
        }
    }
    set fixed {}
    foreach part [get_cells -filter "ref_name == tvr_part" *] {
        foreach buffer [buffers_above [sta::sta_to_db_pin [get_pins [get_full_name $part]/$clock]]] {
            dict set fixed $buffer 1
        }
    }

    # Plan the links from the top down
    set links {}
    set ranked {}
    dict for {buffer level} $depth { lappend ranked [list $level $buffer] }
    foreach item [lsort -integer -index 0 $ranked] {
        set buffer [lindex $item 1]
        if {[dict exists $fixed $buffer]} continue
        if {[llength [[[$buffer findITerm A] getNet] getBTerms]]} continue
        set loads [loads_of [[$buffer findITerm X] getNet]]
        if {[llength $loads] != 1} continue
        set saving [expr {[db_arrival [lindex $loads 0]] - [db_arrival [$buffer findITerm A]]}]
        set lowest ""
        set highest ""
        foreach entry [dict get $below $buffer] {
            set offset [dict get $offsets $entry]
            if {$lowest eq "" || $offset < $lowest} { set lowest $offset }
            if {$highest eq "" || $offset > $highest} { set highest $offset }
        }
        if {$highest <= $tolerance || $lowest - $saving < -$tolerance} continue
        foreach entry [dict get $below $buffer] {
            dict set offsets $entry [expr {[dict get $offsets $entry] - $saving}]
        }
        lappend links $buffer
    }
    if {![llength $links]} break

    # Connect each link's load to its input net
    foreach buffer $links {
        set load [lindex [loads_of [[$buffer findITerm X] getNet]] 0]
        set net [[$buffer findITerm A] getNet]
        $load disconnect
        $load connect $net
        if {[dict exists $groups [$buffer findITerm A]]} {
            dict set groups $load [dict get $groups [$buffer findITerm A]]
            dict unset groups [$buffer findITerm A]
        }
    }
    incr detached [detach_unloaded $links]
    estimate_parasitics -placement
    incr bypassed [llength $links]
    puts "clock_balance: round $round, [llength $links] chain links taken out"
}
report_spread "after the chains" $groups [balance_target $clock $insertion] $tolerance

# Find the pin that moves with a late group
# A buffer at the head of a branch with a single load is left behind, so
# the branch also loses that buffer's delay.
proc moving_pin {entry} {
    while 1 {
        set inst [$entry getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set loads [loads_of [[$inst findITerm X] getNet]]
        if {[llength $loads] != 1} break
        set entry [lindex $loads 0]
    }
    return $entry
}

# List the nets up a pin's branch with the time that each one saves
proc taps {pin levels} {
    set time [db_arrival $pin]
    set found {}
    set current $pin
    while {[llength $found] < $levels} {
        set driver [driver_of $current]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        lappend found [list $net [expr {$time - [db_arrival $input]}]]
        set current $input
    }
    return $found
}

# Move the groups in rounds
# A late group's pin moves up its branch to the net, at most six buffers
# up, that brings it closest to the target without passing it by more than
# the tolerance, and an early group gets a buffer in front. A net takes no
# more pins than the kit's fanout limit. Pins are only
# reconnected here: a buffer left without loads stays in place until the
# global routing stage removes it, because deleting cells in this session
# broke the constraints' next read. A move that leaves its group further
# from the target than before is undone, and that group is left as it is.
# Each round plans every move before it changes a net, because the
# parasitics estimator fails (EST-0104) on a timing query between a change
# and the next estimate.
set settled {}
set moves 0
set inserted 0
set undone 0
for {set round 1} {$round <= 20} {incr round} {

    # Plan the round on the present timing
    set target [balance_target $clock $insertion]
    set early {}
    set late {}
    set fanout {}
    dict for {entry pins} $groups {
        if {[dict exists $settled $entry]} continue
        set offset [expr {[lindex [group_latency $pins] 0] - $target}]
        if {abs($offset) <= $tolerance} continue
        if {$offset < 0} {
            lappend early [list $entry $offset]
            continue
        }
        set pin [moving_pin $entry]
        set best ""
        set best_error [expr {abs($offset)}]
        set options [taps $pin 6]
        if {![llength $options]} {
            dict set settled $entry 1
            continue
        }
        foreach tap $options {
            lassign $tap net saving
            set error [expr {abs($offset - $saving)}]
            if {$error >= $best_error || $saving > $offset + $tolerance} continue
            if {![dict exists $fanout $net]} { dict set fanout $net [llength [loads_of $net]] }
            if {[dict get $fanout $net] >= $fanout_limit} continue
            set best $net
            set best_error $error
        }
        if {$best eq ""} continue
        dict incr fanout $best
        lappend late [list $entry $pin $best $offset]
    }
    if {![llength $early] && ![llength $late]} break

    # Insert a buffer in front of each early group
    # The buffers go in before any pin is moved, because the resizer loses
    # track of the parasitics of nets changed behind its back.
    set changes {}
    foreach plan $early {
        lassign $plan entry offset
        set inst [$entry getInst]
        set old_net [$entry getNet]
        set box [$inst getBBox]
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [$inst getName]/[[$entry getMTerm] getName]] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_balance -net_name clock_balance_net
        lappend changes [list $entry $entry $old_net $offset]
        incr inserted
    }

    # Tap each late group's branch higher up
    foreach plan $late {
        lassign $plan entry pin net offset
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $net
        if {$pin ne $entry} {
            dict set groups $pin [dict get $groups $entry]
            dict unset groups $entry
        }
        lappend changes [list $entry $pin $old_net $offset]
        incr moves
    }
    estimate_parasitics -placement

    # Undo the changes that left their group worse
    set target [balance_target $clock $insertion]
    set worse {}
    foreach change $changes {
        lassign $change entry pin old_net offset
        set now [expr {[lindex [group_latency [dict get $groups $pin]] 0] - $target}]
        if {abs($now) > abs($offset)} { lappend worse $change }
    }
    set left {}
    foreach change $worse {
        lassign $change entry pin old_net offset
        lappend left [driver_of $pin]
        $pin disconnect
        $pin connect $old_net
        if {$pin ne $entry} {
            dict set groups $entry [dict get $groups $pin]
            dict unset groups $pin
        }
        dict set settled $entry 1
    }
    foreach change $changes {
        set driver [driver_of_net [lindex $change 2]]
        if {$driver ne ""} { lappend left $driver }
    }
    incr detached [detach_unloaded $left]
    estimate_parasitics -placement
    incr undone [llength $worse]
    puts "clock_balance: round $round, [llength $late] groups moved up, [llength $early] delayed, [llength $worse] undone"
}

puts "clock_balance: $bypassed chain links taken out, $moves branch moves, $inserted buffers inserted, $undone undone, $detached buffers detached"
set target [balance_target $clock $insertion]
report_spread "after" $groups $target $tolerance
