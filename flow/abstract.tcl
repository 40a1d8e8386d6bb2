# Abstract and timing views of a level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)

# Take the routed level once it exists, else the placed one
set routed [file exists $::env(RESULTS_DIR)/6_final.odb]
set layout [expr {$routed ? "6_final.odb" : "3_place.odb"}]
read_db $::env(RESULTS_DIR)/$layout

# Write the abstract with each pin's antenna areas (TVR_ABSTRACT_LEF)
# write_abstract_lef writes no antenna areas, so the antenna check of the
# level above would see neither the gates behind an input nor the driver
# behind an output. The LEF is written once for all corners, in a session
# of its own, and renamed into place whole.
if {[info exists ::env(TVR_ABSTRACT_LEF)]} {
    set work $::env(OBJECTS_DIR)/abstract_lef
    file mkdir $work
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set scratch $::env(RESULTS_DIR)/$design.lef.new
    exec $::env(OPENROAD_EXE) -python -no_init -no_splash [file join [file dirname [info script]] antenna_lef.py] \
        $::env(RESULTS_DIR)/$layout $work/abstract.lef $scratch $::env(TECH_LEF) >@ stdout 2>@ stderr
    file rename -force $scratch $::env(RESULTS_DIR)/$design.lef
    puts "Abstract: wrote $design.lef"
    exit
}

# Load the one corner that CORNERS names
# A session with several corners would give every view the slow corner's
# clock-to-output times, which hides hold misses at the level above. Each
# corner keeps its files in a folder of its own, so that the corners can
# run side by side.
set corner $::env(CORNERS)
set work $::env(OBJECTS_DIR)/abstract_$corner
file mkdir $work

# Read the constraints with undriven clock ports
# write_timing_model would count a clock port's driver into every arc.
# The test ports stay free as the flow leaves them, because the level above
# times shift mode with these views too: rst_core_n then keeps its
# test-mode paths to every register's reset, which is pessimistic in
# functional mode.
set ::env(TVR_IDEAL_CLOCK_PORTS) 1
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_SRAM_HOLD_UNCERTAINTY)
if {$routed} {
    set ::clock_tree_built 1
}
# Port budgets count from the register nearest the clock's mean arrival when
# the constraints are read, so routed parasitics come first.
source $::env(LAYER_PARASITICS_FILE)
# Skip the shared constraints' driving cell while they are read. OpenSTA
# keeps a driving cell over a later set_input_transition, and the views below
# set each data pin's slew and drive the clock pins themselves.
rename set_driving_cell tvr_set_driving_cell
proc set_driving_cell {args} {}
if {$routed} {
    source [file join [file dirname [info script]] parasitics.tcl]
    tvr_read_routed_parasitics $work/abstract
    read_sdc $::env(TVR_SDC)
} else {
    read_sdc $::env(TVR_SDC)
    estimate_parasitics -placement
}
rename set_driving_cell {}
rename tvr_set_driving_cell set_driving_cell

# Annotate the wires again after a change of the output loads
# The timer keeps the loads of the annotation it last made, so a later
# set_load, the constraints' own among them, only counts once the wires are
# annotated again.
proc tvr_annotate {} {
    if {$::routed} {
        read_spef -corner $::corner $::work/abstract.$::corner.spef
    } else {
        estimate_parasitics -placement
    }
}
tvr_annotate

# Slews of the tables
# The level above drives each clock pin from its own tree and the data pins
# through nets from a few tens of ps to nearly 2 ns, so every constraint is
# a table over both slews and every clock-to-output arc a table over the
# clock slew and the load. The timer above then reads each instance at its
# own slews. A clock port is driven by a buffer of each drive strength in
# turn, whose slew at the port gives that port's index. A ramp of the same
# slew would time the first clock buffer 11 ps later at 0.4 ns on the
# partition's clk_core net, whose wire reaches 0.13 pF, than the driven net
# that flat timing sees. The arcs count from the edge at the pin, so each
# driver's own delay, which the level above times, is taken off.
set clock_drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set clock_reference sg13g2_buf_8
set data_slews {0.02 0.10 0.25 0.50 0.90 1.50 2.50}
set data_reference 0.10
set loads {0.001 0.020 0.050 0.100 0.200 0.400 0.800}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set clock_ports [lsort -unique $clock_ports]
puts "Abstract: $design at the $corner corner, clock ports $clock_ports"

# Drive the clock ports with one buffer, and take its delay and slew
# The driver's delay is read at the port from a path report, as the capture
# clock of a clocked check (early in setup, late in hold) here, and as the
# launch clock of each path to an output where those are timed. A placed
# level has no tree yet, and its ideal clocks count no driver.
proc tvr_port_delay {end port launch} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set report [sta::redirect_string_end]
    set split [string first "data arrival time" $report]
    set part [expr {$launch ? [string range $report 0 $split] : [string range $report $split end]}]
    set pattern "(?n)^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \\^ [regsub -all {[][]} $port {\\&}] \\(in\\)"
    if {![regexp $pattern $part -> value]} {
        return ""
    }
    return $value
}

proc tvr_drive_clocks {cell} {
    set_driving_cell -lib_cell $cell -pin X [get_ports $::clock_ports]
    set ::tvr_drivers {}
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_digits 6
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        set slew [get_property [get_ports $port] slew_max_rise]
        if {![get_property $clock is_propagated]} {
            dict set ::tvr_drivers $port [list $slew 0.0 0.0]
            continue
        }
        set delays {}
        foreach delay {max min} {
            set value ""
            foreach end [find_timing_paths -to $clock -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
                if {![$end is_check] || [$end is_path_delay]} continue
                set value [tvr_port_delay $end $port 0]
                if {$value ne ""} break
            }
            if {$value eq ""} {
                error "abstract: no delay of $cell at $port in a path that $clock captures"
            }
            lappend delays $value
        }
        dict set ::tvr_drivers $port [list $slew {*}$delays]
    }
}

# Write the model for the view's pins and arcs
# write_timing_model leaves set_timing_derate out, takes every constraint
# as if the level above counted the capture clock's latency, and writes one
# clock-to-output arc from the latest path. Its pins, capacitances, clock
# tree arcs and arcs are kept, and its values are replaced below. The clock
# tree arcs are those of an ideal clock edge at the port.
set_input_transition $data_reference [all_inputs -no_clocks]
set_input_transition 0 [get_ports $clock_ports]
write_timing_model -scene $corner -library_name ${design}_$corner $work/model.lib

# Take the constraint of each path from an input as the level above checks it
# A setup constraint is the data delay behind the pin plus the register's
# setup time less the capture clock's latency from the clock pin. A hold
# constraint is that latency plus the hold time less the data delay. The
# delays are derated as in the constraints, late for data and early for the
# capture clock in setup, the other way round in hold. Every maximum delay
# of both levels ignores clock latency, as the sign-off rules ask, so a path
# that ends under one counts no latency: its constraint stands against the
# same bound at the level above, which also ignores the latency.
proc tvr_path_constraints {found pin transition check paths} {
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        if {$clock in {"" NULL}} continue
        set start [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $start pin]] ne $pin} {
            error "abstract: a path from $pin starts at [get_full_name [get_property $start pin]]"
        }
        set inside [expr {[$path data_arrival_time] * 1e9 - [get_property $start arrival]}]
        set kind [expr {[$path is_path_delay] ? "bound" : "check"}]
        set source [get_full_name [get_property $clock sources]]
        set driver [lindex [dict get $::tvr_drivers $source] [expr {$check eq "setup" ? 1 : 2}]]
        set latency [expr {$kind eq "bound" ? 0.0 : [$path target_clk_delay] * 1e9 - $driver}]
        set margin [expr {[$path margin] * 1e9}]
        if {$check eq "setup"} {
            set value [expr {$inside + $margin - $latency}]
        } else {
            set value [expr {$latency + $margin - $inside}]
        }
        set key [list $pin $source $check $transition]
        if {[dict exists $found $key]} {
            lassign [dict get $found $key] worst known
            if {$known ne $kind} {
                error "abstract: $key has both a clocked check and a maximum delay, which one arc can't carry"
            }
            if {$value <= $worst} continue
        }
        dict set found $key [list $value $kind]
    }
    return $found
}

# Search every input, edge and check
# A search that fills its limit may have left out the paths to a clock whose
# checks share a path group with the other clock's (a reset's recovery and
# removal), so each clock it did not reach is searched again on its own.
# Pessimism removal is off, because the reference register of a port budget
# shares this level's tree with the capture clock here but not above.
proc tvr_input_constraints {} {
    set limit 20
    set found {}
    foreach port [all_inputs -no_clocks] {
        set pin [get_full_name $port]
        foreach transition {rise fall} {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -${transition}_from $port -path_delay $delay \
                    -group_path_count $limit -endpoint_path_count 1]
                set found [tvr_path_constraints $found $pin $transition $check $paths]
                if {[llength $paths] < $limit} continue
                foreach clock [all_clocks] {
                    set key [list $pin [get_full_name [get_property $clock sources]] $check $transition]
                    if {[dict exists $found $key]} continue
                    set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set found [tvr_path_constraints $found $pin $transition $check $paths]
                }
            }
        }
    }
    return $found
}

# Sweep the data slew with the reference clock driver, then the clock drivers
# The two act on different delays, the data path behind the pin and the
# capture clock's tree, so each table is the data sweep plus the clock
# sweep's change from the reference.
suppress_msg 1010
set ::sta_crpr_enabled 0
tvr_drive_clocks $clock_reference
set by_data {}
foreach slew $data_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    dict set by_data $slew [tvr_input_constraints]
    puts "Abstract: inputs timed at data slew $slew ns"
}
set_input_transition $data_reference [all_inputs -no_clocks]
set by_clock {}
set clock_slews {}
foreach cell $clock_drivers {
    tvr_drive_clocks $cell
    if {$cell eq $clock_reference} {
        dict set by_clock $cell [dict get $by_data $data_reference]
    } else {
        dict set by_clock $cell [tvr_input_constraints]
    }
    dict for {port drive} $::tvr_drivers {
        dict lappend clock_slews $port [lindex $drive 0]
    }
    puts "Abstract: inputs timed with clock driver $cell, slew [join [lmap {port drive} $::tvr_drivers {
        format "%.3f ns at %s" [lindex $drive 0] $port }] {, }]"
}
set ::sta_crpr_enabled 1
set reference [dict get $by_data $data_reference]
foreach sweep [list $by_data $by_clock] {
    dict for {slew found} $sweep {
        if {[lsort [dict keys $found]] ne [lsort [dict keys $reference]]} {
            error "abstract: the inputs' checked paths with $slew differ from those at the reference slews"
        }
    }
}
dict for {port slews} $clock_slews {
    if {[lsort -real $slews] ne $slews || [llength [lsort -unique -real $slews]] != [llength $slews]} {
        error "abstract: the clock drivers give $port slews $slews, not increasing"
    }
}

# Time each clock-to-output path without the derate
# The level above derates every arc of the view, early and late, as it does
# the cells and wires that the arc stands for. The late arc is the latest
# path from the clock pin and the early arc the earliest, each at every
# clock slew and load, with the slew at the pin for its transition. The
# latest path is not always the one of least slack, so several paths to
# each output are compared.
unset_timing_derate
proc tvr_output_arrivals {found driver_cell load} {
    foreach clock [all_clocks] {
        set source [get_full_name [get_property $clock sources]]
        set propagated [get_property $clock is_propagated]
        foreach transition {rise fall} {
            # Read each search's arrivals and driver delay before the next search
            # A new search frees the path ends of the one before.
            set ends {}
            set drivers {}
            foreach {path delay} {late max early min} {
                set rows {}
                set value ""
                foreach end [find_timing_paths -from $clock -${transition}_to [all_outputs] -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
                    set start [get_full_name [get_property $end startpoint]]
                    if {[llength [get_ports -quiet $start]]} {
                        error "abstract: $start reaches an output through logic alone, which the view can't carry"
                    }
                    if {$propagated && $value eq ""} {
                        set value [tvr_port_delay $end $source 1]
                    }
                    lappend rows [list [get_full_name [get_property $end endpoint]] [expr {[$end data_arrival_time] * 1e9}]]
                }
                dict set ends $path $rows
                if {$value ne ""} {
                    lappend drivers $value
                }
            }
            if {![llength [dict get $ends late]] && ![llength [dict get $ends early]]} continue
            if {$propagated && ![llength $drivers]} {
                error "abstract: no delay of $driver_cell at $source in a path to an output"
            }

            # Take the larger delay off the early arcs and the smaller off the late ones
            # Without the derate both should be the same. Where the reports
            # differ, each arc keeps the bound that errs on its own safe side.
            set low 0.0
            set high 0.0
            if {$propagated} {
                set low [tcl::mathfunc::min {*}$drivers]
                set high [tcl::mathfunc::max {*}$drivers]
            }
            if {$high - $low > 0.001} {
                puts "Abstract: $source $transition, driver $driver_cell at load $load pF reads\
                    [format %.4f $low] ns in one path and [format %.4f $high] ns in another"
            }
            dict for {path rows} $ends {
                set driver [expr {$path eq "early" ? $high : $low}]
                foreach row $rows {
                    lassign $row pin arrival
                    set key [list $pin $source $transition $path]
                    set arrival [expr {$arrival - $driver}]
                    if {[dict exists $found delay $key $driver_cell $load]} {
                        set known [dict get $found delay $key $driver_cell $load]
                        if {$path eq "late" ? $arrival <= $known : $arrival >= $known} continue
                    }
                    dict set found delay $key $driver_cell $load $arrival
                    set slew [get_property [get_ports $pin] slew_[expr {$path eq "late" ? "max" : "min"}]_$transition]
                    dict set found transition $key $driver_cell $load $slew
                }
            }
        }
    }
    return $found
}

# Set each clock driver before its loads
# A driving cell set after set_load leaves the timer on the loads it had
# before, even once the wires are annotated again, so the loads are swept
# inside each driver.
set outputs {}
foreach cell $clock_drivers {
    tvr_drive_clocks $cell
    foreach load $loads {
        set_load $load [all_outputs]
        tvr_annotate
        set outputs [tvr_output_arrivals $outputs $cell $load]
    }
    puts "Abstract: outputs timed with clock driver $cell"
}
unsuppress_msg 1010

# Write the tables
# Constraints run over the clock slews, then the data slews, and arcs over
# the clock slews, then the loads. An input, clock and check without a
# checked path is marked untimed, and the model's constraint stays.
# Every hold constraint and late arc carries a boundary margin. A view's pin
# is one lumped capacitance, so the level above drives it faster or slower
# than the wire inside that flat timing sees: against flat timing of run
# pins_1, the partition's views read up to 24 ps more hold slack at its
# inputs and 45 ps more setup slack at its outputs without the margin.
set boundary_margin 0.030
set tables $work/tables.txt
set channel [open $tables w]
dict for {port slews} $clock_slews {
    puts $channel "clock_slews $port [join [lmap slew $slews { format %.5f $slew }]]"
}
puts $channel "data_slews $data_slews"
puts $channel "loads $loads"
set timed 0
foreach port [all_inputs -no_clocks] {
    foreach source $clock_ports {
        foreach check {setup hold} {
            foreach transition {rise fall} {
                set key [list [get_full_name $port] $source $check $transition]
                if {![dict exists $reference $key]} {
                    puts $channel "constraint [join $key] untimed"
                    continue
                }
                set base [lindex [dict get $reference $key] 0]
                set margin [expr {$check eq "hold" ? $boundary_margin : 0.0}]
                set values {}
                foreach cell $clock_drivers {
                    set shift [expr {[lindex [dict get $by_clock $cell $key] 0] - $base}]
                    foreach data_slew $data_slews {
                        lappend values [format %.5f [expr {[lindex [dict get $by_data $data_slew $key] 0] + $shift + $margin}]]
                    }
                }
                puts $channel "constraint [join $key] [join $values]"
                incr timed
            }
        }
    }
}
set arcs 0
foreach kind {delay transition} {
    if {![dict exists $outputs $kind]} continue
    dict for {key by_slew} [dict get $outputs $kind] {
        set margin [expr {$kind eq "delay" && [lindex $key 3] eq "late" ? $boundary_margin : 0.0}]
        set values {}
        foreach cell $clock_drivers {
            foreach load $loads {
                if {![dict exists $by_slew $cell $load]} {
                    error "abstract: $key has no path with clock driver $cell and load $load pF"
                }
                lappend values [format %.5f [expr {[dict get $by_slew $cell $load] + $margin}]]
            }
        }
        puts $channel "$kind [join $key] [join $values]"
        if {$kind eq "delay"} { incr arcs }
    }
}
close $channel
puts "Abstract: $timed input constraints and $arcs clock-to-output arcs measured in $tables"

# Write the timing view for this corner
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] liberty_tables.py] \
    $::env(RESULTS_DIR)/${design}_$corner.lib $work/model.lib $tables >@ stdout 2>@ stderr
puts "Abstract: wrote ${design}_$corner.lib"
