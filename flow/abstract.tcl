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
set started [clock seconds]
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
set constraint_drivers {}
proc set_driving_cell {args} {
    set index [lsearch -exact $args -lib_cell]
    if {$index >= 0} { dict incr ::constraint_drivers [lindex $args [expr {$index + 1}]] }
}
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
# The level above sees a clock pin as one capacitance, so the same buffer
# is slower into the pin there than into the wire behind it here. At the
# top's clk_core, whose port wire reaches the first buffer of one tree after
# 0.1 ns, sg13g2_buf_2 came out 46 ps later at the pin in the view's
# context than at the nearest load flat, which made every output's hold
# that much optimistic. Each driver's slew and delay at the pin are
# therefore timed as the level above times them, on the written model
# (tvr_pin_drivers below), and that delay is taken off every latency and
# arc, so that the level above adds back exactly what it takes off. The
# timer puts the driver's delay on each wire from the port together with
# that wire's own delay, so a path report shows a different figure at the
# port for each branch (0.046 and 0.151 ns at clk_core), which is why the
# delay is not read from the paths. A placed level has no tree yet, and its
# ideal clocks count no driver.
proc tvr_drive_clocks {cell} {
    set_driving_cell -lib_cell $cell -pin X [get_ports $::clock_ports]
    set ::tvr_drivers {}
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        lassign [dict get $::tvr_pin_drivers $::tvr_derated $cell $port rise] slew late early
        if {![get_property $clock is_propagated]} {
            dict set ::tvr_drivers $port [list $slew 0.0 0.0]
            continue
        }
        dict set ::tvr_drivers $port [list $slew $late $early]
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

# Time each driver at the model's input pins
# A wrapper holds the model's cell with its inputs connected, and each
# driver is timed with the constraints' derates, which the input
# constraints carry, and without, as for the arcs.
write_sdc $work/abstract.sdc
set channel [open $work/abstract.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
set channel [open $work/derates.sdc w]
puts $channel [join $derates \n]
close $channel
set ::env(TVR_PIN_LIBS) [concat $::env([string toupper $corner]_LIB_FILES) $work/model.lib]
set ::env(TVR_PIN_CELL) $design
set ::env(TVR_PIN_PORTS) [lmap port [all_inputs] { get_full_name $port }]
set ::env(TVR_PIN_CLOCKS) $clock_ports
set ::env(TVR_PIN_DRIVERS) $clock_drivers
set ::env(TVR_PIN_DERATES) $work/derates.sdc
set ::env(TVR_PIN_OUT) $work/pin_drivers.txt
exec [file join [file dirname $::env(OPENROAD_EXE)] sta] -no_init -no_splash -threads 1 -exit \
    [file join [file dirname [info script]] .. scripts pin_drivers.tcl] > $work/pin_drivers.log 2>@1
set tvr_pin_drivers {}
set channel [open $work/pin_drivers.txt]
while {[gets $channel line] >= 0} {
    lassign $line derated cell port edge slew late early
    foreach value [list $slew $late $early] {
        if {![string is double -strict $value] || $value < 0 || $value > 100} {
            error "abstract: unreadable pin timing in $work/pin_drivers.txt: $line"
        }
    }
    dict set tvr_pin_drivers $derated $cell $port $edge [list $slew $late $early]
}
close $channel
foreach derated {1 0} {
    foreach cell $clock_drivers {
        foreach port $::env(TVR_PIN_PORTS) {
            if {![dict exists $tvr_pin_drivers $derated $cell $port fall]} {
                error "abstract: no timing of $cell at the model's $port in $work/pin_drivers.txt"
            }
        }
    }
}
set tvr_derated 1
puts "Abstract: drivers timed at the model's pins, clock pin delays [join [lmap port $clock_ports {
    format "%s %s ns" $port [join [lmap cell $clock_drivers { format %.3f [lindex [dict get $tvr_pin_drivers 0 $cell $port rise] 1] }] /] }] {, }]"

# Take the constraint of each path from an input as the level above checks it
# A setup constraint is the data delay behind the pin plus the register's
# setup time less the capture clock's latency from the clock pin. A hold
# constraint is that latency plus the hold time less the data delay. The
# delays are derated as in the constraints, late for data and early for the
# capture clock in setup, the other way round in hold. Every maximum delay
# of both levels ignores clock latency, as the sign-off rules ask, so a path
# that ends under one counts no latency: its constraint stands against the
# same bound at the level above, which also ignores the latency.
#
# The paths of one input and edge that one clock edge captures differ in
# constraint only as they differ in slack, because the input's arrival, the
# capture edge and its uncertainty are common to them. The edge is told
# from the required time less the capture latency and the margin, and only
# the path of least slack of each such group is worked out.
proc tvr_path_constraints {found transition check paths} {
    set least {}
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        if {$clock in {"" NULL}} continue
        set launch [get_property $path startpoint_clock]
        set bound [$path is_path_delay]
        set edge [expr {[$path data_required_time] - ($bound ? 0 : [$path target_clk_delay])}]
        set edge [format %.4f [expr {($check eq "setup" ? $edge + [$path margin] : $edge - [$path margin]) * 1e9}]]
        set group [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $clock sources]] \
            $bound $edge [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]]
        set slack [$path slack]
        if {[dict exists $least $group] && [lindex [dict get $least $group] 0] <= $slack} continue
        dict set least $group [list $slack $path]
    }
    dict for {group entry} $least {
        lassign $group pin source
        set path [lindex $entry 1]
        set start [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $start pin]] ne $pin} {
            error "abstract: a path from $pin starts at [get_full_name [get_property $start pin]]"
        }
        set inside [expr {[$path data_arrival_time] * 1e9 - [get_property $start arrival]}]
        # Take off the data driver's delay into the pin for the pin's edge, where the inputs are driven
        if {[dict exists $::tvr_data_drivers $pin]} {
            set drive [dict get $::tvr_data_drivers $pin $transition]
            set inside [expr {$inside - [lindex $drive [expr {$check eq "setup" ? 1 : 2}]]}]
        }
        set kind [expr {[$path is_path_delay] ? "bound" : "check"}]
        # Take the capture clock's driver early in setup and late in hold
        set driver [lindex [dict get $::tvr_drivers $source] [expr {$check eq "setup" ? 2 : 1}]]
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

# Search one input on its own, each clock that the first search misses again
# A search that fills its limit may have left out the paths to a clock whose
# checks share a path group with the other clock's (a reset's recovery and
# removal).
proc tvr_port_constraints {found port transition check delay} {
    set limit 20
    set pin [get_full_name $port]
    set paths [find_timing_paths -${transition}_from $port -path_delay $delay \
        -group_path_count $limit -endpoint_path_count 1]
    set found [tvr_path_constraints $found $transition $check $paths]
    if {[llength $paths] < $limit} {
        return $found
    }
    foreach clock [all_clocks] {
        if {[dict exists $found [list $pin [get_full_name [get_property $clock sources]] $check $transition]]} continue
        set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        set found [tvr_path_constraints $found $transition $check $paths]
    }
    return $found
}

# Search every input, edge and check
# One search for each edge and check takes the paths from all inputs, a few
# to each endpoint. An endpoint that fills that count may hide a path from
# another input, so each input behind such an endpoint is searched again on
# its own. A search of its own took 0.12 s for each input, edge and check on
# the top, and one for all inputs 2 s. The paths are not made unique by
# their pins: searched that way, the top lost scan_en's checks to clk_adc,
# which share a pin of the partition's view with those to clk_core, and
# read 5 of reg_wdata's setup constraints up to 0.48 ns lower than a search
# of each input.
# Pessimism removal is off, because the reference register of a port budget
# shares this level's tree with the capture clock here but not above.
proc tvr_input_constraints {} {
    set per_endpoint 8
    set found {}
    set inputs [all_inputs -no_clocks]
    set names {}
    foreach port $inputs { dict set names [get_full_name $port] 1 }
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -${transition}_from $inputs -path_delay $delay \
                -group_path_count 100000000 -endpoint_path_count $per_endpoint]
            set counts {}
            set ends {}
            foreach path $paths {
                set end [get_property $path endpoint]
                set name [get_full_name $end]
                dict incr counts $name
                dict set ends $name $end
            }
            set found [tvr_path_constraints $found $transition $check $paths]
            set crowded {}
            dict for {name count} $counts {
                if {$count < $per_endpoint} continue
                foreach start [get_fanin -to [dict get $ends $name] -startpoints_only -flat] {
                    set start [get_full_name $start]
                    if {[dict exists $names $start]} { dict set crowded $start 1 }
                }
            }
            foreach pin [dict keys $crowded] {
                set found [tvr_port_constraints $found [get_ports $pin] $transition $check $delay]
            }
            if {[dict size $crowded]} {
                puts "Abstract: $transition $check, [dict size $crowded] inputs behind full endpoints searched on their own"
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
set tvr_data_drivers {}
tvr_drive_clocks $clock_reference
set by_data {}
foreach slew $data_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    dict set by_data $slew [tvr_input_constraints]
    puts "Abstract: inputs timed at data slew $slew ns ([expr {[clock seconds] - $started}] s)"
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
        format "%.3f ns at %s" [lindex $drive 0] $port }] {, }] ([expr {[clock seconds] - $started}] s)"
}

# Drive the data pins as the constraints do, and raise each table to that point
# A ramp at the port reaches the first load behind a long port wire later
# than a driven edge does: at the top's scan_in[6], whose port wire takes
# 0.67 ns with sg13g2_buf_2 at the slow corner, the ramped view read 49 ps
# more hold slack than flat timing even with the boundary margin. The
# inputs are timed once more with the constraints' own driver, its delay
# into the pin taken off as for the clocks, and each table is raised by
# its difference from the ramped table at that driver's slew where the
# driven constraint is the larger. Moved both ways, the tables once put the
# top's setup at reg_addr[2] 39 ps above flat timing, so each constraint
# keeps the more pessimistic of the two.
set data_driver $clock_reference
if {[dict size $constraint_drivers]} {
    set data_driver [lindex [lsort -stride 2 -index 1 -integer -decreasing $constraint_drivers] 0]
}
tvr_drive_clocks $clock_reference
set_driving_cell -lib_cell $data_driver -pin X [all_inputs -no_clocks]
foreach port [all_inputs -no_clocks] {
    dict set tvr_data_drivers [get_full_name $port] [dict get $tvr_pin_drivers 1 $data_driver [get_full_name $port]]
}
set driven [tvr_input_constraints]
puts "Abstract: inputs timed with data driver $data_driver ([expr {[clock seconds] - $started}] s)"
set ::sta_crpr_enabled 1

# Interpolate a table's row at one slew, straight beyond its ends
proc tvr_interpolate {slews values slew} {
    set last [expr {[llength $slews] - 2}]
    set index 0
    while {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} { incr index }
    lassign [lrange $slews $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] below above
    return [expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}]
}

set reference [dict get $by_data $data_reference]
set corrections {}
dict for {key entry} $reference {
    if {![dict exists $driven $key]} {
        error "abstract: $key has no checked path with the data driver $data_driver"
    }
    lassign $key pin source check transition
    set slew [lindex [dict get $tvr_pin_drivers 0 $data_driver $pin $transition] 0]
    set ramped [tvr_interpolate $data_slews [lmap data_slew $data_slews { lindex [dict get $by_data $data_slew $key] 0 }] $slew]
    dict set corrections $key [expr {max(0.0, [lindex [dict get $driven $key] 0] - $ramped)}]
}
set moved [lsort -real [dict values $corrections]]
puts "Abstract: tables raised by up to [format %.4f [lindex $moved end]] ns to the data driver,\
    [llength [lsearch -all -exact -real $moved 0.0]] of [llength $moved] kept"
foreach sweep [list $by_data $by_clock [dict create $data_driver $driven]] {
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
set tvr_derated 0

# Search the paths to the outputs, each with its launch clock
# A new search frees the path ends of the one before, so each search's
# rows are read before the next.
proc tvr_output_rows {args} {
    set rows {}
    foreach end [find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $end startpoint]]
        if {[llength [get_ports -quiet $start]]} {
            error "abstract: $start reaches an output through logic alone, which the view can't carry"
        }
        set clock [get_property $end startpoint_clock]
        if {$clock in {"" NULL}} continue
        lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $clock sources]] \
            [expr {[$end data_arrival_time] * 1e9}]]
    }
    return $rows
}

# Keep the extreme arrival of each output and launch clock
proc tvr_extremes {rows late} {
    set extremes {}
    foreach row $rows {
        lassign $row pin source arrival
        set key [list $pin $source]
        if {[dict exists $extremes $key]} {
            set known [dict get $extremes $key]
            if {$late ? $arrival <= $known : $arrival >= $known} continue
        }
        dict set extremes $key $arrival
    }
    return $extremes
}

# Time the outputs at one clock driver and load
# One search for all clocks took a fraction of the 0.5 s that a search from
# each clock took on the top. Where an output is launched by several
# clocks, the paths of one can fill the count and hide the other's, so the
# first point is searched both ways, and a difference keeps the search from
# each clock for the rest.
set ::tvr_outputs_by_clock 0
proc tvr_output_arrivals {found verify} {
    foreach transition {rise fall} {
        foreach {path delay} {late max early min} {
            set late [expr {$path eq "late"}]
            if {$::tvr_outputs_by_clock} {
                set rows {}
                foreach clock [all_clocks] {
                    lappend rows {*}[tvr_output_rows -from $clock -${transition}_to [all_outputs] -path_delay $delay]
                }
            } else {
                set rows [tvr_output_rows -${transition}_to [all_outputs] -path_delay $delay]
            }
            set extremes [tvr_extremes $rows $late]
            if {$verify && !$::tvr_outputs_by_clock} {
                set rows {}
                foreach clock [all_clocks] {
                    lappend rows {*}[tvr_output_rows -from $clock -${transition}_to [all_outputs] -path_delay $delay]
                }
                set exact [tvr_extremes $rows $late]
                set same [expr {[lsort [dict keys $exact]] eq [lsort [dict keys $extremes]]}]
                if {$same} {
                    dict for {key arrival} $exact {
                        if {abs($arrival - [dict get $extremes $key]) > 1e-6} { set same 0 }
                    }
                }
                if {!$same} {
                    puts "Abstract: $transition $path arcs differ between one search and a search from each clock,\
                        which is kept"
                    set ::tvr_outputs_by_clock 1
                    set extremes $exact
                }
            }
            dict for {key arrival} $extremes {
                lassign $key pin source
                set driver [lindex [dict get $::tvr_drivers $source] [expr {$late ? 1 : 2}]]
                set key [list $pin $source $transition $path]
                dict set found delay $key [expr {$arrival - $driver}]
                dict set found transition $key [get_property [get_ports $pin] slew_[expr {$late ? "max" : "min"}]_$transition]
            }
        }
    }
    return $found
}

# Sweep the clock drivers at the reference load, then the loads
# The clock slew acts on the launch clock's tree and the load on the last
# stage before the pin, so each table is the load sweep plus the clock
# sweep's change from the reference, as for the inputs. The first sweeps
# of both levels, every load at every driver with the arcs' driver read
# from each path, gave tables that were additive within 1 ps wherever that
# driver read the same in every path. The loads only count once the wires
# are annotated again, which took 32 s on the top, and a driving cell set
# after set_load leaves the timer on the loads it had before, so the
# reference load is set once before the drivers and the drivers before the
# loads.
set load_reference 0.020
set_load $load_reference [all_outputs]
tvr_annotate
set out_by_clock {}
set verify 1
foreach cell $clock_drivers {
    tvr_drive_clocks $cell
    dict set out_by_clock $cell [tvr_output_arrivals {} $verify]
    set verify 0
    puts "Abstract: outputs timed with clock driver $cell ([expr {[clock seconds] - $started}] s)"
}
tvr_drive_clocks $clock_reference
set out_by_load {}
foreach load $loads {
    if {$load == $load_reference} {
        dict set out_by_load $load [dict get $out_by_clock $clock_reference]
        continue
    }
    set_load $load [all_outputs]
    tvr_annotate
    dict set out_by_load $load [tvr_output_arrivals {} 0]
    puts "Abstract: outputs timed at load $load pF ([expr {[clock seconds] - $started}] s)"
}
set out_reference [dict get $out_by_clock $clock_reference]
foreach sweep [list $out_by_clock $out_by_load] {
    dict for {point found} $sweep {
        foreach kind {delay transition} {
            if {[lsort [dict keys [dict get $found $kind]]] ne [lsort [dict keys [dict get $out_reference $kind]]]} {
                error "abstract: the outputs' arcs at $point differ from those at the reference driver and load"
            }
        }
    }
}
set outputs {}
foreach kind {delay transition} {
    dict for {key base} [dict get $out_reference $kind] {
        foreach cell $clock_drivers {
            set shift [expr {[dict get $out_by_clock $cell $kind $key] - $base}]
            foreach load $loads {
                dict set outputs $kind $key $cell $load [expr {[dict get $out_by_load $load $kind $key] + $shift}]
            }
        }
    }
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
                        lappend values [format %.5f [expr {[lindex [dict get $by_data $data_slew $key] 0] + $shift + $margin \
                            + [dict get $corrections $key]}]]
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
