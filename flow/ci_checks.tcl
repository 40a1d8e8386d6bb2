# Flow checks on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(TVR_CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
    error "CI: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "CI FAIL: $message"
    incr ::failures
}

# Record each timing exception as the SDC gives it
# The wrapper hands over by tailcall, since OpenSTA reads the calling frames'
# text as lists to find the SDC's line.
set ::exceptions {}
proc record_exception {command arguments} {
    lappend ::exceptions [list $command $arguments]
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename ::$command ::tvr_$command
    proc ::$command {args} "record_exception $command \$args; tailcall ::tvr_$command {*}\$args"
}

# Read the constraints and catch names that match nothing
puts "CI: reading $::env(TVR_SDC)"
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(TVR_SDC)} message]
set log [utl::redirectStringEnd]
puts $log
if {$read_error} {
    fail "the SDC stops: $message"
}
foreach line [split $log "\n"] {
    if {[regexp {WARNING.*(not found|no valid|ignored|unknown)} $line]} {
        fail "the SDC names something that does not exist: $line"
    }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Check that every exception matches some path
# The timer keeps a bounded or cut path among its paths, so an exception
# whose objects meet no path leaves the search empty.
foreach entry $::exceptions {
    lassign $entry command arguments
    set filter {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr index]]
        }
    }
    set paths [sta::find_timing_paths {*}$filter -path_delay min_max -group_path_count 1]
    if {![llength $paths]} {
        fail "$command $arguments matches no path"
    }
}
puts "CI: [llength $::exceptions] exceptions checked"

# Check that every endpoint and register clock is constrained
# Pins held constant, such as an SRAM's tied test inputs, have no paths.
foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set title [lindex $finding 0]
    foreach name [lrange $finding 1 end] {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
        fail "$title: $name"
    }
}

# Check each macro's placement
# It must lie inside the core on the manufacturing grid, be fixed, overlap
# no other macro and have no row beneath it.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
proc boxes_overlap {one other} {
    return [expr {min([$one xMax], [$other xMax]) > max([$one xMin], [$other xMin])
        && min([$one yMax], [$other yMax]) > max([$one yMin], [$other yMin])}]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[boxes_overlap $box [$row getBBox]]} {
            fail "row [$row getName] runs under macro $name"
            break
        }
    }
}
puts "CI: [llength $macros] macros checked"

# Check that every supply pin is connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# Check the grid of each supply net, macros' pins included
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set report $::env(REPORTS_DIR)/ci_grid_[$net getName].rpt
    if {[catch {check_power_grid -net [$net getName] -error_file $report}]} {
        fail "supply net [$net getName] fails check_power_grid (see $report)"
    }
}

if {$failures} {
    puts "CI: $failures failures at $stage"
    exit 1
}
puts "CI: $stage passes"
