# Partition abstract and timing view

# Load the placed partition at the one corner that CORNERS names
# A session with several corners would give every view the slow corner's
# clock-to-output times, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Take the routed partition with its extracted parasitics once it exists,
# else the placed one with placement estimates.
set routed [file exists $::env(RESULTS_DIR)/6_final.odb]
if {$routed} {
    read_db $::env(RESULTS_DIR)/6_final.odb
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}

# Read the constraints with undriven clock ports
# write_timing_model would count a clock port's driver into every arc.
set ::env(TVR_IDEAL_CLOCK_PORTS) 1
# The views time functional mode only, without the flow's test clock.
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_SRAM_HOLD_UNCERTAINTY)
if {$routed} {
    set ::clock_tree_built 1
}
# Port budgets count from the register nearest the clock's mean arrival when
# the constraints are read, so routed parasitics come first.
source $::env(LAYER_PARASITICS_FILE)
# Skip the shared constraints' driving cell while they are read. OpenSTA
# keeps a driving cell over a later set_input_transition, and the views below
# set the slew at the pins instead.
rename set_driving_cell tvr_set_driving_cell
proc set_driving_cell {args} {}
if {$routed} {
    source [file join [file dirname [info script]] parasitics.tcl]
    tvr_read_routed_parasitics $::env(OBJECTS_DIR)/abstract_$::env(CORNERS)
    read_sdc $::env(TVR_SDC)
} else {
    read_sdc $::env(TVR_SDC)
    estimate_parasitics -placement
}
rename set_driving_cell {}
rename tvr_set_driving_cell set_driving_cell

# Time each input's worst setup and hold path inside the partition
# A port's input delay counts from a reference register's clock, whose
# derated latency the top replaces with its own launch, so each path's slack
# is taken less its arrival at the port (setup) or plus it (hold). What
# remains moves with the data delay behind the pin and the capture clock's
# latency alone. Only paths that end at a clocked check count, which are the
# paths that write_timing_model turns into constraints.
proc tvr_worst_paths {slacks pin transition check paths} {
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        if {$clock eq ""} continue
        set key [list $pin [get_property $clock name] $check $transition]
        set slack [get_property $path slack]
        if {[dict exists $slacks $key] && $slack >= [lindex [dict get $slacks $key] 0]} continue
        set start [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $start pin]] ne $pin} {
            error "abstract: a path from $pin starts at [get_full_name [get_property $start pin]]"
        }
        set arrival [get_property $start arrival]
        set inside [expr {$check eq "setup" ? $slack + $arrival : $slack - $arrival}]
        dict set slacks $key [list $slack $inside]
    }
    return $slacks
}

# Search every input, edge and check
# A search that fills its limit may have left out the paths to a clock whose
# checks share a path group with the other clock's (a reset's recovery and
# removal), so each clock it did not reach is searched again on its own.
proc tvr_input_paths {} {
    set limit 20
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set pin [get_full_name $port]
        foreach transition {rise fall} {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -${transition}_from $port -path_delay $delay \
                    -group_path_count $limit -endpoint_path_count 1]
                set slacks [tvr_worst_paths $slacks $pin $transition $check $paths]
                if {[llength $paths] < $limit} continue
                foreach clock [all_clocks] {
                    set key [list $pin [get_property $clock name] $check $transition]
                    if {[dict exists $slacks $key]} continue
                    set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set slacks [tvr_worst_paths $slacks $pin $transition $check $paths]
                }
            }
        }
    }
    return $slacks
}

# Clock slew at the partition's clock ports in the top
# These are the lowest of the four instances on clean_4's routed top timed
# with the partition's views, rising edge. A lower slew keeps the setup
# constraints on the safe side. The typical corner was not measured and
# keeps ideal clock ports.
set clock_slews {
    tvr_part {slow {clk_core 0.100 clk_adc 0.380} fast {clk_core 0.055 clk_adc 0.140}}
}
set adjusted [dict exists $clock_slews $::env(DESIGN_NAME)]
set top_clock_slews {}
if {[dict exists $clock_slews $::env(DESIGN_NAME) $::env(CORNERS)]} {
    set top_clock_slews [dict get $clock_slews $::env(DESIGN_NAME) $::env(CORNERS)]
}

# Write a timing model at each input slew
# The top's nets reach the partition's pins with slews from a few tens of ps
# to nearly 2 ns, and the first cell behind a pin slows with them, so every
# input constraint becomes a table over the slew at the pin. The clock ports
# stay ideal.
set corner $::env(CORNERS)
set slews {0.02 0.10 0.25 0.50 0.90 1.50 2.50}
set runs {}
foreach slew $slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set model $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${corner}_slew_$slew.lib
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model
    lappend runs $slew=$model
}

# Time the inputs as the top times them and as the models do
# write_timing_model leaves set_timing_derate out of every constraint, while
# the top's flat timing derates the data path inside the partition and its
# capture clock. The models also take the clock ports as ideal, and the
# top's slower clock edge delays the partition's first clock buffers. Each
# input constraint therefore moves by what the two cost its pin's worst path
# at that slew and edge, timed once with the derate and the top's clock slew
# and once with neither. The clock-to-output arcs keep the ideal clock,
# since one arc serves early and late paths alike and can't carry the derate.
# Pessimism removal is off while the paths are timed, because the reference
# register's clock shares the partition's tree with the capture clock here
# but not in the top, where the launch register is the top's. The
# cross-clock searches warn once per path that the two clocks share no
# period, which is expected.
# The top's own views are left as the models give them.
set merge_options {}
if {$adjusted} {
    suppress_msg 1010
    set ::sta_crpr_enabled 0
    set derated {}
    dict for {port slew} $top_clock_slews {
        set_input_transition $slew [get_ports $port]
    }
    foreach slew $slews {
        set_input_transition $slew [all_inputs -no_clocks]
        dict set derated $slew [tvr_input_paths]
    }
    unset_timing_derate
    dict for {port slew} $top_clock_slews {
        set_input_transition 0 [get_ports $port]
    }
    set plain {}
    foreach slew $slews {
        set_input_transition $slew [all_inputs -no_clocks]
        dict set plain $slew [tvr_input_paths]
    }
    set ::sta_crpr_enabled 1
    unsuppress_msg 1010

    # Write the adjust of every input, clock, check and edge
    # write_timing_model also writes constraints where an exception leaves no
    # check, such as hold across the two clocks, and those are marked untimed.
    set adjust_file $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${corner}_adjust.txt
    set adjust [open $adjust_file w]
    puts $adjust "# slew pin clock check edge adjust (ns), or untimed where no path is checked"
    foreach slew $slews {
        set with [dict get $derated $slew]
        set without [dict get $plain $slew]
        if {[lsort [dict keys $with]] ne [lsort [dict keys $without]]} {
            close $adjust
            error "abstract: at $slew ns the inputs' paths differ with and without the derate"
        }
        foreach port [all_inputs -no_clocks] {
            foreach clock [all_clocks] {
                foreach check {setup hold} {
                    foreach transition {rise fall} {
                        set key [list [get_full_name $port] [get_property $clock name] $check $transition]
                        set value untimed
                        if {[dict exists $without $key]} {
                            set value [format %.5f [expr {[lindex [dict get $without $key] 1] - [lindex [dict get $with $key] 1]}]]
                        }
                        puts $adjust "$slew [join $key] $value"
                    }
                }
            }
        }
    }
    close $adjust
    puts "Abstract: adjusts of [dict size $without] timed input checks at [llength $slews] slews in $adjust_file,\
        clock port slews [expr {[dict size $top_clock_slews] ? $top_clock_slews : "ideal"}]"
    set merge_options [list --adjust $adjust_file]
}

# Merge the models into the timing view for this corner
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] liberty_tables.py] \
    {*}$merge_options $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib {*}$runs >@ stdout 2>@ stderr

# Give each pin of the abstract its antenna areas
# write_abstract_lef writes none, so the antenna check of the level above would
# see neither the gates behind an input nor the driver behind an output. The
# plain abstract stays in the objects folder, so that a failed step leaves no
# LEF without the areas among the results.
write_abstract_lef -bloat_occupied_layers $::env(OBJECTS_DIR)/abstract.lef
set layout [expr {$routed ? "6_final.odb" : "3_place.odb"}]
exec $::env(OPENROAD_EXE) -python -no_init -no_splash [file join [file dirname [info script]] antenna_lef.py] \
    $::env(RESULTS_DIR)/$layout $::env(OBJECTS_DIR)/abstract.lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef \
    $::env(TECH_LEF) >@ stdout 2>@ stderr
puts "Abstract: wrote $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef"
