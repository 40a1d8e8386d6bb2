# Hold buffers by class

# Check the inputs
foreach name {HOLD_ODB HOLD_SPEF HOLD_PART_VIEWS HOLD_MODE HOLD_OUT FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_classes: FAIL, $name is not set"
        exit 1
    }
}
set mode $::env(HOLD_MODE)
if {$mode ni {flow func shift}} {
    puts "hold_classes: FAIL, HOLD_MODE must be flow, func or shift, not $mode"
    exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {$mode eq "shift" ? "constraints/tvr_top.shift.sdc" : "constraints/tvr_top.func.sdc"}]
set platform_libs [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib \
              $::env(HOLD_PART_VIEWS)/tvr_part_slow.lib] \
    fast [list $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib \
              $::env(HOLD_PART_VIEWS)/tvr_part_fast.lib]]
set inputs [list $::env(HOLD_ODB) $::env(HOLD_SPEF) [file join $root $sdc]]
dict for {corner files} $libraries { lappend inputs {*}$files }
foreach file $inputs {
    if {![file readable $file]} {
        puts "hold_classes: FAIL, cannot read $file"
        exit 1
    }
}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.2}]
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0}]
set work [file dirname [file normalize $::env(HOLD_OUT)]]
file mkdir $work
set started [clock seconds]
proc progress {text} {
    puts "hold_classes $::mode: $text ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

# Read both corners' views and the routed database
define_corners slow fast
dict for {corner files} $libraries {
    foreach file $files { read_liberty -corner $corner $file }
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
progress "read [llength [$block getInsts]] instances from $::env(HOLD_ODB)"

# Annotate each corner with its own capacitance scale
# The flow and sign-off read one extraction with every capacitance times
# 1.12 at the slow corner and 0.88 at the fast one.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $work $corner.spef]
    set source [file normalize $::env(HOLD_SPEF)]
    set stamp "$source [file mtime $source]"
    set current ""
    if {[file exists $spef.source]} {
        set file [open $spef.source]
        set current [string trim [read $file]]
        close $file
    }
    if {$current ne $stamp} {
        set in [open $::env(HOLD_SPEF)]
        set out [open $spef.part w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            puts "hold_classes: FAIL, $::env(HOLD_SPEF) has no C_UNIT line of 1 PF"
            exit 1
        }
        file rename -force $spef.part $spef
        set file [open $spef.source w]
        puts $file $stamp
        close $file
    }
    read_spef -corner $corner $spef
}

# Stop where the parasitics miss a loaded net
# A SPEF of another database is read with warnings only. Dummy clock loads
# and unread SRAM outputs drive nothing and have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0]]} {
    puts "hold_classes: FAIL, unparsed annotation report: [lindex $annotation 0]"
    exit 1
}
set missing {}
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend missing $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins 0
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        $iterator next
        incr pins
    }
    $iterator finish
    if {$pins > 1} { lappend missing $name }
}
if {[llength $missing]} {
    puts "hold_classes: FAIL, $::env(HOLD_SPEF) leaves [llength $missing] loaded nets of $::env(HOLD_ODB) without parasitics, such as [lindex $missing 0]"
    exit 1
}
progress "parasitics read"

# Read the mode's constraints
# The flow's mode frees scan_en and test_mode and adds the tester's clock
# beside the functional ones, as the repair after the clock tree read them.
unset -nocomplain ::env(TVR_FREE_TEST_PORTS) ::env(TVR_TEST_CLOCK) ::env(TVR_IDEAL_CLOCK_PORTS)
if {$mode eq "flow"} {
    set ::env(TVR_FREE_TEST_PORTS) 1
    set ::env(TVR_TEST_CLOCK) 1
}
set ::clock_tree_built 1
cd $root
read_sdc $sdc
suppress_message STA 1010
progress "read $sdc, worst hold slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# Find the hold buffers
# Repair names them holdN, inside a kept module too. A register or net of
# the design can carry the same word, so the master must be a delay cell or
# a buffer as well.
set holds [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dlygate|buf_)} $master]} {
        progress "skipped $name, a $master"
        continue
    }
    dict set holds $name $inst
    dict incr masters $master
}
if {[dict size $holds] == 0} {
    puts "hold_classes: FAIL, no hold buffers in $::env(HOLD_ODB)"
    exit 1
}
progress "[dict size $holds] hold buffers: $masters"

# Link each buffer to the hold buffer that drives it
proc sinks {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}
set parent [dict create]
dict for {name inst} $holds {
    set net [[$inst findITerm A] getNet]
    dict set parent $name ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[dict exists $holds $driver]} {
            dict set parent $name $driver
        }
    }
}

# Group the buffers into chains and segments
# A segment is a run of buffers that every path through its first buffer
# passes, so one path search serves it. A new segment starts where the
# driving net branches.
set chain [dict create]
set segment [dict create]
proc chain_of {name} {
    if {[dict exists $::chain $name]} { return [dict get $::chain $name] }
    set up [dict get $::parent $name]
    set id [expr {$up eq "" ? $name : [chain_of $up]}]
    dict set ::chain $name $id
    return $id
}
proc segment_of {name} {
    if {[dict exists $::segment $name]} { return [dict get $::segment $name] }
    set up [dict get $::parent $name]
    if {$up eq "" || [sinks [[[dict get $::holds $up] findITerm X] getNet]] > 1} {
        set id $name
    } else {
        set id [segment_of $up]
    }
    dict set ::segment $name $id
    return $id
}
set heads {}
dict for {name inst} $holds {
    chain_of $name
    if {[segment_of $name] eq $name} { lappend heads $name }
}
set chains [lsort -unique [dict values $chain]]
progress "[llength $chains] chains in [llength $heads] segments"

# Describe a path's ends
proc pin_kind {pin side} {
    if {[$pin is_top_level_port]} { return [expr {$side eq "start" ? "port" : "output port"}] }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind [expr {[string match RM_* $master] ? "SRAM" : "partition"}]
        return [expr {$side eq "start" ? $kind : "$kind pin"}]
    }
    if {$side eq "start"} { return register }
    set port [get_property $pin lib_pin_name]
    if {[regexp {lgcp} $master]} { return "clock gate $port" }
    set names {D D SCD SI RESET_B reset SCE SE}
    if {[dict exists $names $port]} { return [dict get $names $port] }
    return "register $port"
}

# Measure the hold buffers on a path
# The delay is that of the cells alone: without them the wire from the
# driver to the load remains. Other cells between the ends are counted too.
proc chain_delay {path} {
    set delay 0.0
    set count 0
    set before ""
    set others {}
    set points [get_property $path points]
    set ends [list [get_full_name [[get_property [lindex $points 0] pin] instance]] \
        [get_full_name [[get_property [lindex $points end] pin] instance]]]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::holds $inst]} {
            if {[get_property $pin lib_pin_name] eq "X" && $before ne ""} {
                set delay [expr {$delay + $arrival - $before}]
                incr count
            }
            set before $arrival
        } elseif {$inst ni $ends} {
            lappend others $inst
        }
    }
    list $delay $count [llength [lsort -unique $others]]
}

# Name the functional clocks of a pin
# The tester's clock reaches every register in the flow's mode, so a path
# is also named by the domains of its ends: the clocks that launch the data
# at its start, and those at the capturing clock pin.
proc clock_names {clocks} {
    set names {}
    foreach clock $clocks {
        if {[get_name $clock] ne "clk_test"} { lappend names [get_name $clock] }
    }
    join [lsort -unique $names] ,
}

# Take what a line needs from a path
# A later search frees the path, and reading a pin's clocks starts one, so
# every figure is taken first.
proc path_facts {path} {
    set clock_pin ""
    set clock_path [$path target_clk_path]
    if {$clock_path ni {NULL {}}} { set clock_pin [$clock_path pin] }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    dict create start [get_property $path startpoint] end [get_property $path endpoint] \
        launch [expr {$launch eq "" ? "" : [get_name $launch]}] \
        capture [expr {$capture eq "" ? "" : [get_name $capture]}] \
        slack [get_property $path slack] delay [chain_delay $path] \
        latency [expr {[$path target_clk_delay] * 1e9}] clock_pin $clock_pin
}

# Write one line for a path
proc path_line {out head rank corner facts} {
    dict with facts {
        lassign $delay cells count logic
        set capture_clocks ""
        if {$clock_pin ne "" && ![$clock_pin is_top_level_port]} {
            set capture_clocks [clock_names [get_property $clock_pin clocks]]
        }
        puts $out [join [list path $head $rank $corner [get_full_name $start] [pin_kind $start start] $launch \
            [get_full_name $end] [pin_kind $end end] $capture [format %.4f $slack] [format %.4f $cells] $count \
            [format %.4f $latency] [clock_names [get_property $start clock_domains]] $capture_clocks $logic] \t]
    }
    expr {$slack - [lindex [dict get $facts delay] 0]}
}

# Take the facts of a search's paths, worst first
proc search {args} {
    set found {}
    foreach path [find_timing_paths -path_delay min {*}$args] {
        lappend found [path_facts $path]
    }
    lsort -real -index 9 $found
}

# Record the buffers
set out [open $::env(HOLD_OUT).part w]
puts $out [join {# mode margin odb} \t]
puts $out [join [list mode $mode $margin $::env(HOLD_ODB)] \t]
foreach name [lsort [dict keys $holds]] {
    set inst [dict get $holds $name]
    set box [$inst getBBox]
    puts $out [join [list buffer $name [[$inst getMaster] getName] [dict get $parent $name] \
        [dict get $segment $name] [dict get $chain $name] \
        [format %.2f [ord::dbu_to_microns [$box xMin]]] [format %.2f [ord::dbu_to_microns [$box yMin]]]] \t]
}

# Search the hold paths through each segment
# The flow's mode lists every endpoint that a segment pads: those whose
# path would miss the margin without its buffers. The modes of sign-off
# give the worst path through the segment at each corner, since a delay
# cell slows down more than the clock tree does at the slow corner.
set searched 0
foreach head [lsort $heads] {
    set through [sta::find_pin $head/A]
    if {$mode eq "flow"} {
        set rank 0
        foreach facts [search -through $through -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set without [path_line $out $head $rank both $facts]
            incr rank
            if {$rank > 1 && $without >= $margin} break
        }
    } else {
        foreach corner {slow fast} {
            set found [search -corner $corner -through $through -group_path_count 1]
            if {[llength $found]} { path_line $out $head 0 $corner [lindex $found 0] }
        }
    }
    incr searched
    if {$searched % 250 == 0} { progress "$searched of [llength $heads] segments searched" }
    if {$limit && $searched >= $limit} break
}

# Search the flow's worst pairs of ends in this mode
if {$mode ne "flow" && [info exists ::env(HOLD_PAIRS)] && $::env(HOLD_PAIRS) ne ""} {
    if {![file readable $::env(HOLD_PAIRS)]} {
        puts "hold_classes: FAIL, cannot read $::env(HOLD_PAIRS)"
        exit 1
    }
    set file [open $::env(HOLD_PAIRS)]
    set pairs 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] head start end
        set from [sta::find_pin $start]
        set to [sta::find_pin $end]
        if {$from eq "NULL" || $to eq "NULL"} {
            puts "hold_classes: FAIL, no pin $start or $end"
            exit 1
        }
        if {![$from is_top_level_port]} { set from [$from instance] }
        foreach corner {slow fast} {
            set found [search -corner $corner -from $from -through [sta::find_pin $head/A] -to $to -group_path_count 1]
            if {[llength $found]} {
                path_line $out $head pair $corner [lindex $found 0]
            } else {
                puts $out [join [list path $head pair $corner $start "" "" $end "" "" untimed] \t]
            }
        }
        incr pairs
        if {$pairs % 250 == 0} { progress "$pairs pairs searched" }
    }
    close $file
}

close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
progress "wrote $::env(HOLD_OUT)"
