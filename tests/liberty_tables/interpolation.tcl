# Slew interpolation of a partition view

set view $::env(LIBERTY_VIEW)
set work $::env(LIBERTY_WORK)
set clock_slew 0.15
set slews {0.30 1.20}
set failures 0

# Take the view's setup table of cfg_enable, data rising
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {pin\("cfg_enable"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);} \
        $text -> clock_index data_index rows]} {
    puts "FAIL no setup table of cfg_enable over clock and data slews in $view"
    exit 1
}
set clock_index [split [string map {" " ""} $clock_index] ,]
set data_index [split [string map {" " ""} $data_index] ,]
set values {}
foreach row [regexp -all -inline {"[^"]*"} $rows] {
    lappend values [split [string map {" " "" \" ""} $row] ,]
}
puts "cfg_enable setup, data rising: clock slews $clock_index ns, data slews $data_index ns"

# Interpolate between the two nearest points of an index
proc bracket {index slew} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    return [list $i [expr {($slew - $x0) / ($x1 - $x0)}]]
}

proc expected {clock_slew slew} {
    global clock_index data_index values
    lassign [bracket $clock_index $clock_slew] row u
    lassign [bracket $data_index $slew] column v
    set result 0.0
    foreach {dr weight_row} [list 0 [expr {1 - $u}] 1 $u] {
        foreach {dc weight_column} [list 0 [expr {1 - $v}] 1 $v] {
            set value [lindex $values [expr {$row + $dr}] [expr {$column + $dc}]]
            set result [expr {$result + $weight_row * $weight_column * $value}]
        }
    }
    return $result
}

# Link one partition with cfg_enable on a top port
set netlist $work/interpolation_top.v
set channel [open $netlist w]
puts $channel "module interpolation_top (clk_core, enable);"
puts $channel "  input clk_core;"
puts $channel "  input enable;"
puts $channel "  tvr_part u_part (.clk_core(clk_core), .cfg_enable(enable));"
puts $channel "endmodule"
close $channel
read_liberty $view
read_verilog $netlist
link_design interpolation_top
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports clk_core]
set_input_delay 0.0 -clock clk_core [get_ports enable]

# Compare the timer's setup time at each slew with the table
foreach slew $slews {
    set_input_transition $slew [get_ports enable]
    sta::redirect_string_begin
    report_checks -rise_to [get_pins u_part/cfg_enable] -path_delay max -fields slew -digits 5
    set report [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $report -> setup]} {
        puts $report
        puts "FAIL no library setup time at $slew ns"
        incr failures
        continue
    }

    # The report shows the required time's change, the constraint negated
    set setup [expr {-$setup}]
    set want [expr {[expected $clock_slew $slew]}]
    set verdict [expr {abs($setup - $want) <= 0.001 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "clock slew %.2f ns, data slew %.2f ns: timer %.5f ns, table %.5f ns, %s" \
        $clock_slew $slew $setup $want $verdict]
}
puts "interpolation: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
