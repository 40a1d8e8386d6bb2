# Flat clock tree measurement

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

puts "Clock tree of $level in $mode at the $corner corner"
flat_load

# Set the targets, insertion and skew in ns
# CLOCK_TREE_TARGETS comes ahead of the stated targets, for example
# "clk_core 1.5 0.3", and the first pattern that matches a clock applies.
set targets {}
if {[info exists ::env(CLOCK_TREE_TARGETS)]} {
    foreach {pattern insertion skew} $::env(CLOCK_TREE_TARGETS) {
        dict set targets $pattern [list $insertion $skew]
    }
}
foreach {pattern limits} {clk_core {5.1 0.7} clk_adc* {4.6 0.5} clk_svo {2.7 0.5}} {
    if {![dict exists $targets $pattern]} { dict set targets $pattern $limits }
}

# Find the edge that the constraints take as a register's clock edge
# A clock gate's enable pin leads to a clock and is no sink of the tree.
proc mean_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Find a clock's early and late latency at a register
# Every source edge of the clock counts, as in the constraints.
proc early_and_late {vertex edge clock} {
    set early ""
    set late ""
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
            if {$name ne $clock} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
            if {$early eq "" || $time < $early} { set early $time }
            if {$late eq "" || $time > $late} { set late $time }
        }
        $paths finish
    }
    return [list $early $late]
}

# Take each clock's mean arrival as the port budgets take it
# The constraints count port budgets from the mean over the clock's
# registers of each one's latency midway between its early and late arrival,
# with the derates in force and the SRAMs left out. It is measured here over
# every register of the netlists read, before the derate is taken away.
sta::worst_slack_cmd max
set means {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [mean_edge $vertex]
        if {$edge eq ""} continue
        lassign [early_and_late $vertex $edge $clock] early late
        if {$early eq ""} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {$count} {
        dict set means $clock [format "mean %.3f ns over %d registers" [expr {$sum / $count}] $count]
    } else {
        dict set means $clock "no mean (no register but SRAMs)"
    }
}

# Measure the tree without the derate
# The targets apply to the tree itself, and the constraints' 5% derate,
# which stays in the timing checks, would stretch every figure.
unset_timing_derate
sta::worst_slack_cmd max

# Find the edge that a sink acts on
proc active_edge {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" setup hold recovery removal}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# Find the latest latency of a clock at a pin
# The result is {ns source_edge}, counted from the clock's own edge, and
# empty where the clock does not arrive.
proc latency {pin edge clock} {
    set latest ""
    set source ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
        if {$name ne $clock} continue
        if {$kind eq "ideal"} { error "$clock is not propagated" }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
            set source $source_edge
        }
    }
    $paths finish
    if {$latest eq ""} { return {} }
    return [list $latest $source]
}

# Measure every clock from its port
# The delay of the driving cell that the constraints put on a clock port
# falls on the port's net, so it is counted in the insertion.
set insertions {}
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
foreach clock [lsort $clocks] {
    set port [sta::find_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set port_latency {}
    foreach source {rise fall} {
        dict set port_latency $source [lindex [latency $port $source $clock] 0]
    }
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        set measured [latency $pin $edge $clock]
        if {![llength $measured]} continue
        lassign $measured time source
        set name [get_full_name $pin]
        dict set sinks $name [expr {$time - [dict get $port_latency $source]}]
        dict lappend clock_pins($clock) [get_full_name [$pin instance]] $name
    }
    if {![dict size $sinks]} {
        fail "$clock reaches no sink"
        continue
    }
    set ranked [lsort -real -stride 2 -index 1 $sinks]
    lassign [lrange $ranked 0 1] earliest minimum
    lassign [lrange $ranked end-1 end] latest maximum
    set skew [expr {$maximum - $minimum}]
    dict set insertions $clock $sinks

    set limits ""
    dict for {pattern limit} $targets {
        if {[string match $pattern $clock]} {
            set limits $limit
            break
        }
    }
    set verdict PASS
    if {![llength $limits]} {
        fail "$clock has no target"
        set verdict FAIL
    } else {
        lassign $limits insertion_limit skew_limit
        if {$maximum > $insertion_limit} {
            fail [format "%s insertion %.3f ns is over %.3f ns" $clock $maximum $insertion_limit]
            set verdict FAIL
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.3f ns is over %.3f ns" $clock $skew $skew_limit]
            set verdict FAIL
        }
    }
    set period [get_property [get_clocks $clock] period]
    puts [format "clock_tree %s %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, %s, period %.3f ns, limits %s ns, %s; earliest %s, latest %s" \
        $level $corner $clock [dict size $sinks] $minimum $maximum $skew [dict get $means $clock] $period \
        [join $limits " and "] $verdict $earliest $latest]
}

# Hold each read port's clock ahead of its read registers
# B_CLK must never arrive later than the earliest clock of the flops that
# capture B_DOUT, because the read access leaves little of the cycle.
if {[dict exists $insertions clk_core]} {
    set core_sinks [dict get $insertions clk_core]
    foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*" *] {
        set name [get_full_name $memory]
        if {![dict exists $core_sinks $name/B_CLK]} {
            fail "$name/B_CLK is not on clk_core"
            continue
        }
        set read_clock [dict get $core_sinks $name/B_CLK]
        set registers {}
        foreach endpoint [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -flat] {
            set instance [get_full_name [$endpoint instance]]
            if {![dict exists $clock_pins(clk_core) $instance]} continue
            foreach sink [dict get $clock_pins(clk_core) $instance] {
                dict set registers $sink [dict get $core_sinks $sink]
            }
        }
        if {![dict size $registers]} {
            fail "no read register found behind $name/B_DOUT"
            continue
        }
        lassign [lsort -real -stride 2 -index 1 $registers] first earliest
        set margin [expr {$earliest - $read_clock}]
        set verdict [expr {$margin >= 0.0 ? "PASS" : "FAIL"}]
        if {$margin < 0.0} {
            fail [format "%s/B_CLK is %.3f ns later than %s" $name [expr {-$margin}] $first]
        }
        puts [format "clock_tree %s %s %s/B_CLK: %.3f ns, %d read registers from %.3f ns (%s), margin %.3f ns, %s" \
            $level $corner $name $read_clock [dict size $registers] $earliest $first $margin $verdict]
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "clock_tree $level $mode $corner: $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
