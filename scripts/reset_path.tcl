# Timing of the core reset into the partitions, across both levels
#
# In shift mode the rst_core_n port reaches each partition's rst_core_n pin
# through the top's reset bypass; in functional mode the top's core reset
# synchronizer does. Reports the worst recovery and removal path through each
# partition's pin, and fails where a pin has no constrained path or a path
# has negative slack. Run by scripts/flat_timing.sh with FLAT_CHECK=reset_path.

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

puts "Core reset into the partitions of $level in $mode at the $corner corner"
if {$level ne "tvr_top"} {
    fail "reset_path needs LEVEL=tvr_top, not $level"
    puts "reset_path $level $mode $corner: FAIL"
    exit 1
}
flat_load

# Each pin has one source: the port in shift mode, where test_mode is 1, and
# the top's core reset synchronizer in func, so no start point is given
set figures {}
set report $work/reset_path.$mode.$corner.rpt
close [open $report w]
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set pin [get_pins -quiet $part/rst_core_n]
    if {![llength $pin]} {
        fail "no pin $part/rst_core_n"
        continue
    }
    foreach {check side} {recovery max removal min} {
        set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            fail "$part/rst_core_n has no $check path in $mode"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        lappend figures [format "%s %s %.3f" $part $check $slack]
        puts [format "%s %s: slack %.3f ns from %s to %s" $part $check $slack $start $endpoint]
        if {$slack < 0.0} {
            fail [format "%s %s slack %.3f ns at %s" $part $check $slack $endpoint]
        }
        sta::redirect_file_append_begin $report
        report_checks -through $pin -path_delay $side -group_path_count 1 -digits 3
        sta::redirect_file_end
    }
}
puts "Paths written to $report"

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "reset_path $level $mode $corner: [join $figures {, }] ns, $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
