# Path report for the routed-database repair's drift

# Load a routed database with the parasitics read for it
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DRIFT_DB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DRIFT_SPEF).$corner.spef
}
set ::clock_tree_built 1
unset -nocomplain ::env(TVR_SRAM_HOLD_UNCERTAINTY)
read_sdc $::env(TVR_SDC)

# Report the worst paths, or the worst path to each endpoint listed
# The endpoints come from the other database's report, so that both report
# the same endpoints. Pins of cells that the repair added are left out.
set fields {-fields {fanout} -digits 4 -format full_clock_expanded}
set report $::env(DRIFT_REPORT)
close [open $report w]
foreach delay {max min} {
    foreach corner $::env(CORNERS) {
        set args [list -path_delay $delay -corner $corner -endpoint_path_count 1 {*}$fields]
        set list_file $::env(DRIFT_REPORT).$delay.$corner.endpoints
        if {[file exists $list_file]} {
            set names [split [string trim [read [open $list_file]]] "\n"]
            set pins {}
            foreach name $names {
                set pin [get_pins -quiet $name]
                if {![llength $pin]} {
                    set pin [get_ports -quiet $name]
                }
                if {![llength $pin]} {
                    puts "Drift: $name is not in this database"
                    continue
                }
                lappend pins $pin
            }
            set args [list -to $pins -group_path_count [llength $pins] {*}$args]
        } else {
            set args [list -group_path_count $::env(DRIFT_PATHS) {*}$args]
        }
        set out [open $report a]
        puts $out "REPORT $delay $corner"
        close $out
        report_checks {*}$args >> $report
    }
}
puts "Drift: wrote $::env(DRIFT_REPORT)"
