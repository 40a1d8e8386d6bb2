# Slew interpolation of a partition view

set view $::env(LIBERTY_VIEW)
set work $::env(LIBERTY_WORK)
set slews {0.30 1.20}
set failures 0

# Take the view's setup table of cfg_enable, data rising
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {pin\("cfg_enable"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} \
        $text -> index values]} {
    puts "FAIL no setup table of cfg_enable in $view"
    exit 1
}
set index [split [string map {" " ""} $index] ,]
set values [split [string map {" " ""} $values] ,]
puts "cfg_enable setup, data rising: slews $index ns, constraints $values ns"

# Interpolate the table between its two nearest points
proc expected {slew} {
    global index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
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
    set want [expr {[expected $slew]}]
    set verdict [expr {abs($setup - $want) <= 0.001 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "slew %.2f ns: timer %.5f ns, table %.5f ns, %s" $slew $setup $want $verdict]
}
puts "interpolation: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
