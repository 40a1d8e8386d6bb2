# RC correlation with sign-off

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc progress {text} {
    puts "rc_correlation: $text"
    flush stdout
}

proc fail {text} {
    puts "rc_correlation: FAIL, $text"
    flush stdout
    exit 1
}

# Check the inputs
# The flow's Liberty, rules and platform settings come from its ORFS run target.
set usage "RC_DATABASE=ROUTED.odb RC_SIGNOFF=SIGNOFF_RUN RC_OUT=FOLDER make -f \$FLOW_HOME/Makefile\
    DESIGN_CONFIG=flow/tvr_top/config.mk WORK_HOME=build/flow NUM_CORES=2 run RUN_SCRIPT=scripts/rc_correlation.tcl"
foreach name {RC_DATABASE RC_SIGNOFF RC_OUT SCRIPTS_DIR PLATFORM_DIR RCX_RULES TECH_LEF TVR_SDC CORNERS
        SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set, run from the project's root as $usage"
    }
}
if {"slow" ni $::env(CORNERS)} {
    fail "CORNERS ($::env(CORNERS)) has no slow corner"
}
set database [file normalize $::env(RC_DATABASE)]
set signoff [file normalize $::env(RC_SIGNOFF)]
set out [file normalize $::env(RC_OUT)]
set signoff_spef [glob -nocomplain $signoff/parasitics/slow_*.spef]
set signoff_slacks [glob -nocomplain $signoff/timing/func/slow_*/sta.tsv]
foreach {label found} [list "slow-corner SPEF" $signoff_spef "functional slow-corner sta.tsv" $signoff_slacks] {
    if {[llength $found] != 1} {
        fail "expected one $label in $signoff, found [llength $found]"
    }
}
set inputs [list $database $signoff_spef $signoff_slacks $::env(RCX_RULES) $::env(TECH_LEF) $::env(TVR_SDC) \
    $::env(PLATFORM_DIR)/setRC.tcl $root/flow/parasitics.tcl $root/scripts/rc_correlation.py]
foreach corner $::env(CORNERS) {
    lappend inputs {*}$::env([string toupper $corner]_LIB_FILES)
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

# Drive the sessions and the comparison
if {![info exists ::env(RC_STAGE)]} {
    file mkdir $out
    progress "routed database $database"
    progress "sign-off parasitics $signoff_spef"
    progress "sign-off slacks $signoff_slacks"

    # Extract in one session for each method
    # A second extraction in one session would read wires that the first had
    # already changed, so each method gets a fresh database.
    foreach method {before after reordered} {
        set log $out/$method.log
        progress "starting the $method session (log in $log)"
        set started [clock seconds]
        set ::env(RC_STAGE) $method
        set command [list timeout 3h [info nameofexecutable] -no_splash -no_init -threads 2 -exit $script]
        set session [open "|$command 2>@1" r]
        set file [open $log w]
        while {[gets $session line] >= 0} {
            puts $file $line
            if {[regexp {^(rc_correlation:|\[ERROR|Error)} $line]} {
                puts "  $line"
                flush stdout
            }
        }
        close $file
        if {[catch {close $session} message]} {
            fail "the $method session stopped ($message), log in $log"
        }
        if {[catch {exec grep -c "^rc_correlation: $method session done" $log}]} {
            fail "the $method session did not finish, log in $log"
        }
        progress "$method session took [expr {[clock seconds] - $started}] s"
    }

    # Compare nets and endpoints with sign-off's
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    progress "comparing nets and endpoints with sign-off"
    if {[catch {exec $python $root/scripts/rc_correlation.py $out $signoff_spef $signoff_slacks \
            $::env(PLATFORM_DIR)/setRC.tcl >@ stdout 2>@ stderr}]} {
        fail "the comparison failed"
    }
    progress "PASS, tables in $out/summary.txt"
    exit 0
}

# Load the routed top with both corners' Liberty
set method $::env(RC_STAGE)
if {$method ni {before after reordered}} {
    fail "RC_STAGE must be before, after or reordered, not $method"
}
progress "$method: reading Liberty of the corners $::env(CORNERS)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
progress "$method: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Measure each net's routed length and vias by layer
# Extraction drops the router's patch wires, so the wires are read first.
if {$method eq "before"} {
    progress "$method: measuring routed lengths"
    set layers {}
    set cuts {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
            set upper [$layer getUpperLayer]
            lappend cuts [expr {$upper eq "NULL" ? "none" : [$upper getName]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    set file [open $out/wires.tsv w]
    puts $file [join [list net um {*}[lmap layer $layers { string cat $layer _um }] \
        {*}[lmap cut [lrange $cuts 0 end-1] { string cat $cut _vias }]] \t]
    set measured 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set length [dict create]
        set vias [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            set last ""
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint] x y
                    if {$last ne ""} {
                        lassign $last x0 y0
                        dict incr length [[$decoder getLayer] getName] [expr {abs($x - $x0) + abs($y - $y0)}]
                    }
                    set last [list $x $y]
                } elseif {$step == $odb::dbWireDecoder_TECH_VIA || $step == $odb::dbWireDecoder_VIA} {
                    set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                    dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
                } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set last ""
                }
            }
        }
        set total 0
        set row {}
        foreach layer $layers {
            set microns [expr {[dict exists $length $layer] ? [dict get $length $layer] / double($dbu) : 0.0}]
            set total [expr {$total + $microns}]
            lappend row [format %.3f $microns]
        }
        foreach cut [lrange $cuts 0 end-1] {
            lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
        }
        puts $file [join [list [$net getName] [format %.3f $total] {*}$row] \t]
        incr measured
    }
    close $file
    progress "$method: $measured nets measured"
}

# Extract as the flow's routed repair does, ahead of the constraints
# Sign-off reads its parasitics before the constraints, whose port delays
# count from the register nearest the mean clock arrival at that time.
if {$method eq "reordered"} {
    progress "$method: extracting with flow/parasitics.tcl ahead of the constraints"
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $root/flow/parasitics.tcl
    tvr_read_routed_parasitics $out/reordered
}

# Read the functional constraints as sign-off reads them
# The flow's switches add the tester's clock and free the test ports, and
# sign-off's functional mode has neither, so both are cleared here.
unset -nocomplain ::env(TVR_TEST_CLOCK) ::env(TVR_FREE_TEST_PORTS)
set ::clock_tree_built 1
cd $root
read_sdc $::env(TVR_SDC)
cd $out
if {$method ne "reordered"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Record the registers that the port delays count from
set file [open $out/$method.references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts $file "$clock\t$pin"
    progress "$method: $clock port delays count from $pin"
}
close $file

# Extract as the flow did before its own parasitics script
# The platform's 2 ohm vias stay in the database, and both corners read the
# one unscaled extraction.
if {$method eq "before"} {
    progress "$method: extracting with the platform's via resistance"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/before.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $out/before.spef
    }
}

# Extract as the flow's routed repair does now
if {$method eq "after"} {
    progress "$method: extracting with flow/parasitics.tcl"
    source $root/flow/parasitics.tcl
    tvr_read_routed_parasitics $out/after
}

# Record every endpoint's slack at the slow corner
progress "$method: timing every endpoint at the slow corner"
set file [open $out/$method.slacks.tsv w]
foreach side {max min} {
    set count 0
    set worst ""
    foreach end [find_timing_paths -path_delay $side -corner slow -group_path_count 10000000] {
        set slack [expr {[$end slack] * 1e9}]
        puts $file [join [list $side [$end check_role] [format %.6f $slack] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr count
    }
    progress "$method: $count $side endpoints, worst slack [format %.4f $worst] ns"
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$method.setup.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$method.hold.rpt
progress "$method session done"
