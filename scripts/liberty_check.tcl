# Partition timing views against flat timing

set model $::env(LIBERTY_MODEL)

# Compare the two slack tables of a corner
if {$model eq "compare"} {
    set corner $::env(LIBERTY_CORNER)
    set tolerance $::env(LIBERTY_TOLERANCE)
    set failures 0

    proc read_table {file} {
        if {![file exists $file]} {
            puts "FAIL no slack table at $file"
            exit 1
        }
        set rows {}
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[llength $line] != 4} {
                puts "FAIL unreadable line in $file: $line"
                exit 1
            }
            lassign $line pin direction setup hold
            dict set rows $pin [list $direction $setup $hold]
        }
        close $channel
        if {![dict size $rows]} {
            puts "FAIL $file lists no pin"
            exit 1
        }
        return $rows
    }

    set flat [read_table $::env(LIBERTY_FLAT_TABLE)]
    set abstract [read_table $::env(LIBERTY_ABSTRACT_TABLE)]
    puts "Comparing [dict size $abstract] partition pins at the $corner corner, tolerance [format %.3f $tolerance] ns"

    # Compare each pin's worst setup and hold slack
    set worst {setup {} hold {}}
    set extreme {setup {} hold {}}
    set groups {}
    set mismatches {}
    foreach pin [lsort -unique [concat [dict keys $flat] [dict keys $abstract]]] {
        if {![dict exists $flat $pin] || ![dict exists $abstract $pin]} {
            set missing [expr {[dict exists $flat $pin] ? "abstract" : "flat"}]
            lappend mismatches [list inf "$pin is missing from the $missing model"]
            continue
        }
        set group [regsub {\[\d+\]$} [lindex [split $pin /] end] {}]
        foreach check {setup hold} index {1 2} {
            set flat_slack [lindex [dict get $flat $pin] $index]
            set abstract_slack [lindex [dict get $abstract $pin] $index]
            if {$flat_slack eq "none" && $abstract_slack eq "none"} continue
            if {$flat_slack eq "none" || $abstract_slack eq "none"} {
                lappend mismatches [list inf "$pin $check: flat $flat_slack, abstract $abstract_slack"]
                continue
            }
            set difference [expr {$abstract_slack - $flat_slack}]
            foreach {name slack} [list flat $flat_slack abstract $abstract_slack] {
                if {![dict exists $worst $check $name] || $slack < [lindex [dict get $worst $check $name] 0]} {
                    dict set worst $check $name [list $slack $pin]
                }
            }
            if {![llength [dict get $extreme $check]] || abs($difference) > abs([lindex [dict get $extreme $check] 0])} {
                dict set extreme $check [list $difference $pin $flat_slack $abstract_slack]
            }
            set key "$group $check"
            if {![dict exists $groups $key]} {
                dict set groups $key [list $difference $difference 0 0]
            }
            lassign [dict get $groups $key] low high count over
            incr count
            if {abs($difference) > $tolerance} {
                incr over
                lappend mismatches [list [expr {abs($difference)}] [format "%s %s: flat %.3f, abstract %.3f, difference %+.3f ns" \
                    $pin $check $flat_slack $abstract_slack $difference]]
            }
            dict set groups $key [list [expr {min($low, $difference)}] [expr {max($high, $difference)}] $count $over]
        }
    }

    # Report by port
    puts [format "%-18s %-6s %6s %6s %18s" port check paths over "abstract - flat"]
    dict for {key values} $groups {
        lassign $key group check
        lassign $values low high count over
        puts [format "%-18s %-6s %6d %6d %+8.3f to %+.3f" $group $check $count $over $low $high]
    }
    # List the largest differences first
    set mismatches [lsort -real -decreasing -index 0 [lsort -index 1 $mismatches]]
    foreach entry [lrange $mismatches 0 19] { puts "FAIL [lindex $entry 1]" }
    if {[llength $mismatches] > 20} { puts "FAIL ... [expr {[llength $mismatches] - 20}] more" }

    # Summarize the corner
    set figures {}
    foreach check {setup hold} {
        if {![llength [dict get $extreme $check]]} {
            puts "FAIL no $check path through a partition pin was timed"
            incr failures
            continue
        }
        lassign [dict get $worst $check flat] flat_slack flat_pin
        lassign [dict get $worst $check abstract] abstract_slack abstract_pin
        lassign [dict get $extreme $check] difference pin
        puts [format "%s: worst flat %.3f ns (%s), worst abstract %.3f ns (%s), largest difference %+.3f ns (%s)" \
            $check $flat_slack $flat_pin $abstract_slack $abstract_pin $difference $pin]
        lappend figures [format "%s worst %.3f flat, %.3f abstract, largest difference %+.3f" \
            $check $flat_slack $abstract_slack $difference]
    }
    set verdict [expr {[llength $mismatches] || $failures ? "FAIL" : "PASS"}]
    puts "liberty_check $corner: [join $figures {, }] ns, [llength $mismatches] pin checks over [format %.3f $tolerance] ns, $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner $::env(FLAT_CORNER)
set table $::env(LIBERTY_TABLE)

# Load the flat runner's procedures
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Take each partition as a Liberty cell in the abstract model
# The flat loader expects the partitions linked to their netlist, so that one
# failure is left out there and checked below instead.
rename fail flat_fail
proc fail {reason} {
    if {$::model eq "abstract" && [regexp {^u_part\d is not linked to the partition's netlist$} $reason]} return
    flat_fail $reason
}

puts "Liberty check: $model model of tvr_top in func at the $corner corner"
if {$model eq "abstract"} {
    step "read the partition's timing view" {} {
        puts "Reading $::env(LIBERTY_VIEW)"
        read_liberty $::env(LIBERTY_VIEW)
    }
}
flat_load

# Check how the partitions are linked
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name $partitions {
    set instance [get_cells -quiet $name]
    if {![llength $instance]} {
        fail "$name is missing from the top"
        continue
    }
    set hierarchical [get_property $instance is_hierarchical]
    if {$model eq "abstract" && $hierarchical} {
        fail "$name is linked to a netlist, not to the timing view"
    }
    if {$model eq "flat" && !$hierarchical} {
        fail "$name is not linked to the partition's netlist"
    }
}

# Worst slack at a pin, or none where no path is constrained
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} { return none }
    return [format %.4f $slack]
}

proc worst {values} {
    set result none
    foreach value $values {
        if {$value eq "none"} continue
        if {$result eq "none" || $value < $result} { set result $value }
    }
    return $result
}

# The partition's own pins on the net of one of its ports
# In flat timing the paths through a partition port pass its hierarchical pin,
# which the timer keeps no slack for, so their worst is taken at the loads
# behind an input or at the driver behind an output.
proc inner_pins {name direction} {
    set pin [sta::find_pin $name]
    set prefix "[lindex [split $name /] 0]/"
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf]} continue
        if {[string first $prefix [get_full_name $other]] != 0} continue
        if {[get_property $other direction] eq $direction} { lappend found $other }
    }
    $pins finish
    return $found
}

# Take the worst setup and hold slack through every partition pin
# Clock pins carry no data path, and the view's supply pins no net.
set rows {}
step "slack through every partition pin" {} {
    foreach name $partitions {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set full [get_full_name $pin]
            set port [lindex [split $full /] end]
            if {$port in {clk_core clk_adc}} continue
            if {[$pin net] eq "NULL"} continue
            set direction [get_property $pin direction]
            if {$model eq "abstract"} {
                set setup [pin_slack $pin max]
                set hold [pin_slack $pin min]
            } else {
                set inner [inner_pins $full $direction]
                if {![llength $inner]} {
                    fail "$full reaches no pin inside the partition"
                    continue
                }
                set setup [worst [lmap other $inner { pin_slack $other max }]]
                set hold [worst [lmap other $inner { pin_slack $other min }]]
            }
            lappend rows [list $full $direction $setup $hold]
        }
    }
    puts "Partition pins timed: [llength $rows]"
    if {[llength $rows] == 0} {
        error "no partition pin was timed"
    }
}

# Report the worst paths of the model as a whole
puts "== worst paths"
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1 -format end
}

# Write the table
set channel [open $table w]
foreach row $rows { puts $channel [join $row " "] }
close $channel
puts "Slack table written to $table"
set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
puts "liberty_check $model $corner: [llength $rows] partition pins timed, $verdict"
exit [expr {[llength $::failures] ? 1 : 0}]
