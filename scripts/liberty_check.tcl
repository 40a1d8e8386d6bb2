# Timing views against flat timing

set model $::env(LIBERTY_MODEL)
set views_of $::env(LIBERTY_LEVEL)

# Compare the two slack tables of a corner
# A view may read less slack than flat timing, never more than the tolerance
# above it. A check that flat timing makes and the view leaves out is
# optimistic as well. Pessimism over the tolerance is listed by port.
if {$model eq "compare"} {
    set corner $::env(LIBERTY_CORNER)
    set tolerance $::env(LIBERTY_TOLERANCE)

    proc read_table {file} {
        if {![file exists $file]} {
            puts "FAIL no slack table at $file"
            exit 1
        }
        set rows {}
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[llength $line] != 4 || [lindex $line 1] ni {input output clock}} {
                puts "FAIL unreadable line in $file: $line"
                exit 1
            }
            foreach value [lrange $line 2 3] {
                if {$value ne "none" && ![string is double -strict $value]} {
                    puts "FAIL unreadable slack in $file: $line"
                    exit 1
                }
            }
            lassign $line pin kind setup hold
            if {[dict exists $rows $pin]} {
                puts "FAIL $pin is listed twice in $file"
                exit 1
            }
            dict set rows $pin [list $kind $setup $hold]
        }
        close $channel
        if {![dict size $rows]} {
            puts "FAIL $file lists no pin"
            exit 1
        }
        return $rows
    }

    # Read a model's worst path slack through each flagged row
    proc read_paths {file} {
        if {![file exists $file]} {
            puts "FAIL no path table at $file"
            exit 1
        }
        set paths {}
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[llength $line] != 3 || [lindex $line 1] ni {setup hold}
                || ([lindex $line 2] ne "none" && ![string is double -strict [lindex $line 2]])} {
                puts "FAIL unreadable line in $file: $line"
                exit 1
            }
            dict set paths [lrange $line 0 1] [lindex $line 2]
        }
        close $channel
        return $paths
    }

    set flat [read_table $::env(LIBERTY_FLAT_TABLE)]
    set view [read_table $::env(LIBERTY_VIEW_TABLE)]
    set confirming [info exists ::env(LIBERTY_FLAT_PATHS)]
    if {$confirming} {
        set flat_paths [read_paths $::env(LIBERTY_FLAT_PATHS)]
        set view_paths [read_paths $::env(LIBERTY_VIEW_PATHS)]
    }
    puts "Comparing [dict size $view] pins of the $views_of views at the $corner corner, tolerance [format %.3f $tolerance] ns"

    # Compare each pin's worst setup and hold slack
    set optimistic {}
    set flagged {}
    set confirmed {}
    set pessimistic 0
    set groups {}
    set worst {}
    foreach pin [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $view]]] {
        if {![dict exists $flat $pin] || ![dict exists $view $pin]} {
            set missing [expr {[dict exists $flat $pin] ? "view" : "flat"}]
            lappend optimistic [list inf "$pin is missing from the $missing model"]
            continue
        }
        lassign [dict get $flat $pin] kind
        set name [lindex [split $pin /] end]
        set group [regsub {\[\d+\]$} $name {}]
        if {$kind eq "clock"} { set group "$name (clock)" }
        foreach check {setup hold} index {1 2} {
            set flat_slack [lindex [dict get $flat $pin] $index]
            set view_slack [lindex [dict get $view $pin] $index]
            if {$flat_slack eq "none" && $view_slack eq "none"} continue
            set key "$group $check"
            if {![dict exists $groups $key]} {
                dict set groups $key {count 0 over 0 under 0 low {} high {} extra 0}
            }
            dict with groups $key { incr count }
            if {$view_slack eq "none"} {
                lappend optimistic [list inf "$pin $check: flat $flat_slack, the view has no check"]
                dict with groups $key { incr over }
                continue
            }
            if {$flat_slack eq "none"} {
                dict with groups $key { incr extra }
                incr pessimistic
                continue
            }
            foreach {side slack} [list flat $flat_slack view $view_slack] {
                if {![dict exists $worst $check $side] || $slack < [lindex [dict get $worst $check $side] 0]} {
                    dict set worst $check $side [list $slack $pin]
                }
            }
            set difference [expr {$view_slack - $flat_slack}]

            # Judge a flagged row on the worst path through the pin
            # The pin's slack leaves out the clock reconvergence pessimism
            # removal that its paths get, so both models time that path.
            if {$difference > $tolerance} {
                lappend flagged [list $pin $check]
            }
            if {$difference > $tolerance && $confirming} {
                set flat_path [expr {[dict exists $flat_paths [list $pin $check]] ? [dict get $flat_paths [list $pin $check]] : "none"}]
                set view_path [expr {[dict exists $view_paths [list $pin $check]] ? [dict get $view_paths [list $pin $check]] : "none"}]
                if {$flat_path eq "none" || $view_path eq "none"} {
                    set missing [expr {$flat_path eq "none" ? "flat" : "view"}]
                    lappend confirmed [format "%s %s: pin slack flat %.3f, view %.3f (%+.3f ns); no path through the pin in the %s model, FAIL" \
                        $pin $check $flat_slack $view_slack $difference $missing]
                    dict with groups $key { incr over }
                    lappend optimistic [list inf [format "%s %s: flat %.3f, view %.3f, optimistic by %.3f ns on pin slack, and no path through the pin in the %s model" \
                        $pin $check $flat_slack $view_slack $difference $missing]]
                    continue
                }
                set path_difference [expr {$view_path - $flat_path}]
                set line [format "%s %s: pin slack flat %.3f, view %.3f (%+.3f); worst path through the pin flat %.3f, view %.3f (%+.3f ns)" \
                    $pin $check $flat_slack $view_slack $difference $flat_path $view_path $path_difference]
                if {$path_difference > $tolerance} {
                    lappend confirmed "$line, optimistic, FAIL"
                    dict with groups $key { incr over }
                    lappend optimistic [list $path_difference [format "%s %s: flat %.3f, view %.3f, optimistic by %.3f ns on the worst path through the pin (pin slack %+.3f)" \
                        $pin $check $flat_path $view_path $path_difference $difference]]
                    continue
                }
                lappend confirmed "$line, within [format %.3f $tolerance] ns, pass"
                set difference $path_difference
            }
            dict with groups $key {
                if {$low eq "" || $difference < $low} { set low $difference }
                if {$high eq "" || $difference > $high} { set high $difference }
            }
            if {$difference > $tolerance} {
                dict with groups $key { incr over }
                lappend optimistic [list $difference [format "%s %s: flat %.3f, view %.3f, optimistic by %.3f ns" \
                    $pin $check $flat_slack $view_slack $difference]]
            } elseif {$difference < -$tolerance} {
                dict with groups $key { incr under }
                incr pessimistic
            }
        }
    }

    # Hand the flagged rows to the models and stop
    if {[info exists ::env(LIBERTY_SELECT)]} {
        set channel [open $::env(LIBERTY_SELECT) w]
        foreach row $flagged { puts $channel [join $row " "] }
        close $channel
        puts "Rows over [format %.3f $tolerance] ns optimistic on pin slack, to be timed as paths: [llength $flagged]"
        foreach row [lrange $flagged 0 19] { puts "  [join $row { }]" }
        exit 0
    }

    # Report by port
    # over: optimistic beyond the tolerance; under: pessimistic beyond it;
    # extra: checked in the view only.
    puts [format "%-26s %-6s %6s %5s %6s %6s  %s" port check checks over under extra "view - flat (ns)"]
    foreach key [lsort -dictionary [dict keys $groups]] {
        set check [lindex $key end]
        set group [join [lrange $key 0 end-1]]
        dict with groups $key {
            set range [expr {$low eq "" ? "-" : [format "%+.3f to %+.3f" $low $high]}]
            puts [format "%-26s %-6s %6d %5d %6d %6d  %s" $group $check $count $over $under $extra $range]
        }
    }

    # List the pessimism over the tolerance by port
    set listed 0
    foreach key [lsort -dictionary [dict keys $groups]] {
        dict with groups $key {
            if {!$under && !$extra} continue
            if {!$listed} { puts "Pessimistic over [format %.3f $tolerance] ns:" }
            set listed 1
            set range [expr {$low eq "" ? "" : [format ", lowest %+.3f ns" $low]}]
            puts "PESSIMISTIC [join [lrange $key 0 end-1]] [lindex $key end]: $under pins over$range, $extra checked in the view only"
        }
    }

    # List the rows judged on paths
    if {$confirming} {
        puts "Rows optimistic on pin slack and timed as paths in both models: [llength $confirmed]"
        foreach line $confirmed { puts "PATHS $line" }
    }

    # List the optimistic checks, largest first
    set optimistic [lsort -real -decreasing -index 0 [lsort -index 1 $optimistic]]
    foreach entry [lrange $optimistic 0 19] { puts "FAIL [lindex $entry 1]" }
    if {[llength $optimistic] > 20} { puts "FAIL ... [expr {[llength $optimistic] - 20}] more" }

    # Summarize the corner
    set figures {}
    set failures 0
    foreach check {setup hold} {
        if {![dict exists $worst $check flat]} {
            puts "FAIL no $check path through a pin of the view was timed in both models"
            incr failures
            continue
        }
        lassign [dict get $worst $check flat] flat_slack
        lassign [dict get $worst $check view] view_slack
        lappend figures [format "%s worst %.3f flat, %.3f view" $check $flat_slack $view_slack]
    }
    set verdict [expr {[llength $optimistic] || $failures ? "FAIL" : "PASS"}]
    puts "liberty_check $views_of $corner: [join $figures {, }] ns, [llength $optimistic] checks optimistic\
        and $pessimistic pessimistic over [format %.3f $tolerance] ns, $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner $::env(FLAT_CORNER)
set table $::env(LIBERTY_TABLE)

# Load the flat runner's procedures
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Worst slack at a pin, or none where no path is constrained
# A pin that case analysis holds constant has no path.
proc pin_slack {pin side} {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $pin]]] in {0 1}} { return none }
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

# Worst slack of the paths that a search returns, or none
# With a capture clock given, only paths that it captures count.
proc worst_path {side capture args} {
    set found none
    set where ""
    set delay [dict get {setup max hold min} $side]
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$capture ne "" && ($clock in {"" NULL} || [get_name $clock] ne $capture)} continue
        set slack [format %.4f [expr {[$path slack] * 1e9}]]
        if {$found eq "none" || $slack < $found} {
            set found $slack
            set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    puts "  $side [expr {$capture eq "" ? "" : "captured by $capture "}]$found $where"
    return $found
}

proc paths_slack {capture args} {
    return [list [worst_path setup $capture {*}$args] [worst_path hold $capture {*}$args]]
}

# Time the worst path through each row that the comparison flags
# Clock rows are path slacks already. The request names the rows once
# both models have written their tables.
set searches {}
proc confirm_rows {rows} {
    set request $::env(LIBERTY_CONFIRM)
    puts "== wait for the rows to confirm"
    while {![file exists $request]} {
        after 2000
    }
    set results {}
    step "worst path through each flagged row" {} {
        set channel [open $request]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        foreach line $lines {
            if {[llength $line] != 2} {
                error "unreadable request line: $line"
            }
            lassign $line pin check
            set row [lsearch -inline -index 0 -exact $rows $pin]
            if {![dict exists $::searches $pin] || ![llength $row]} {
                puts "  $pin is not a row of this model"
                lappend results [list $pin $check none]
                continue
            }
            set search [dict get $::searches $pin]
            if {$search eq "row"} {
                set slack [lindex $row [dict get {setup 2 hold 3} $check]]
                puts "  $pin $check: the row is a path slack already, $slack"
            } else {
                puts "  $pin $check through [llength [lindex $search 1]] pins"
                set slack [worst_path $check "" {*}$search]
            }
            lappend results [list $pin $check $slack]
        }
    }
    set paths $::env(LIBERTY_PATHS)
    set channel [open $paths.part w]
    foreach result $results { puts $channel [join $result " "] }
    close $channel
    file rename -force $paths.part $paths
    puts "Path slacks of [llength $results] rows written to $paths"
}

# Write a slack table and end the run
proc write_table {rows} {
    set channel [open $::table.part w]
    foreach row $rows { puts $channel [join $row " "] }
    close $channel
    file rename -force $::table.part $::table
    puts "Slack table of [llength $rows] pins written to $::table"
    if {[info exists ::env(LIBERTY_CONFIRM)]} {
        confirm_rows $rows
    }
    puts "== worst paths"
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 1 -format end
    }
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    puts "liberty_check $::model $::views_of $::corner: [llength $rows] pins timed, $verdict"
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# Record the port budgets as they are read
# The hand-off constraints count most budgets from a reference register's
# clock arrival. The level's own view holds no register, so its context
# takes each budget as a number: the delay plus the reference pin's latest
# arrival for a maximum and its earliest for a minimum, which is what the
# timer adds here. The timer gives no pessimism removal between a reference
# pin and a path's own clock, so the numbers time the ports exactly as the
# names do.
set port_budgets {}
foreach command {set_input_delay set_output_delay} {
    rename $command tvr_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::port_budgets [list COMMAND $args]
        uplevel 1 [list tvr_COMMAND {*}$args]
    }]
}

# Split a port budget's arguments into its delay, ports, reference pin and options
proc budget_parts {arguments} {
    set options {}
    set positional {}
    set reference ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        switch -- $argument {
            -clock {
                incr index
                lappend options -clock [get_name [lindex $arguments $index]]
            }
            -reference_pin {
                incr index
                set reference [lindex $arguments $index]
                if {$::model ne "context"} { set reference [get_full_name $reference] }
            }
            -rise - -fall - -max - -min - -add_delay - -clock_fall - -network_latency_included -
            -source_latency_included {
                lappend options $argument
            }
            default {
                if {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
                    error "port budget option $argument is not known"
                }
                lappend positional $argument
            }
        }
    }
    if {[llength $positional] != 2} {
        error "port budget [list $arguments] has [llength $positional] positional arguments, not a delay and ports"
    }
    lassign $positional delay ports
    return [list $delay [lmap port $ports { get_full_name $port }] $reference $options]
}

puts "Liberty check: $model model for the $views_of views in func at the $corner corner"

# Partition views in the routed top
if {$model eq "view" && $views_of eq "tvr_part"} {
    # Take each partition as its view's cell
    # The flat loader expects the partitions linked to their netlist, so that
    # one failure is left out there and checked below instead.
    rename fail flat_fail
    proc fail {reason} {
        if {[regexp {^u_part\d is not linked to the partition's netlist$} $reason]} return
        flat_fail $reason
    }
    step "read the partition's timing view" {} {
        puts "Reading $::env(LIBERTY_VIEW)"
        read_liberty $::env(LIBERTY_VIEW)
    }
    flat_load
}

# Both levels flat
if {$model eq "flat"} {
    flat_load
}

# The level's view in a context of its own
# A wrapper holds the view's cell with one port for each of its pins, under
# the hand-off constraints with each reference pin's arrival as a number.
if {$model eq "context"} {
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get \
        {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib $::env(LIBERTY_VIEW)]
    step "read Liberty" {} {
        foreach library $libraries {
            puts "Reading [file tail $library]"
            read_liberty $library
        }
    }

    # Write the wrapper from the level's port declarations in its netlist
    set channel [open $::env(LIBERTY_LEVEL_NETLIST)]
    set state search
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {$state eq "search"} {
            if {[regexp "^\\s*module\\s+$level\\M" $line]} { set state header }
        }
        if {$state eq "header"} {
            if {[string match "*);" [string trim $line]]} { set state body }
            continue
        }
        if {$state eq "body"} {
            if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;} $line -> direction range name]} {
                lappend declarations $direction $range $name
            } elseif {[string trim $line] ne ""} {
                break
            }
        }
    }
    close $channel
    if {![llength $declarations]} {
        fail "no port of $level declared in $::env(LIBERTY_LEVEL_NETLIST)"
        exit 1
    }
    set wrapper $work/context.$corner.v
    set channel [open $wrapper w]
    set names [lmap {direction range name} $declarations { set name }]
    puts $channel "module tvr_context ([join $names {, }]);"
    foreach {direction range name} $declarations {
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $level u_level ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    puts "Context: [llength $names] ports of $level in $wrapper"
    step "read and link the context" {} {
        read_verilog $wrapper
        link_design tvr_context
    }
    if {[get_property [get_cells u_level] is_hierarchical]} {
        fail "u_level is linked to a netlist, not to the timing view"
    }

    # Read the hand-off constraints with numeric port budgets
    set arrivals {}
    set channel [open $::env(LIBERTY_ARRIVALS)]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3} {
            fail "unreadable arrival line: $line"
            continue
        }
        lassign $line pin maximum minimum
        dict set arrivals $pin [list $maximum $minimum]
    }
    close $channel
    foreach command {set_input_delay set_output_delay} {
        proc $command {args} [string map [list COMMAND $command] {
            lassign [budget_parts $args] delay ports reference options
            if {$reference ne ""} {
                if {![dict exists $::arrivals $reference]} {
                    error "no arrival of the reference pin $reference"
                }
                lassign [dict get $::arrivals $reference] maximum minimum
                set arrival [expr {"-min" in $options ? $minimum : $maximum}]
                set delay [expr {"COMMAND" eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            }
            lappend ::port_budgets [list COMMAND $args]
            uplevel 1 [list tvr_COMMAND $delay {*}$options [get_ports $ports]]
        }]
    }
    # Name each reference pin as text, since the context has no such pin
    set sdc $::env(FLAT_SDC_DIR)/$level.func.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set references [regsub -all {\-reference_pin \[get_pins (\{[^\}]*\})\]} $text {-reference_pin \1} text]
    regsub -all -line "^current_design $level\$" $text "current_design tvr_context" text
    set copy $work/$level.func.context.sdc
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "Context: $references reference pins of $sdc named as text in $copy"
    step "read $sdc with numeric port budgets" {1010} {
        read_sdc $copy
    }
    step "check the timing setup" {1010} {
        check_setup -verbose
    }
    puts "Port budgets read: [llength $port_budgets]"
}

if {$model ni {view flat context}} {
    error "LIBERTY_MODEL is $model, not flat, view, context or compare"
}

# Annotate the wires again after the constraints' output loads
# The timer keeps the loads of the annotation it last made, so the loads that
# the constraints set on the top's outputs only count once the scaled SPEF
# copies are read again.
if {$model in {view flat}} {
    step "read the SPEF again with the output loads" {} {
        set index 0
        foreach {path file} $::env(FLAT_PARASITICS) {
            set copy $work/parasitics.func.$corner.[incr index].spef
            if {![file exists $copy]} {
                error "no scaled SPEF copy at $copy"
            }
            if {$path eq ""} {
                read_spef $copy
            } else {
                read_spef -path $path $copy
            }
        }
    }
}

# Time every path before the pins' arrivals are read
worst_slack -max
worst_slack -min

# Table of the partitions' pins
# In flat timing the paths through a partition port pass its hierarchical
# pin, which the timer keeps no slack for, so their worst is taken at the
# loads behind an input or at the driver behind an output. A clock pin's row
# is the worst path through the partition's data pins that this clock
# captures (inputs) or launches (outputs) there.
if {$views_of eq "tvr_part" && $level eq "tvr_top"} {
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

    set rows {}
    step "slack through every partition pin" {} {
        foreach name {u_part0 u_part1 u_part2 u_part3} index {0 1 2 3} {
            set instance [get_cells -quiet $name]
            if {![llength $instance]} {
                fail "$name is missing from the top"
                continue
            }
            set hierarchical [get_property $instance is_hierarchical]
            if {$model eq "view" && $hierarchical} {
                fail "$name is linked to a netlist, not to the timing view"
            }
            if {$model eq "flat" && !$hierarchical} {
                fail "$name is not linked to the partition's netlist"
            }
            set sides {input {} output {}}
            foreach pin [get_pins -of_objects $instance] {
                set full [get_full_name $pin]
                set port [lindex [split $full /] end]
                if {$port in {clk_core clk_adc}} continue
                if {[$pin net] eq "NULL"} continue
                set direction [get_property $pin direction]
                if {$model eq "view"} {
                    set through [list $pin]
                    set setup [pin_slack $pin max]
                    set hold [pin_slack $pin min]
                } else {
                    set through [inner_pins $full $direction]
                    if {![llength $through]} {
                        fail "$full reaches no pin inside the partition"
                        continue
                    }
                    set setup [worst [lmap other $through { pin_slack $other max }]]
                    set hold [worst [lmap other $through { pin_slack $other min }]]
                }
                dict lappend sides $direction {*}$through
                dict set searches $full [list -through $through]
                lappend rows [list $full $direction $setup $hold]
            }
            foreach port {clk_core clk_adc} clock [list clk_core clk_adc$index] {
                if {$model eq "view"} {
                    set captured [paths_slack $clock -to [dict get $sides input]]
                } else {
                    set captured [paths_slack $clock -through [dict get $sides input]]
                }
                set launched [paths_slack "" -from [get_clocks $clock] -through [dict get $sides output]]
                dict set searches $name/$port row
                lappend rows [list $name/$port clock [worst [list [lindex $captured 0] [lindex $launched 0]]] \
                    [worst [list [lindex $captured 1] [lindex $launched 1]]]]
            }
        }
        if {![llength $rows]} {
            error "no partition pin was timed"
        }
    }
    write_table $rows
}

# Table of the top's ports
# A clock port's row is the worst path from an input that this clock
# captures or to an output that it launches.
set rows {}
step "slack at every port of the top" {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        dict set clock_ports [get_full_name [get_property $clock sources]] $clock
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $clock_ports $name]} continue
        set direction [get_property $port direction]
        dict set searches $name [list [expr {$direction eq "input" ? "-from" : "-to"}] $port]
        lappend rows [list $name $direction [pin_slack $port max] [pin_slack $port min]]
    }
    dict for {name clock} $clock_ports {
        set captured [paths_slack [get_name $clock] -from [all_inputs -no_clocks]]
        set launched [paths_slack "" -from $clock -to [all_outputs]]
        dict set searches $name row
        lappend rows [list $name clock [worst [list [lindex $captured 0] [lindex $launched 0]]] \
            [worst [list [lindex $captured 1] [lindex $launched 1]]]]
    }
    if {![llength $rows]} {
        error "no port was timed"
    }
}

# Write each reference pin's latest and earliest clock arrival for the context
if {$model eq "flat"} {
    set channel [open $::env(LIBERTY_ARRIVALS) w]
    set references {}
    foreach entry $port_budgets {
        lassign [budget_parts [lindex $entry 1]] delay ports reference options
        if {$reference eq "" || [dict exists $references $reference]} continue
        if {"-clock_fall" in $options} {
            fail "port budget of $ports counts from a falling clock edge at $reference"
        }
        set pin [get_pins $reference]
        dict set references $reference 1
        puts $channel [format "%s %.5f %.5f" $reference [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    close $channel
    puts "Arrivals of [dict size $references] reference pins written to $::env(LIBERTY_ARRIVALS)"
}
write_table $rows
