# Flat timing across both levels

set ::flat_root [file normalize [file join [file dirname [info script]] ..]]

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
file mkdir $work
set failures {}

# Record a failure
proc fail {reason} {
    lappend ::failures $reason
    puts "FAIL $reason"
}

# Run one step and hold its messages to account
# Every warning fails the run, except those listed as allowed for the step.
proc step {name allowed body} {
    puts "== $name"
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    set counts {}
    foreach line [split $output "\n"] {
        if {![regexp {^(Warning|Error)\M} $line kind]} continue
        set number ""
        regexp {^\w+:? ([0-9]+)} $line -> number
        if {$kind eq "Warning" && $number in $allowed} continue
        dict incr counts [string trim "$kind $number"]
    }
    dict for {kind count} $counts {
        fail "$name: $count times $kind"
    }
    if {$failed} {
        puts $message
        fail "$name: $message"
    }
}

# List the modules that a netlist defines
proc netlist_modules {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -line -inline {^\s*module\s+(\S+)} $text] {
        lappend names $name
    }
    return $names
}

# Copy a netlist, dropping some modules and renaming others
proc rewrite_netlist {source target drop rename} {
    set input [open $source r]
    set output [open $target w]
    set skipping 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> name] && $name in $drop} {
            set skipping 1
        }
        if {$skipping} {
            if {[regexp {^\s*endmodule} $line]} { set skipping 0 }
            continue
        }
        if {[regexp {^(\s*)(module\s+)?(\S+)(.*)$} $line -> indent keyword name rest]
            && [dict exists $rename $name]} {
            set line "$indent$keyword[dict get $rename $name]$rest"
        }
        puts $output $line
    }
    close $input
    close $output
}

# Find the diodes that a SPEF connects
# Each entry is {instance pin net cell}, named as in the SPEF.
proc spef_diodes {file diodes} {
    set names {}
    set found {}
    set section ""
    set net ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*NAME_MAP*} { set section map }
            {\*PORTS*} { set section "" }
            {\*D_NET *} {
                set section ""
                set net [lindex [split $line] 1]
            }
            {\*I *} {
                if {[regexp {^\*I (\S+):(\S+) \S+ \*D (\S+)} $line -> instance pin cell]
                    && $cell in $diodes} {
                    lappend found [list $instance $pin $net $cell]
                }
            }
            default {
                if {$section eq "map" && [regexp {^(\*\d+) (\S+)} $line -> key name]} {
                    dict set names $key $name
                }
            }
        }
    }
    close $channel
    set result {}
    foreach entry $found {
        lassign $entry instance pin net cell
        if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        lappend result [list $instance $pin $net $cell]
    }
    return $result
}

# Count the pins that a pin is connected to, across the hierarchy
proc connected_pins {pin} {
    if {![$pin is_top_level_port] && [$pin net] eq "NULL"} { return 0 }
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] || [$other is_top_level_port]} { incr count }
    }
    $pins finish
    return $count
}

# Load both levels with parasitics and constraints
proc flat_load {} {
    global level mode corner work
    set netlists $::env(FLAT_NETLISTS)
    set parasitics $::env(FLAT_PARASITICS)

    # Read the Liberty views of the corner
    # The kit has no fast SRAM view at -40 C, so the fast corner takes the
    # SRAMs' 1.32 V, -55 C view.
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $views $corner] cells memories
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    # Take the cells' views that the flow and sign-off read
    # The kit's own copy is a later revision (0.1.4 against 0.1.3) whose
    # input capacitance has a minimum and a maximum. Read instead, it took
    # 41 ps from a partition SRAM write port's hold and 0.37 ns from the
    # solver's worst setup path against sign-off (run flat_hold).
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib]
    # A test may give a changed copy of the cells' view
    if {[info exists ::env(FLAT_CELL_LIBERTY)]} {
        set libraries [list $::env(FLAT_CELL_LIBERTY)]
    }
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
    step "read Liberty" {} {
        foreach library $libraries {
            puts "Reading [file tail $library]"
            read_liberty $library
        }
    }

    # Resolve module names that both netlists define
    # A stub of the partition in the top's netlist is dropped, and any other
    # module that both define is renamed in the partition's copy, because
    # OpenSTA silently keeps the last definition of a name.
    if {[llength $netlists] == 2} {
        lassign $netlists top_netlist part_netlist
        set top_modules [netlist_modules $top_netlist]
        set part_modules [netlist_modules $part_netlist]
        set shared {}
        foreach name $top_modules {
            if {$name in $part_modules} { lappend shared $name }
        }
        if {[llength $shared]} {
            puts "Modules defined in both netlists: $shared"
            set drop [lsearch -all -inline -exact $shared tvr_part]
            set rename {}
            foreach name $shared {
                if {$name eq "tvr_part"} continue
                if {[string index $name 0] eq "\\"} {
                    dict set rename $name \\tvr_part_[string range $name 1 end]
                } else {
                    dict set rename $name tvr_part_$name
                }
            }
            if {[llength $drop]} {
                set copy $work/$mode.$corner.tvr_top.v
                rewrite_netlist $top_netlist $copy $drop {}
                set top_netlist $copy
            }
            if {[dict size $rename]} {
                set copy $work/$mode.$corner.tvr_part.v
                rewrite_netlist $part_netlist $copy {} $rename
                set part_netlist $copy
            }
            set netlists [list $top_netlist $part_netlist]
        }
    }

    # Read and link the netlists
    step "read netlists" {} {
        foreach netlist $netlists {
            puts "Reading $netlist"
            read_verilog $netlist
        }
    }
    step "link $level" {} {
        link_design $level
    }
    if {$level eq "tvr_top"} {
        foreach index {0 1 2 3} {
            set part [get_cells -quiet u_part$index]
            if {![llength $part] || ![get_property $part is_hierarchical]} {
                fail "u_part$index is not linked to the partition's netlist"
            }
        }
    }
    set leaves 0
    set references {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        incr leaves
        dict lappend references [get_property $instance ref_name] [get_full_name $instance]
    }
    puts "Linked $leaves leaf instances of [dict size $references] cells"
    dict for {reference instances} $references {
        if {[sta::find_liberty_cell $reference] eq "NULL"} {
            fail "[llength $instances] instances of $reference have no Liberty cell, [lindex $instances 0] first"
        }
    }

    # Put back the antenna diodes
    # The final netlist leaves out the diodes that the SPEF connects, and
    # OpenSTA drops a resistor that ends on a missing pin, which cuts the
    # net in two. The diodes are made again on their nets before the SPEF
    # is read.
    set diodes {}
    foreach cell [get_lib_cells */*] {
        set directions {}
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            lappend directions [get_property $port direction]
        }
        if {[lsort -unique $directions] eq "input"} { lappend diodes [get_property $cell name] }
    }
    set diodes [lsort -unique $diodes]
    set scanned {}
    foreach {path file} $parasitics {
        if {![file exists $file]} {
            fail "no parasitics for [expr {$path eq "" ? $level : $path}]: $file is missing"
            continue
        }
        if {![dict exists $scanned $file]} {
            dict set scanned $file [spef_diodes $file $diodes]
        }
        set prefix [expr {$path eq "" ? "" : "$path/"}]
        set made 0
        foreach entry [dict get $scanned $file] {
            lassign $entry instance pin net cell
            if {[llength [get_cells -quiet $prefix$instance]]} continue
            set target [get_nets -quiet $prefix$net]
            if {![llength $target]} {
                # The SPEF escapes a dot, which the timer's names keep plain
                set target [get_nets -quiet $prefix[string map {\\. .} $net]]
            }
            if {![llength $target]} {
                fail "net $prefix$net of diode $prefix$instance is not in the netlist"
                continue
            }
            make_instance $prefix$instance $cell
            connect_pin $target $prefix$instance/$pin
            incr made
        }
        puts "Placed $made diodes from [file tail $file] in [expr {$path eq "" ? $level : $path}]"
    }

    # Read the parasitics with the corner's capacitance scale
    # Sign-off reads the one extraction with every capacitance times 1.12 at
    # the slow corner and 0.88 at the fast one, so a copy with that C_UNIT is
    # read here.
    source [file join $::flat_root flow parasitics.tcl]
    set scale [dict get $::tvr_cap_scale $corner]
    set index 0
    foreach {path file} $parasitics {
        if {![file exists $file]} continue
        set copy $work/parasitics.$mode.$corner.[incr index].spef
        step "read SPEF [expr {$path eq "" ? $level : $path}] with capacitance times $scale" {} {
            tvr_write_scaled_spef $file $copy $scale
            if {$path eq ""} {
                read_spef $copy
            } else {
                read_spef -path $path $copy
            }
        }
    }

    # Check that every net with loads has parasitics
    # A driver whose net has no load (a clock-tree dummy load, an unused SRAM
    # read port) has nothing to annotate and is left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        if {![regexp {^ (\S.*)$} $line -> name]} continue
        if {$section eq "none"} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [connected_pins $pin] < 2} continue
            lappend unannotated $name
        } elseif {$section eq "partial"} {
            lappend partial [string trim $name]
        }
    }
    puts "Unannotated nets: [llength $unannotated], partially annotated: [llength $partial]"
    foreach name [lrange $unannotated 0 9] { puts "  unannotated $name" }
    foreach name [lrange $partial 0 9] { puts "  partial $name" }
    if {[llength $unannotated]} { fail "nets without parasitics: [llength $unannotated]" }
    if {[llength $partial]} { fail "nets with parasitics on part of their loads: [llength $partial]" }

    # Read the constraints with the clocks propagated
    # The clocks are asynchronous, so OpenSTA's note that two of them have no
    # common period (1010) is allowed.
    # Port budgets are taken from the hand-off constraints where given
    # (FLAT_SDC_DIR). They count from the register nearest the clock's mean
    # arrival, and sign-off and the hand-off views take that mean over the
    # top's own registers. Read here, the committed constraints would take
    # it over both levels and move the shift mode's reset budgets by up to
    # 0.35 ns (run flat_hold).
    set ::clock_tree_built 1
    set sdc constraints/$level.$mode.sdc
    if {[info exists ::env(FLAT_SDC_DIR)]} {
        set sdc $::env(FLAT_SDC_DIR)/$level.$mode.sdc
        if {![file exists $sdc]} { fail "no hand-off constraints at $sdc" }
    }
    step "read $sdc" {1010} {
        read_sdc $sdc
    }

    # Bound the partitions' own crossings, which the top's constraints leave to its views
    if {$level eq "tvr_top" && $mode eq "func"} {
        step "read constraints/tvr_flat.sdc" {1010} {
            read_sdc constraints/tvr_flat.sdc
        }
    }
    # Leave out the data pins of scan flops while they shift
    # The constraints hold scan_en at 1 in shift mode, and a scan flop then
    # takes its next state from SCD alone, so what reaches D is never
    # sampled. Each flop's SCE must read a constant 1 in the timer, and its
    # cell's next state in the Liberty view must not depend on D with SCE at
    # 1, tried over every value of its other inputs. The sign-off command
    # times these pins too, a level at a time, where each level's clocks
    # reach them on one edge.
    if {$mode eq "shift"} {
        step "scan data pins in shift mode" {} {
            set pins [scan_data_pins $libraries]
            puts "Shifting scan flops: [llength $pins]"
            if {![llength $pins]} {
                error "no scan flop has SCE at 1"
            }
            set_false_path -to $pins
        }
    }

    step "check the timing setup" {1010} {
        check_setup -verbose
    }
}

# Whether a Liberty next-state function ignores D while SCE is 1
# The function is tried over every value of its other inputs.
proc ignores_data {function} {
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    if {"D" ni $names || "SCE" ni $names} { return 0 }
    set others [lsearch -all -inline -not -regexp $names {^(D|SCE)$}]
    # Write a postfix complement (SCE') as a prefix one (!SCE)
    set function [regsub -all {([A-Za-z_][A-Za-z0-9_]*)'} $function {!\1}]
    set formula [string map {* " && " + " || " ! " !"} $function]
    foreach name $names {
        set formula [regsub -all "\\m$name\\M" $formula "\$v($name)"]
    }
    for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
        array unset v
        set v(SCE) 1
        foreach name $others index [lsearch -all $others *] {
            set v($name) [expr {($bits >> $index) & 1}]
        }
        set v(D) 0
        set low [expr $formula]
        set v(D) 1
        if {[expr $formula] != $low} { return 0 }
    }
    return 1
}

# The D pins of flops that shift: SCE at a constant 1 and a next state that
# ignores D then
proc scan_data_pins {libraries} {
    # Next-state functions of the Liberty cells, by cell name, from each
    # cell's first ff group
    set functions {}
    foreach library $libraries {
        set file [open $library]
        set cell ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {$cell ne "" && ![dict exists $functions $cell]
                    && [regexp {^\s*next_state\s*:\s*"([^"]+)"} $line -> function]} {
                # A scan flop's test_cell group follows with its plain function
                dict set functions $cell $function
            }
        }
        close $file
    }
    set pins {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        set cell [get_property $instance ref_name]
        if {![dict exists $functions $cell]} continue
        set name [get_full_name $instance]
        set enable [sta::find_pin $name/SCE]
        if {$enable eq "NULL" || [sta::find_pin $name/D] eq "NULL"} continue
        if {[sta::pin_sim_logic_value $enable] ne "1"} continue
        if {![ignores_data [dict get $functions $cell]]} {
            error "$cell's next state [dict get $functions $cell] depends on D with SCE at 1"
        }
        lappend pins [sta::find_pin $name/D]
    }
    return $pins
}

if {[info exists ::flat_load_only]} return

puts "Flat timing of $level in $mode at the $corner corner"
flat_load

# Measure setup and hold
set figures {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    if {$worst > 1e30} {
        fail "no $check path is constrained"
        set worst 0.0
    } elseif {$worst < 0.0} {
        fail "$check slack is negative at $violations endpoints"
    }
    lappend figures [format "%s WNS %.3f TNS %.3f (%d failing)" $check $worst $total $violations]
}

# Report the worst paths
puts "== worst paths"
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -format end
}
set report $work/flat_timing.$mode.$corner.rpt
sta::redirect_file_begin $report
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 20 -format end
    report_checks -path_delay $side -sort_by_slack -fields {slew cap fanout input_pins} -digits 3
}
sta::redirect_file_end
puts "Paths written to $report"

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "flat_timing $level $mode $corner: [join $figures {, }] ns, $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
